// ============================================================================
// femc_counters.sv : per-bank event counters and high-water marks
// ============================================================================

module femc_counters (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  count_enable,
    input  logic                  count_clear,

    // bank events: plain, sync, fetch_add, error, park, wake, nack, fill
    input  logic [3:0][7:0]       bank_event,
    input  logic [3:0][7:0]       wait_used,

    // ECC events of each bank
    input  logic [3:0]            ecc_corrected,
    input  logic [3:0]            ecc_uncorrectable,

    output logic [3:0][10:0][31:0] counter_value
);

    logic [3:0][7:0] event_step;
    logic [3:0]      corrected_step;
    logic [3:0]      uncorrectable_step;
    logic [3:0][7:0] wait_high;

    // ------------------------------------------------------------------------
    // Increments
    // ------------------------------------------------------------------------

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            event_step[bank]         = bank_event[bank] & {8{count_enable}};
            corrected_step[bank]     = ecc_corrected[bank] & count_enable;
            uncorrectable_step[bank] = ecc_uncorrectable[bank] & count_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        for (genvar counter = 0; counter < 10; counter++) begin : g_counter
            logic        counter_clk;
            logic        step;
            logic [31:0] value;

            if (counter < 8) begin : g_event
                assign step = event_step[bank][counter];
            end else if (counter == 8) begin : g_corrected
                assign step = corrected_step[bank];
            end else begin : g_uncorrectable
                assign step = uncorrectable_step[bank];
            end

            femc_clock_gate u_gate (
                .clk         (clk),
                .enable      (step | count_clear | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always_ff @(posedge counter_clk) begin
                if (!rst_n || count_clear) begin
                    value <= '0;
                end else begin
                    value <= value + 32'(step);
                end
            end

            assign counter_value[bank][counter] = value;
        end

        // wait-table high-water mark
        always_ff @(posedge clk) begin
            if (!rst_n || count_clear) begin
                wait_high[bank] <= '0;
            end else if (count_enable && wait_used[bank] > wait_high[bank]) begin
                wait_high[bank] <= wait_used[bank];
            end
        end

        assign counter_value[bank][10] = {24'h000000, wait_high[bank]};
    end

endmodule

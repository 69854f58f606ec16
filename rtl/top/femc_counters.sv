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

    // ECC events, one slot per bank
    input  logic [3:0]            ecc_corrected,
    input  logic [3:0]            ecc_uncorrectable,
    input  logic [3:0][1:0]       ecc_bank,

    output logic [3:0][10:0][31:0] counter_value
);

    logic [3:0][7:0] event_step;
    logic [3:0][2:0] corrected_step;
    logic [3:0][2:0] uncorrectable_step;
    logic [3:0][7:0] wait_high;

    // ------------------------------------------------------------------------
    // Increments
    // ------------------------------------------------------------------------

    // Each bank's events come in a slot of their own, and the slots are
    // added by the bank that they carry.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            corrected_step[bank]     = '0;
            uncorrectable_step[bank] = '0;
            for (int slot = 0; slot < 4; slot++) begin
                if (count_enable && ecc_bank[slot] == 2'(bank)) begin
                    corrected_step[bank]     = corrected_step[bank] + 3'(ecc_corrected[slot]);
                    uncorrectable_step[bank] = uncorrectable_step[bank] + 3'(ecc_uncorrectable[slot]);
                end
            end
            event_step[bank] = bank_event[bank] & {8{count_enable}};
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        for (genvar counter = 0; counter < 10; counter++) begin : g_counter
            logic        counter_clk;
            logic [2:0]  step;
            logic [31:0] value;

            if (counter < 8) begin : g_event
                assign step = {2'b00, event_step[bank][counter]};
            end else if (counter == 8) begin : g_corrected
                assign step = corrected_step[bank];
            end else begin : g_uncorrectable
                assign step = uncorrectable_step[bank];
            end

            femc_clock_gate u_gate (
                .clk         (clk),
                .enable      ((step != 3'd0) | count_clear | !rst_n),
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

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int bank = 0; bank < 4; bank++) begin
                int events;
                events = 0;
                for (int slot = 0; slot < 4; slot++) begin
                    if ((ecc_corrected[slot] || ecc_uncorrectable[slot]) && ecc_bank[slot] == 2'(bank)) begin
                        events++;
                    end
                end
                assert (events <= 1);
            end
        end
    end

endmodule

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

    // ECC events per response port
    input  logic [3:0]            ecc_corrected,
    input  logic [3:0]            ecc_uncorrectable,
    input  logic [3:0][1:0]       ecc_bank,

    output logic [3:0][10:0][31:0] counter_value
);

    logic [3:0][9:0] increment;
    logic [3:0][7:0] wait_high;

    // ------------------------------------------------------------------------
    // Increments
    // ------------------------------------------------------------------------

    // At most one response of a bank leaves in a cycle, so an OR over the
    // ports is a count of one.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            logic corrected_here;
            logic uncorrectable_here;
            corrected_here     = 1'b0;
            uncorrectable_here = 1'b0;
            for (int port = 0; port < 4; port++) begin
                corrected_here     = corrected_here | (ecc_corrected[port] && ecc_bank[port] == 2'(bank));
                uncorrectable_here = uncorrectable_here | (ecc_uncorrectable[port] && ecc_bank[port] == 2'(bank));
            end
            increment[bank] = {uncorrectable_here, corrected_here, bank_event[bank]} & {10{count_enable}};
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        for (genvar counter = 0; counter < 10; counter++) begin : g_counter
            logic        counter_clk;
            logic [31:0] value;

            femc_clock_gate u_gate (
                .clk         (clk),
                .enable      (increment[bank][counter] | count_clear | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always_ff @(posedge counter_clk) begin
                if (!rst_n || count_clear) begin
                    value <= '0;
                end else begin
                    value <= value + 1'b1;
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
                for (int port = 0; port < 4; port++) begin
                    if ((ecc_corrected[port] || ecc_uncorrectable[port]) && ecc_bank[port] == 2'(bank)) begin
                        events++;
                    end
                end
                assert (events <= 1);
            end
        end
    end

endmodule

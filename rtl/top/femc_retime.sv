// ============================================================================
// femc_retime.sv : retiming flops for a long bus
// ============================================================================

module femc_retime #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 2,
    parameter bit RESET  = 1'b1
) (
    input  logic             clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [STAGES-1:0][WIDTH-1:0] stage;

    if (RESET) begin : g_reset
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage <= '0;
            end else begin
                stage <= {stage[STAGES-2:0], d};
            end
        end
    end else begin : g_plain
        // data that only travels beside a reset strobe
        always_ff @(posedge clk) begin
            stage <= {stage[STAGES-2:0], d};
        end
    end

    assign q = stage[STAGES-1];

endmodule

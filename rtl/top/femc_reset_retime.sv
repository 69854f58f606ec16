// ============================================================================
// femc_reset_retime.sv : retiming flops on a synchronized reset
// ============================================================================

// The stages carry the reset itself, so they have no reset of their own and
// every copy of the reset sees the same number of them.
module femc_reset_retime #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], rst_in_n};
    end

    assign rst_out_n = stage[STAGES-1];

endmodule

// ============================================================================
// femc_reset_sync.sv : reset synchronizer, asynchronous pin to clock domain
// ============================================================================

// The kit's scan flops have no asynchronous clear, so both edges of the
// reset pass through two flops and the clock must run during reset.
// Scan shift needs no bypass: every reset acts through the flops' D input,
// which the scan mux ignores while scan_en is high.
module femc_reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    output logic rst_n
);

    logic stage1;

    always_ff @(posedge clk) begin
        stage1 <= rst_async_n;
        rst_n  <= stage1;
    end

endmodule

// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the 128 x 64 register file
// ============================================================================

// Read data is registered on the read clock and held while ren_in is low.
// A write and a read of one row in one cycle return the old row.
module fakeregfile_128x64 (
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out
);

    logic [63:0] rows [0:127];

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= rows[raddr_in];
        end
    end

endmodule

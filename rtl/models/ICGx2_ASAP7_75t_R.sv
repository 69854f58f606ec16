// ============================================================================
// ICGx2_ASAP7_75t_R.sv : simulation model of the kit's clock gate
// ============================================================================

// For the project's own simulations only: the kit's model is built from
// primitives that the two-state simulator does not take.
module ICGx2_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

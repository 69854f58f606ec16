// ============================================================================
// femc_secded_encode.sv : Hsiao (72,64) check byte generator
// ============================================================================

module femc_secded_encode (
    input  logic [63:0] data,
    output logic [7:0]  check
);

    import femc_secded_pkg::*;

    always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            check[bit_index] = ^(data & ROW_MASK[bit_index]);
        end
    end

endmodule

// ============================================================================
// femc_secded_decode.sv : Hsiao (72,64) check and single-bit correction
// ============================================================================

module femc_secded_decode (
    input  logic [71:0] word,
    output logic [63:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    import femc_secded_pkg::*;

    logic [7:0]  syndrome;
    logic [63:0] flip;

    always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            syndrome[bit_index] = word[64 + bit_index] ^ (^(word[63:0] & ROW_MASK[bit_index]));
        end
    end

    // data bits whose column equals the syndrome
    always_comb begin
        for (int data_bit = 0; data_bit < 64; data_bit++) begin
            flip[data_bit] = (syndrome == COLUMN[data_bit]);
        end
    end

    assign data          = word[63:0] ^ flip;
    assign corrected     = (|flip) || ($countones(syndrome) == 1);
    assign uncorrectable = (syndrome != 8'd0) && !corrected;

endmodule

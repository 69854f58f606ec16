// ============================================================================
// femc_bank_fetch_add.sv : fetch-and-add correct, add and re-encode
// ============================================================================

module femc_bank_fetch_add
    import femc_bank_pkg::*;
(
    input  logic        clk,

    input  request_t    s2_request,
    input  request_t    s3_request,
    input  logic [63:0] store_read_data,
    output logic [63:0] old_value,
    output logic [63:0] sum_value,
    output logic        corrected,
    output logic        uncorrectable,

    input  effect_t     s4_effect,
    output logic [7:0]  response_check,
    output logic [7:0]  write_check
);

    // ------------------------------------------------------------------------
    // S2: check and correct the returned word
    // ------------------------------------------------------------------------

    logic [63:0] s2_data;
    logic        s2_corrected;
    logic        s2_uncorrectable;

    femc_secded_decode u_decode (
        .word          (s2_request.data),
        .data          (s2_data),
        .corrected     (s2_corrected),
        .uncorrectable (s2_uncorrectable)
    );

    logic [63:0] s3_data;
    logic        s3_corrected;
    logic        s3_uncorrectable;

    always_ff @(posedge clk) begin
        s3_data          <= s2_data;
        s3_corrected     <= s2_corrected;
        s3_uncorrectable <= s2_uncorrectable;
    end

    // ------------------------------------------------------------------------
    // S3: operands, S4: add
    // ------------------------------------------------------------------------

    // A return adds its operand from the buffer to the corrected word. A
    // combined FETCH_ADD adds its own operand to the running sum. The add is
    // made in S4 from registered operands, because the buffer's read data
    // arrives late in S3.
    logic        is_return;
    logic [63:0] addend;
    logic [63:0] s4_old;
    logic [63:0] s4_addend;

    assign is_return     = (s3_request.source == SOURCE_RETURN);
    assign old_value     = is_return ? s3_data : store_read_data;
    assign addend        = is_return ? store_read_data : s3_request.data[63:0];
    assign corrected     = is_return && s3_corrected;
    assign uncorrectable = is_return && s3_uncorrectable;

    always_ff @(posedge clk) begin
        s4_old    <= old_value;
        s4_addend <= addend;
    end

    assign sum_value = s4_old + s4_addend;

    // ------------------------------------------------------------------------
    // S4: encode
    // ------------------------------------------------------------------------

    femc_secded_encode u_response_encode (
        .data  (s4_effect.response_data[63:0]),
        .check (response_check)
    );

    femc_secded_encode u_write_encode (
        .data  (s4_effect.write_data[63:0]),
        .check (write_check)
    );

endmodule

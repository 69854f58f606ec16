// ============================================================================
// femc_error_capture.sv : first ECC event with its byte address
// ============================================================================

module femc_error_capture (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            capture_release,

    input  logic [3:0]      ecc_corrected,
    input  logic [3:0]      ecc_uncorrectable,
    input  logic [3:0][34:0] ecc_key,

    output logic            error_valid,
    output logic            error_uncorrectable,
    output logic [1:0]      error_bank,
    output logic [39:0]     error_address
);

    logic [3:0]  ecc_event;
    logic        event_seen;
    logic        pick_uncorrectable;
    logic [1:0]  pick_bank;
    logic [34:0] pick_key;
    logic [34:0] error_key;
    logic [31:0] line;
    logic [1:0]  fold;

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    assign ecc_event  = ecc_corrected | ecc_uncorrectable;
    assign event_seen = |ecc_event;

    // lowest bank wins
    always_comb begin
        pick_uncorrectable = 1'b0;
        pick_bank          = '0;
        pick_key           = '0;
        for (int bank = 3; bank >= 0; bank--) begin
            if (ecc_event[bank]) begin
                pick_uncorrectable = ecc_uncorrectable[bank];
                pick_bank          = 2'(bank);
                pick_key           = ecc_key[bank];
            end
        end
    end

    // An event in the cycle of a release is captured, not lost.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_valid         <= 1'b0;
            error_uncorrectable <= 1'b0;
            error_bank          <= '0;
            error_key           <= '0;
        end else if (event_seen && (!error_valid || capture_release)) begin
            error_valid         <= 1'b1;
            error_uncorrectable <= pick_uncorrectable;
            error_bank          <= pick_bank;
            error_key           <= pick_key;
        end else if (capture_release) begin
            error_valid         <= 1'b0;
            error_uncorrectable <= 1'b0;
            error_bank          <= '0;
            error_key           <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Byte address
    // ------------------------------------------------------------------------

    // Address bits [7:6] are the bank XOR the fold of address [39:8].
    assign line = error_key[34:3];

    always_comb begin
        fold = 2'b00;
        for (int line_bit = 0; line_bit < 32; line_bit += 2) begin
            fold[0] = fold[0] ^ line[line_bit];
            fold[1] = fold[1] ^ line[line_bit + 1];
        end
    end

    assign error_address = {line, error_bank ^ fold, error_key[2:0], 3'b000};

endmodule

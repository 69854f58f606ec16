// ============================================================================
// femc_port_response_input.sv : bank response port, ECC check and buffer
// ============================================================================

module femc_port_response_input (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          bank_valid,
    input  logic [71:0]   bank_data,
    input  logic [15:0]   bank_tag,
    input  logic [1:0]    bank_port,
    input  logic [3:0]    bank_opcode,
    input  logic [2:0]    bank_status,
    input  logic [34:0]   bank_key,
    input  logic          bank_check,
    output logic          bank_credit,

    output logic [3:0]    queue_ready,
    input  logic [3:0]    grant,

    output logic                crowded,
    output logic [1:0]          read_valid,
    output logic [1:0]          read_upper,
    output logic [1:0][86:0]    read_response,

    output logic                ecc_corrected,
    output logic                ecc_uncorrectable,
    output logic [34:0]         ecc_key
);

    localparam int LINK_CREDITS = 16;
    localparam int ENTRIES      = 24;

    logic          response_valid;
    logic [71:0]   response_data;
    logic [15:0]   response_tag;
    logic [1:0]    response_port;
    logic [3:0]    response_opcode;
    logic [2:0]    response_status;
    logic [34:0]   response_key;
    logic          response_check;

    logic [63:0]   decoded_data;
    logic          corrected;
    logic          uncorrectable;

    logic          checked_valid;
    logic [1:0]    checked_port;
    logic [86:0]   checked_response;
    logic [2:0]    checked_status;
    logic [63:0]   checked_data;

    logic          ecc_checked;

    logic [4:0]    used;
    logic [4:0]    credits_owed;
    logic [5:0]    committed;
    logic          credit_send;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= bank_valid;
        end
    end

    always_ff @(posedge clk) begin
        response_data   <= bank_data;
        response_tag    <= bank_tag;
        response_port   <= bank_port;
        response_opcode <= bank_opcode;
        response_status <= bank_status;
        response_key    <= bank_key;
        response_check  <= bank_check;
    end

    // ------------------------------------------------------------------------
    // Check and correct
    // ------------------------------------------------------------------------

    femc_secded_decode u_decode (
        .word          (response_data),
        .data          (decoded_data),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

    // An uncorrectable word leaves the decoder unchanged, as the flit needs.
    always_comb begin
        checked_data   = response_data[63:0];
        checked_status = response_status;
        if (response_check) begin
            checked_data = decoded_data;
            if (uncorrectable) begin
                checked_status = 3'd4;
            end else if (corrected) begin
                checked_status = 3'd3;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checked_valid <= 1'b0;
        end else begin
            checked_valid <= response_valid;
        end
    end

    // entry: opcode, status, tag, data
    always_ff @(posedge clk) begin
        checked_port     <= response_port;
        checked_response <= {response_opcode, checked_status, response_tag, checked_data};
    end

    // An ECC event is reported when its response is checked, so the buffer
    // holds no word key. The key is 0 unless an event is reported.
    assign ecc_checked = response_valid && (checked_status == 3'd3 || checked_status == 3'd4);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            ecc_corrected     <= response_valid && checked_status == 3'd3;
            ecc_uncorrectable <= response_valid && checked_status == 3'd4;
        end
    end

    always_ff @(posedge clk) begin
        ecc_key <= ecc_checked ? response_key : 35'h0;
    end

    // ------------------------------------------------------------------------
    // Response buffer
    // ------------------------------------------------------------------------

    femc_port_response_buffer #(
        .WIDTH   (87),
        .ENTRIES (ENTRIES)
    ) u_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_valid (checked_valid),
        .write_queue (checked_port),
        .write_data  (checked_response),
        .queue_ready   (queue_ready),
        .grant         (grant),
        .used        (used),
        .crowded     (crowded),
        .read_valid  (read_valid),
        .read_upper  (read_upper),
        .read_data   (read_response)
    );

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------

    // The buffer has more entries than the link has credits. A credit goes
    // back as soon as every credit still out can find a free entry, so the
    // loop stays short until the buffer fills. A response in the pin
    // register still counts as a credit out.
    assign committed   = 6'(used) + 6'(checked_valid) + 6'(LINK_CREDITS) - 6'(credits_owed);
    assign credit_send = (credits_owed != 5'd0) && (committed < 6'(ENTRIES));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_credit  <= 1'b0;
            credits_owed <= '0;
        end else begin
            bank_credit  <= credit_send;
            credits_owed <= credits_owed + 5'(response_valid) - 5'(credit_send);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (committed <= 6'(ENTRIES));
            assert (credits_owed <= 5'(LINK_CREDITS));
        end
    end

endmodule

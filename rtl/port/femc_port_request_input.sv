// ============================================================================
// femc_port_request_input.sv : network request port and its input buffer
// ============================================================================

module femc_port_request_input (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          link_open,

    input  logic          net_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]  net_flit,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic          net_credit,

    output logic [3:0]    queue_ready,
    input  logic [3:0]    grant,

    output logic          read_valid,
    output logic [1:0]    read_bank,
    output logic [127:0]  read_request
);

    logic          flit_valid;
    logic [123:0]  flit;

    logic [39:0]   address;
    logic [3:0]    opcode;
    logic [1:0]    bank;
    logic [34:0]   key;
    logic          request_error;
    logic [7:0]    check;
    logic [127:0]  entry;

    logic          entry_taken;
    logic [4:0]    credit_backlog;
    logic          credit_send;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_valid <= 1'b0;
        end else begin
            flit_valid <= net_valid;
        end
    end

    // reserved bits [127:124] dropped
    always_ff @(posedge clk) begin
        flit <= net_flit[123:0];
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    assign address = flit[103:64];
    assign opcode  = flit[123:120];

    // bank hash: fold of the line address
    always_comb begin
        bank = 2'b00;
        for (int line_bit = 6; line_bit < 40; line_bit += 2) begin
            bank[0] = bank[0] ^ address[line_bit];
            bank[1] = bank[1] ^ address[line_bit + 1];
        end
    end

    assign key           = {address[39:8], address[5:3]};
    assign request_error = (opcode > 4'd6) || (address[2:0] != 3'b000);

    femc_secded_encode u_encode (
        .data  (flit[63:0]),
        .check (check)
    );

    // entry: error, opcode, tag, key, check byte, data
    assign entry = {request_error, opcode, flit[119:104], key, check, flit[63:0]};

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------

    femc_port_voq_buffer #(
        .WIDTH (128)
    ) u_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_valid (flit_valid),
        .write_queue (bank),
        .write_data  (entry),
        .queue_ready   (queue_ready),
        .grant         (grant),
        .entry_taken (entry_taken),
        .read_valid  (read_valid),
        .read_queue  (read_bank),
        .read_data   (read_request)
    );

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------

    // Entries freed before the link opens are held back and returned later.
    assign credit_send = link_open && (entry_taken || credit_backlog != 5'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            net_credit     <= 1'b0;
            credit_backlog <= '0;
        end else begin
            net_credit <= credit_send;
            case ({entry_taken, credit_send})
                2'b10: credit_backlog <= credit_backlog + 1'b1;
                2'b01: credit_backlog <= credit_backlog - 1'b1;
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (credit_backlog <= 5'd16);
        end
    end

endmodule

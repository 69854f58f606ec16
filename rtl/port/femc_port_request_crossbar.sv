// ============================================================================
// femc_port_request_crossbar.sv : 4x4 request crossbar to the banks
// ============================================================================

module femc_port_request_crossbar (
    input  logic                clk,
    input  logic                rst_n,

    input  logic [3:0]          read_valid,
    input  logic [3:0][1:0]     read_bank,
    input  logic [3:0][127:0]   read_request,

    output logic [3:0]          bank_valid,
    output logic [3:0][3:0]     bank_opcode,
    output logic [3:0][34:0]    bank_key,
    output logic [3:0][71:0]    bank_data,
    output logic [3:0][15:0]    bank_tag,
    output logic [3:0][1:0]     bank_port,
    output logic [3:0]          bank_error
);

    logic [3:0][3:0]   select;
    logic [3:0]        selected_valid;
    logic [3:0][127:0] selected_request;
    logic [3:0][1:0]   selected_port;

    // select[bank][port]
    // The selection is cleared during reset, because in the first cycle of a
    // reset the read stage still holds the state from before it, and every
    // field must be 0 while its valid is low.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int port = 0; port < 4; port++) begin
                select[bank][port] = rst_n && read_valid[port] && read_bank[port] == 2'(bank);
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            selected_valid[bank]   = |select[bank];
            selected_request[bank] = '0;
            selected_port[bank]    = '0;
            for (int port = 0; port < 4; port++) begin
                selected_request[bank] = selected_request[bank] | ({128{select[bank][port]}} & read_request[port]);
                selected_port[bank]    = selected_port[bank] | ({2{select[bank][port]}} & 2'(port));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank output registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_valid <= '0;
        end else begin
            bank_valid <= selected_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_error[bank]  <= selected_request[bank][127];
            bank_opcode[bank] <= selected_request[bank][126:123];
            bank_tag[bank]    <= selected_request[bank][122:107];
            bank_key[bank]    <= selected_request[bank][106:72];
            bank_data[bank]   <= selected_request[bank][71:0];
            bank_port[bank]   <= selected_port[bank];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int bank = 0; bank < 4; bank++) begin
                assert ($onehot0(select[bank]));
                assert (bank_valid[bank] || {bank_error[bank], bank_opcode[bank], bank_tag[bank], bank_key[bank], bank_data[bank], bank_port[bank]} == '0);
            end
        end
    end

endmodule

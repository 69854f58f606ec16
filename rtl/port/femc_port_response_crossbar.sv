// ============================================================================
// femc_port_response_crossbar.sv : 4x4 response crossbar to the network
// ============================================================================

module femc_port_response_crossbar (
    input  logic                clk,
    input  logic                rst_n,

    input  logic [3:0][1:0]         read_valid,
    input  logic [3:0][1:0]         read_upper,
    input  logic [3:0][1:0][86:0]   read_response,

    output logic [3:0]          net_valid,
    output logic [3:0][95:0]    net_flit
);

    logic [3:0][3:0]   select;
    logic [3:0]        selected_valid;
    logic [3:0][86:0]  selected_response;

    // select[port][bank]
    // The selection is cleared during reset, because in the first cycle of a
    // reset the read stage still holds the state from before it, and every
    // field must be 0 while its valid is low.
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            for (int bank = 0; bank < 4; bank++) begin
                select[port][bank] = rst_n && read_valid[bank][port / 2] && read_upper[bank][port / 2] == 1'(port % 2);
            end
        end
    end

    always_comb begin
        for (int port = 0; port < 4; port++) begin
            selected_valid[port]    = |select[port];
            selected_response[port] = '0;
            for (int bank = 0; bank < 4; bank++) begin
                selected_response[port] = selected_response[port] | ({87{select[port][bank]}} & read_response[bank][port / 2]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Network output registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            net_valid <= '0;
        end else begin
            net_valid <= selected_valid;
        end
    end

    // Flit: reserved, opcode, status, tag, data.
    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            net_flit[port] <= {8'h00, selected_response[port][86:83], 1'b0, selected_response[port][82:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int port = 0; port < 4; port++) begin
                assert ($onehot0(select[port]));
                assert (net_valid[port] || net_flit[port] == '0);
            end
        end
    end

endmodule

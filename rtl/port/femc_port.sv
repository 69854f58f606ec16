// ============================================================================
// femc_port.sv : port unit, network ports to the four banks
// ============================================================================

module femc_port (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]    scan_out,

    // ------------------------------------------------------------------------
    // Network request ports
    // ------------------------------------------------------------------------

    input  logic          net_req0_valid,
    input  logic [127:0]  net_req0_flit,
    output logic          net_req0_credit,
    input  logic          net_req1_valid,
    input  logic [127:0]  net_req1_flit,
    output logic          net_req1_credit,
    input  logic          net_req2_valid,
    input  logic [127:0]  net_req2_flit,
    output logic          net_req2_credit,
    input  logic          net_req3_valid,
    input  logic [127:0]  net_req3_flit,
    output logic          net_req3_credit,

    // ------------------------------------------------------------------------
    // Network response ports
    // ------------------------------------------------------------------------

    output logic          net_rsp0_valid,
    output logic [95:0]   net_rsp0_flit,
    input  logic          net_rsp0_credit,
    output logic          net_rsp1_valid,
    output logic [95:0]   net_rsp1_flit,
    input  logic          net_rsp1_credit,
    output logic          net_rsp2_valid,
    output logic [95:0]   net_rsp2_flit,
    input  logic          net_rsp2_credit,
    output logic          net_rsp3_valid,
    output logic [95:0]   net_rsp3_flit,
    input  logic          net_rsp3_credit,

    // ------------------------------------------------------------------------
    // Bank request ports
    // ------------------------------------------------------------------------

    output logic          bank0_req_valid,
    output logic [3:0]    bank0_req_opcode,
    output logic [34:0]   bank0_req_key,
    output logic [71:0]   bank0_req_data,
    output logic [15:0]   bank0_req_tag,
    output logic [1:0]    bank0_req_port,
    output logic          bank0_req_error,
    input  logic          bank0_req_credit,
    output logic          bank1_req_valid,
    output logic [3:0]    bank1_req_opcode,
    output logic [34:0]   bank1_req_key,
    output logic [71:0]   bank1_req_data,
    output logic [15:0]   bank1_req_tag,
    output logic [1:0]    bank1_req_port,
    output logic          bank1_req_error,
    input  logic          bank1_req_credit,
    output logic          bank2_req_valid,
    output logic [3:0]    bank2_req_opcode,
    output logic [34:0]   bank2_req_key,
    output logic [71:0]   bank2_req_data,
    output logic [15:0]   bank2_req_tag,
    output logic [1:0]    bank2_req_port,
    output logic          bank2_req_error,
    input  logic          bank2_req_credit,
    output logic          bank3_req_valid,
    output logic [3:0]    bank3_req_opcode,
    output logic [34:0]   bank3_req_key,
    output logic [71:0]   bank3_req_data,
    output logic [15:0]   bank3_req_tag,
    output logic [1:0]    bank3_req_port,
    output logic          bank3_req_error,
    input  logic          bank3_req_credit,

    // ------------------------------------------------------------------------
    // Bank response ports
    // ------------------------------------------------------------------------

    input  logic          bank0_rsp_valid,
    input  logic [71:0]   bank0_rsp_data,
    input  logic [15:0]   bank0_rsp_tag,
    input  logic [1:0]    bank0_rsp_port,
    input  logic [3:0]    bank0_rsp_opcode,
    input  logic [2:0]    bank0_rsp_status,
    input  logic [34:0]   bank0_rsp_key,
    input  logic          bank0_rsp_check,
    output logic          bank0_rsp_credit,
    input  logic          bank1_rsp_valid,
    input  logic [71:0]   bank1_rsp_data,
    input  logic [15:0]   bank1_rsp_tag,
    input  logic [1:0]    bank1_rsp_port,
    input  logic [3:0]    bank1_rsp_opcode,
    input  logic [2:0]    bank1_rsp_status,
    input  logic [34:0]   bank1_rsp_key,
    input  logic          bank1_rsp_check,
    output logic          bank1_rsp_credit,
    input  logic          bank2_rsp_valid,
    input  logic [71:0]   bank2_rsp_data,
    input  logic [15:0]   bank2_rsp_tag,
    input  logic [1:0]    bank2_rsp_port,
    input  logic [3:0]    bank2_rsp_opcode,
    input  logic [2:0]    bank2_rsp_status,
    input  logic [34:0]   bank2_rsp_key,
    input  logic          bank2_rsp_check,
    output logic          bank2_rsp_credit,
    input  logic          bank3_rsp_valid,
    input  logic [71:0]   bank3_rsp_data,
    input  logic [15:0]   bank3_rsp_tag,
    input  logic [1:0]    bank3_rsp_port,
    input  logic [3:0]    bank3_rsp_opcode,
    input  logic [2:0]    bank3_rsp_status,
    input  logic [34:0]   bank3_rsp_key,
    input  logic          bank3_rsp_check,
    output logic          bank3_rsp_credit,

    // ------------------------------------------------------------------------
    // ECC events
    // ------------------------------------------------------------------------

    output logic [3:0]    ev_ecc_corrected,
    output logic [3:0]    ev_ecc_uncorrectable,
    output logic [139:0]  ev_ecc_key
);

    // Reset pin register
    // The reset enters through one flop beside its pin, so the reset tree
    // starts inside the partition and no path from the top reaches it.
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    logic [3:0]          net_req_valid;
    logic [3:0][127:0]   net_req_flit;
    logic [3:0]          net_req_credit;
    logic [3:0]          net_rsp_valid;
    logic [3:0][95:0]    net_rsp_flit;
    logic [3:0]          net_rsp_credit;

    logic [3:0]          bank_req_valid;
    logic [3:0][3:0]     bank_req_opcode;
    logic [3:0][34:0]    bank_req_key;
    logic [3:0][71:0]    bank_req_data;
    logic [3:0][15:0]    bank_req_tag;
    logic [3:0][1:0]     bank_req_port;
    logic [3:0]          bank_req_error;
    logic [3:0]          bank_req_credit;

    logic [3:0]          bank_rsp_valid;
    logic [3:0][71:0]    bank_rsp_data;
    logic [3:0][15:0]    bank_rsp_tag;
    logic [3:0][1:0]     bank_rsp_port;
    logic [3:0][3:0]     bank_rsp_opcode;
    logic [3:0][2:0]     bank_rsp_status;
    logic [3:0][34:0]    bank_rsp_key;
    logic [3:0]          bank_rsp_check;
    logic [3:0]          bank_rsp_credit;

    logic                link_open;
    logic [3:0]          quiet_count;

    logic [3:0][3:0]     request_ready;
    logic [3:0][3:0]     request_grant;
    logic [3:0]          bank_ready;
    logic [3:0]          bank_taken;
    logic [3:0]          request_read_valid;
    logic [3:0][1:0]     request_read_bank;
    logic [3:0][127:0]   request_read;

    logic [3:0][3:0]     response_ready;
    logic [3:0][3:0]     response_grant;
    logic [3:0]          port_credit;
    logic [3:0]          port_ready;
    logic [3:0]          port_taken;
    logic [3:0]               response_crowded;
    logic [3:0][1:0]          response_read_valid;
    logic [3:0][1:0]          response_read_upper;
    logic [3:0][1:0][86:0]    response_read;
    logic                     pick_order;
    logic [3:0][3:0]          port_waiting;
    logic [3:0][3:0]          port_pick;
    logic [3:0][1:0]          port_first;

    logic [3:0][34:0]    ecc_key;

    // ------------------------------------------------------------------------
    // Port packing
    // ------------------------------------------------------------------------

    assign net_req_valid = {net_req3_valid, net_req2_valid, net_req1_valid, net_req0_valid};
    assign net_req_flit  = {net_req3_flit, net_req2_flit, net_req1_flit, net_req0_flit};

    assign net_req0_credit = net_req_credit[0];
    assign net_req1_credit = net_req_credit[1];
    assign net_req2_credit = net_req_credit[2];
    assign net_req3_credit = net_req_credit[3];

    assign net_rsp0_valid = net_rsp_valid[0];
    assign net_rsp1_valid = net_rsp_valid[1];
    assign net_rsp2_valid = net_rsp_valid[2];
    assign net_rsp3_valid = net_rsp_valid[3];
    assign net_rsp0_flit  = net_rsp_flit[0];
    assign net_rsp1_flit  = net_rsp_flit[1];
    assign net_rsp2_flit  = net_rsp_flit[2];
    assign net_rsp3_flit  = net_rsp_flit[3];

    assign net_rsp_credit = {net_rsp3_credit, net_rsp2_credit, net_rsp1_credit, net_rsp0_credit};

    assign bank0_req_valid  = bank_req_valid[0];
    assign bank0_req_opcode = bank_req_opcode[0];
    assign bank0_req_key    = bank_req_key[0];
    assign bank0_req_data   = bank_req_data[0];
    assign bank0_req_tag    = bank_req_tag[0];
    assign bank0_req_port   = bank_req_port[0];
    assign bank0_req_error  = bank_req_error[0];
    assign bank1_req_valid  = bank_req_valid[1];
    assign bank1_req_opcode = bank_req_opcode[1];
    assign bank1_req_key    = bank_req_key[1];
    assign bank1_req_data   = bank_req_data[1];
    assign bank1_req_tag    = bank_req_tag[1];
    assign bank1_req_port   = bank_req_port[1];
    assign bank1_req_error  = bank_req_error[1];
    assign bank2_req_valid  = bank_req_valid[2];
    assign bank2_req_opcode = bank_req_opcode[2];
    assign bank2_req_key    = bank_req_key[2];
    assign bank2_req_data   = bank_req_data[2];
    assign bank2_req_tag    = bank_req_tag[2];
    assign bank2_req_port   = bank_req_port[2];
    assign bank2_req_error  = bank_req_error[2];
    assign bank3_req_valid  = bank_req_valid[3];
    assign bank3_req_opcode = bank_req_opcode[3];
    assign bank3_req_key    = bank_req_key[3];
    assign bank3_req_data   = bank_req_data[3];
    assign bank3_req_tag    = bank_req_tag[3];
    assign bank3_req_port   = bank_req_port[3];
    assign bank3_req_error  = bank_req_error[3];

    assign bank_req_credit = {bank3_req_credit, bank2_req_credit, bank1_req_credit, bank0_req_credit};

    assign bank_rsp_valid  = {bank3_rsp_valid, bank2_rsp_valid, bank1_rsp_valid, bank0_rsp_valid};
    assign bank_rsp_data   = {bank3_rsp_data, bank2_rsp_data, bank1_rsp_data, bank0_rsp_data};
    assign bank_rsp_tag    = {bank3_rsp_tag, bank2_rsp_tag, bank1_rsp_tag, bank0_rsp_tag};
    assign bank_rsp_port   = {bank3_rsp_port, bank2_rsp_port, bank1_rsp_port, bank0_rsp_port};
    assign bank_rsp_opcode = {bank3_rsp_opcode, bank2_rsp_opcode, bank1_rsp_opcode, bank0_rsp_opcode};
    assign bank_rsp_status = {bank3_rsp_status, bank2_rsp_status, bank1_rsp_status, bank0_rsp_status};
    assign bank_rsp_key    = {bank3_rsp_key, bank2_rsp_key, bank1_rsp_key, bank0_rsp_key};
    assign bank_rsp_check  = {bank3_rsp_check, bank2_rsp_check, bank1_rsp_check, bank0_rsp_check};

    assign bank0_rsp_credit = bank_rsp_credit[0];
    assign bank1_rsp_credit = bank_rsp_credit[1];
    assign bank2_rsp_credit = bank_rsp_credit[2];
    assign bank3_rsp_credit = bank_rsp_credit[3];

    assign ev_ecc_key = ecc_key;

    // Chains are stitched in layout.
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Link start-up
    // ------------------------------------------------------------------------

    // No request credit and no response flit leaves in the first 16 cycles
    // after reset.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            quiet_count <= '0;
            link_open   <= 1'b0;
        end else begin
            if (!link_open) begin
                quiet_count <= quiet_count + 1'b1;
            end
            if (quiet_count == 4'd15) begin
                link_open <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request path
    // ------------------------------------------------------------------------

    for (genvar port = 0; port < 4; port++) begin : g_request
        femc_port_request_input u_input (
            .clk          (clk),
            .rst_n        (reset_n),
            .scan_en      (scan_en),
            .link_open    (link_open),
            .net_valid    (net_req_valid[port]),
            .net_flit     (net_req_flit[port]),
            .net_credit   (net_req_credit[port]),
            .queue_ready   (request_ready[port]),
            .grant         (request_grant[port]),
            .read_valid   (request_read_valid[port]),
            .read_bank    (request_read_bank[port]),
            .read_request (request_read[port])
        );
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_credit
        assign bank_taken[bank] = request_grant[0][bank] | request_grant[1][bank] | request_grant[2][bank] | request_grant[3][bank];

        femc_port_credit_counter #(
            .CREDITS (8)
        ) u_credit (
            .clk           (clk),
            .rst_n         (reset_n),
            .credit_return (bank_req_credit[bank]),
            .credit_take   (bank_taken[bank]),
            .available     (bank_ready[bank])
        );
    end

    femc_port_allocator u_request_allocator (
        .clk             (clk),
        .rst_n           (reset_n),
        .request         (request_ready),
        .output_ready    (bank_ready),
        .grant           (request_grant)
    );

    femc_port_request_crossbar u_request_crossbar (
        .clk          (clk),
        .rst_n        (reset_n),
        .read_valid   (request_read_valid),
        .read_bank    (request_read_bank),
        .read_request (request_read),
        .bank_valid   (bank_req_valid),
        .bank_opcode  (bank_req_opcode),
        .bank_key     (bank_req_key),
        .bank_data    (bank_req_data),
        .bank_tag     (bank_req_tag),
        .bank_port    (bank_req_port),
        .bank_error   (bank_req_error)
    );

    // ------------------------------------------------------------------------
    // Response path
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_response
        femc_port_response_input u_input (
            .clk           (clk),
            .rst_n         (reset_n),
            .scan_en       (scan_en),
            .bank_valid    (bank_rsp_valid[bank]),
            .bank_data     (bank_rsp_data[bank]),
            .bank_tag      (bank_rsp_tag[bank]),
            .bank_port     (bank_rsp_port[bank]),
            .bank_opcode   (bank_rsp_opcode[bank]),
            .bank_status   (bank_rsp_status[bank]),
            .bank_key      (bank_rsp_key[bank]),
            .bank_check    (bank_rsp_check[bank]),
            .bank_credit   (bank_rsp_credit[bank]),
            .queue_ready   (response_ready[bank]),
            .grant         (response_grant[bank]),
            .crowded       (response_crowded[bank]),
            .read_valid    (response_read_valid[bank]),
            .read_upper    (response_read_upper[bank]),
            .read_response (response_read[bank]),
            .ecc_corrected     (ev_ecc_corrected[bank]),
            .ecc_uncorrectable (ev_ecc_uncorrectable[bank]),
            .ecc_key           (ecc_key[bank])
        );
    end

    for (genvar port = 0; port < 4; port++) begin : g_port_credit
        assign port_taken[port] = response_grant[0][port] | response_grant[1][port] | response_grant[2][port] | response_grant[3][port];
        assign port_ready[port] = link_open & port_credit[port];

        femc_port_credit_counter #(
            .CREDITS (16)
        ) u_credit (
            .clk           (clk),
            .rst_n         (reset_n),
            .credit_return (net_rsp_credit[port]),
            .credit_take   (port_taken[port]),
            .available     (port_credit[port])
        );
    end

    // Network ports 0 and 1 share a read port of every bank buffer, and so
    // do ports 2 and 3. In each pair one port picks first and the other
    // picks among the banks left, and the two swap every cycle. Crowded
    // buffers go first, so that no bank runs short of credits while the
    // responses of another bank wait.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pick_order <= 1'b0;
        end else begin
            pick_order <= !pick_order;
        end
    end

    for (genvar port = 0; port < 4; port++) begin : g_port_waiting
        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
            assign port_waiting[port][bank]   = response_ready[bank][port] & port_ready[port];
            assign response_grant[bank][port] = port_pick[port][bank];
        end
    end

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair_pick
        localparam int EVEN = 2 * pair;
        localparam int ODD  = 2 * pair + 1;

        logic [3:0] lead_waiting;
        logic [3:0] lead_crowded;
        logic [3:0] lead_request;
        logic [3:0] lead_pick;
        logic [1:0] lead_first;
        logic [3:0] second_waiting;
        logic [3:0] second_crowded;
        logic [3:0] second_request;
        logic [3:0] second_pick;
        logic [1:0] second_first;

        // the leading port
        assign lead_waiting = pick_order ? port_waiting[ODD] : port_waiting[EVEN];
        assign lead_first   = pick_order ? port_first[ODD] : port_first[EVEN];
        assign lead_crowded = lead_waiting & response_crowded;
        assign lead_request = (lead_crowded != 4'b0) ? lead_crowded : lead_waiting;

        femc_port_round_robin u_lead (
            .request (lead_request),
            .first   (lead_first),
            .grant   (lead_pick)
        );

        // its partner, among the banks left
        assign second_waiting = (pick_order ? port_waiting[EVEN] : port_waiting[ODD]) & ~lead_pick;
        assign second_first   = pick_order ? port_first[EVEN] : port_first[ODD];
        assign second_crowded = second_waiting & response_crowded;
        assign second_request = (second_crowded != 4'b0) ? second_crowded : second_waiting;

        femc_port_round_robin u_second (
            .request (second_request),
            .first   (second_first),
            .grant   (second_pick)
        );

        assign port_pick[EVEN] = pick_order ? second_pick : lead_pick;
        assign port_pick[ODD]  = pick_order ? lead_pick : second_pick;
    end

    // Each pointer moves to the bank after the one picked.
    for (genvar port = 0; port < 4; port++) begin : g_port_pointer
        logic [1:0] pick_index;

        always_comb begin
            pick_index = 2'd0;
            for (int bank = 1; bank < 4; bank++) begin
                if (port_pick[port][bank]) begin
                    pick_index = 2'(bank);
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                port_first[port] <= 2'(port);
            end else if (port_pick[port] != 4'b0) begin
                port_first[port] <= pick_index + 1'b1;
            end
        end
    end

    femc_port_response_crossbar u_response_crossbar (
        .clk               (clk),
        .rst_n             (reset_n),
        .read_valid        (response_read_valid),
        .read_upper        (response_read_upper),
        .read_response     (response_read),
        .net_valid         (net_rsp_valid),
        .net_flit          (net_rsp_flit)
    );

endmodule

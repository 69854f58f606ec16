// ============================================================================
// femc_tb.sv : self-checking top-level testbench of femc
// ============================================================================

`timescale 1ns/1ps

module femc_tb;

    import femc_tb_pkg::*;

    // ========================================================================
    // Run options
    // ========================================================================

    string test_name;
    real   core_period_ns;
    bit    transcript;
    int    seed;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "opcodes";
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.833;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        transcript = $test$plusargs("transcript");
    end

    // ========================================================================
    // Clocks and reset pins
    // ========================================================================

    localparam real FABRIC_PERIOD_NS = 2.5;

    logic core_clk     = 1'b0;
    logic fabric_clk   = 1'b0;
    logic core_rst_n   = 1'b0;
    logic fabric_rst_n = 1'b0;

    initial begin
        #0.001;
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #0.4;
        forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
    end

    // The design's assertions wait for the first reset. From a random start
    // state the synchronized resets read high until the pins' reset has
    // passed their two flops, so the state they guard is still random.
    initial begin
        $assertoff(0, dut);
        wait (core_rst_n && fabric_rst_n);
        $asserton(0, dut);
    end

    // ========================================================================
    // Controller ports
    // ========================================================================

    logic         net_req_valid  [PORTS];
    logic [127:0] net_req_flit   [PORTS];
    logic         net_req_credit [PORTS];
    logic         net_rsp_valid  [PORTS];
    logic [95:0]  net_rsp_flit   [PORTS];
    logic         net_rsp_credit [PORTS];

    logic                     dram_rd_valid   [BANKS];
    logic [34:0]              dram_rd_addr    [BANKS];
    logic [DRAM_ID_BITS-1:0]  dram_rd_id      [BANKS];
    logic                     dram_rd_meta    [BANKS];
    logic                     dram_rd_credit  [BANKS];
    logic                     dram_wr_valid   [BANKS];
    logic [34:0]              dram_wr_addr    [BANKS];
    logic [71:0]              dram_wr_data    [BANKS];
    logic                     dram_wr_meta    [BANKS];
    logic                     dram_wr_credit  [BANKS];
    logic                     dram_ret_valid  [BANKS];
    logic [DRAM_ID_BITS-1:0]  dram_ret_id     [BANKS];
    logic [71:0]              dram_ret_data   [BANKS];
    logic                     dram_ret_credit [BANKS];

    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;

    logic         scan_en = 1'b0;
    logic [38:0]  scan_in = '0;
    logic [38:0]  scan_out;

    femc dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .fabric_clk       (fabric_clk),
        .fabric_rst_n     (fabric_rst_n),
        .net_req0_valid   (net_req_valid[0]),
        .net_req0_flit    (net_req_flit[0]),
        .net_req0_credit  (net_req_credit[0]),
        .net_req1_valid   (net_req_valid[1]),
        .net_req1_flit    (net_req_flit[1]),
        .net_req1_credit  (net_req_credit[1]),
        .net_req2_valid   (net_req_valid[2]),
        .net_req2_flit    (net_req_flit[2]),
        .net_req2_credit  (net_req_credit[2]),
        .net_req3_valid   (net_req_valid[3]),
        .net_req3_flit    (net_req_flit[3]),
        .net_req3_credit  (net_req_credit[3]),
        .net_rsp0_valid   (net_rsp_valid[0]),
        .net_rsp0_flit    (net_rsp_flit[0]),
        .net_rsp0_credit  (net_rsp_credit[0]),
        .net_rsp1_valid   (net_rsp_valid[1]),
        .net_rsp1_flit    (net_rsp_flit[1]),
        .net_rsp1_credit  (net_rsp_credit[1]),
        .net_rsp2_valid   (net_rsp_valid[2]),
        .net_rsp2_flit    (net_rsp_flit[2]),
        .net_rsp2_credit  (net_rsp_credit[2]),
        .net_rsp3_valid   (net_rsp_valid[3]),
        .net_rsp3_flit    (net_rsp_flit[3]),
        .net_rsp3_credit  (net_rsp_credit[3]),
        .dram_rd0_valid   (dram_rd_valid[0]),
        .dram_rd0_addr    (dram_rd_addr[0]),
        .dram_rd0_id      (dram_rd_id[0]),
        .dram_rd0_meta    (dram_rd_meta[0]),
        .dram_rd0_credit  (dram_rd_credit[0]),
        .dram_rd1_valid   (dram_rd_valid[1]),
        .dram_rd1_addr    (dram_rd_addr[1]),
        .dram_rd1_id      (dram_rd_id[1]),
        .dram_rd1_meta    (dram_rd_meta[1]),
        .dram_rd1_credit  (dram_rd_credit[1]),
        .dram_rd2_valid   (dram_rd_valid[2]),
        .dram_rd2_addr    (dram_rd_addr[2]),
        .dram_rd2_id      (dram_rd_id[2]),
        .dram_rd2_meta    (dram_rd_meta[2]),
        .dram_rd2_credit  (dram_rd_credit[2]),
        .dram_rd3_valid   (dram_rd_valid[3]),
        .dram_rd3_addr    (dram_rd_addr[3]),
        .dram_rd3_id      (dram_rd_id[3]),
        .dram_rd3_meta    (dram_rd_meta[3]),
        .dram_rd3_credit  (dram_rd_credit[3]),
        .dram_wr0_valid   (dram_wr_valid[0]),
        .dram_wr0_addr    (dram_wr_addr[0]),
        .dram_wr0_data    (dram_wr_data[0]),
        .dram_wr0_meta    (dram_wr_meta[0]),
        .dram_wr0_credit  (dram_wr_credit[0]),
        .dram_wr1_valid   (dram_wr_valid[1]),
        .dram_wr1_addr    (dram_wr_addr[1]),
        .dram_wr1_data    (dram_wr_data[1]),
        .dram_wr1_meta    (dram_wr_meta[1]),
        .dram_wr1_credit  (dram_wr_credit[1]),
        .dram_wr2_valid   (dram_wr_valid[2]),
        .dram_wr2_addr    (dram_wr_addr[2]),
        .dram_wr2_data    (dram_wr_data[2]),
        .dram_wr2_meta    (dram_wr_meta[2]),
        .dram_wr2_credit  (dram_wr_credit[2]),
        .dram_wr3_valid   (dram_wr_valid[3]),
        .dram_wr3_addr    (dram_wr_addr[3]),
        .dram_wr3_data    (dram_wr_data[3]),
        .dram_wr3_meta    (dram_wr_meta[3]),
        .dram_wr3_credit  (dram_wr_credit[3]),
        .dram_ret0_valid  (dram_ret_valid[0]),
        .dram_ret0_id     (dram_ret_id[0]),
        .dram_ret0_data   (dram_ret_data[0]),
        .dram_ret0_credit (dram_ret_credit[0]),
        .dram_ret1_valid  (dram_ret_valid[1]),
        .dram_ret1_id     (dram_ret_id[1]),
        .dram_ret1_data   (dram_ret_data[1]),
        .dram_ret1_credit (dram_ret_credit[1]),
        .dram_ret2_valid  (dram_ret_valid[2]),
        .dram_ret2_id     (dram_ret_id[2]),
        .dram_ret2_data   (dram_ret_data[2]),
        .dram_ret2_credit (dram_ret_credit[2]),
        .dram_ret3_valid  (dram_ret_valid[3]),
        .dram_ret3_id     (dram_ret_id[3]),
        .dram_ret3_data   (dram_ret_data[3]),
        .dram_ret3_credit (dram_ret_credit[3]),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hresp        (ahb_hresp),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ========================================================================
    // Link partners
    // ========================================================================

    // Each partner leaves reset its own number of cycles after the pin, so
    // the two ends of a link can be released apart.
    int     router_offset [PORTS] = '{2, 2, 2, 2};
    int     dram_offset   [BANKS] = '{3, 3, 3, 3};
    logic   router_rst_n  [PORTS];
    logic                     dram_rst_n      [BANKS];
    int     since_release;
    logic   hold_credits  [PORTS] = '{0, 0, 0, 0};
    int     dram_latency_min = 24;
    int     dram_latency_max = 24;

    // partner delays in cycles at the pins
    int     router_spend_delay  = 2;  // request credit pulse to the flit that spends it
    int     router_credit_delay = 2;  // response flit to its credit
    int     dram_credit_delay   = 3;  // command to its credit, less one
    int     dram_return_delay   = 2;  // return credit pulse to the return that spends it

    int     router_errors [PORTS];
    int     router_credits[PORTS];
    longint router_sent   [PORTS];
    int     dram_errors   [BANKS];

    // partners beyond their budgets, for the latency monitor
    logic   response_late [PORTS];
    logic   read_late     [BANKS];
    logic   write_late    [BANKS];
    logic   return_late   [BANKS];
    int     ahb_errors;

    always @(posedge core_clk) begin
        if (!core_rst_n) since_release <= 0;
        else if (since_release < 1000) since_release <= since_release + 1;
    end

    for (genvar index = 0; index < 4; index++) begin : gen_link
        assign router_rst_n[index] = core_rst_n && since_release >= router_offset[index];
        assign dram_rst_n[index]   = core_rst_n && since_release >= dram_offset[index];

        femc_tb_router #(.PORT(index)) u_router (
            .clk          (core_clk),
            .rst_n        (router_rst_n[index]),
            .pin_rst_n    (core_rst_n),
            .hold_credits (hold_credits[index]),
            .spend_delay  (router_spend_delay),
            .credit_delay (router_credit_delay),
            .req_valid    (net_req_valid[index]),
            .req_flit     (net_req_flit[index]),
            .req_credit   (net_req_credit[index]),
            .rsp_valid    (net_rsp_valid[index]),
            .rsp_flit     (net_rsp_flit[index]),
            .rsp_credit   (net_rsp_credit[index]),
            .errors       (router_errors[index]),
            .credits      (router_credits[index]),
            .sent         (router_sent[index]),
            .credit_late  (response_late[index])
        );

        femc_tb_dram #(.BANK(index)) u_dram (
            .clk               (core_clk),
            .rst_n             (dram_rst_n[index]),
            .pin_rst_n         (core_rst_n),
            .latency_min       (dram_latency_min),
            .latency_max       (dram_latency_max),
            .credit_delay      (dram_credit_delay),
            .return_delay      (dram_return_delay),
            .rd_valid          (dram_rd_valid[index]),
            .rd_addr           (dram_rd_addr[index]),
            .rd_id             (dram_rd_id[index]),
            .rd_meta           (dram_rd_meta[index]),
            .rd_credit         (dram_rd_credit[index]),
            .wr_valid          (dram_wr_valid[index]),
            .wr_addr           (dram_wr_addr[index]),
            .wr_data           (dram_wr_data[index]),
            .wr_meta           (dram_wr_meta[index]),
            .wr_credit         (dram_wr_credit[index]),
            .ret_valid         (dram_ret_valid[index]),
            .ret_id            (dram_ret_id[index]),
            .ret_data          (dram_ret_data[index]),
            .ret_credit        (dram_ret_credit[index]),
            .errors            (dram_errors[index]),
            .read_late         (read_late[index]),
            .write_late        (write_late[index]),
            .return_late       (return_late[index])
        );
    end

    femc_tb_ahb u_ahb (
        .hclk      (fabric_clk),
        .hresetn   (fabric_rst_n),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hready    (ahb_hready),
        .hreadyout (ahb_hreadyout),
        .hrdata    (ahb_hrdata),
        .hresp     (ahb_hresp),
        .errors    (ahb_errors)
    );

    // ========================================================================
    // Scoreboard and monitors
    // ========================================================================

    femc_scoreboard sb = new();

    longint cycle = 0;
    longint port_start = 0;
    int     in_reset = 0;
    longint last_activity = 0;
    int     tb_errors = 0;
    string  first_error = "";
    longint first_error_cycle = 0;
    mode_t  printed_mode = EXACT;
    string  phase_name = "start";

    // error capture as the responses show it
    bit        capture_valid = 1'b0;
    // set while a run places the capture itself, because the port unit
    // captures the first event that it checks, which the pins do not show
    bit        capture_placed = 1'b0;
    int        capture_bank;
    bit [39:0] capture_address;
    bit        capture_uncorrectable;

    function automatic void fail(string text);
        tb_errors++;
        if (first_error == "") begin
            first_error       = text;
            first_error_cycle = cycle;
        end
        if (tb_errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        sb.now = cycle;
        // The partitions' reset pins rise after the fourth rising edge after
        // the top's pin, and the port unit registers its pin once more.
        if (core_rst_n && since_release == 3) port_start <= cycle + 2;
        note_ecc_pairs();
        for (int port = 0; port < PORTS; port++) begin
            // a flit in the cycle the pin falls is lost with the reset
            if (net_req_valid[port] && core_rst_n) begin
                note_request(port, net_req_flit[port]);
            end
            if (net_rsp_valid[port] && router_rst_n[port]) begin
                note_response(port, net_rsp_flit[port]);
            end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            if (dram_rd_valid[bank] || dram_wr_valid[bank] || dram_ret_valid[bank]) begin
                last_activity <= cycle;
            end
        end
        if (!core_rst_n) in_reset <= in_reset + 1;
        else in_reset <= 0;
        // the reset takes a few cycles to reach the port registers
        if (in_reset >= 10) begin
            for (int index = 0; index < 4; index++) begin
                if (net_req_credit[index] || net_rsp_valid[index] || net_rsp_flit[index] != '0 ||
                    dram_rd_valid[index] || dram_wr_valid[index] || dram_ret_credit[index] ||
                    dram_rd_addr[index] != '0 || dram_wr_data[index] != '0) begin
                    fail($sformatf("link %0d active %0d cycles into the core reset: request credit %b, response %b %h, read %b %h, write %b %h, return credit %b",
                                   index, in_reset, net_req_credit[index], net_rsp_valid[index],
                                   net_rsp_flit[index], dram_rd_valid[index], dram_rd_addr[index],
                                   dram_wr_valid[index], dram_wr_data[index], dram_ret_credit[index]));
                end
            end
        end
        if (core_rst_n && since_release < 16) begin
            for (int index = 0; index < 4; index++) begin
                if (net_req_credit[index] || net_rsp_valid[index] || dram_rd_valid[index] ||
                    dram_wr_valid[index] || dram_ret_credit[index]) begin
                    fail($sformatf("link %0d active %0d cycles after the core reset pin", index,
                                   since_release));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Idle fields at the top ports
    // ------------------------------------------------------------------------

    // The partner models check idle fields only while they are out of reset,
    // so this check also covers the cycles of a core reset and of the
    // partners' later release. It starts once the first reset has reached
    // the port registers.
    bit idle_armed  = 1'b0;
    int idle_faults = 0;

    function automatic void idle_fault(string text);
        tb_errors++;
        idle_faults++;
        if (first_error == "") begin
            first_error       = text;
            first_error_cycle = cycle;
        end
        if (idle_faults <= 5) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function automatic string reset_note();
        return core_rst_n ? "" : $sformatf(", %0d cycles into the core reset", in_reset);
    endfunction

    always @(posedge core_clk) begin
        if (in_reset >= 10) idle_armed <= 1'b1;
        if (idle_armed) begin
            for (int index = 0; index < 4; index++) begin
                if (!net_rsp_valid[index] && net_rsp_flit[index] != '0) begin
                    idle_fault($sformatf("response flit %h on port %0d while valid is low%s",
                                         net_rsp_flit[index], index, reset_note()));
                end
                if (!dram_rd_valid[index] && (dram_rd_addr[index] != '0 || dram_rd_id[index] != '0 ||
                                              dram_rd_meta[index])) begin
                    idle_fault($sformatf("read command %h %h %b of bank %0d while valid is low%s",
                                         dram_rd_addr[index], dram_rd_id[index], dram_rd_meta[index],
                                         index, reset_note()));
                end
                if (!dram_wr_valid[index] && (dram_wr_addr[index] != '0 || dram_wr_data[index] != '0 ||
                                              dram_wr_meta[index])) begin
                    idle_fault($sformatf("write command %h %h %b of bank %0d while valid is low%s",
                                         dram_wr_addr[index], dram_wr_data[index], dram_wr_meta[index],
                                         index, reset_note()));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Unknown outputs, seen only by a four-state simulator
    // ------------------------------------------------------------------------

    bit xcheck_armed = 1'b0;

    always @(posedge core_clk) begin
        if (xcheck_armed) begin
            for (int index = 0; index < 4; index++) begin
                if ($isunknown({net_req_credit[index], net_rsp_valid[index], dram_rd_valid[index],
                                dram_wr_valid[index], dram_ret_credit[index]})) begin
                    fail($sformatf("unknown control output on link %0d", index));
                end
                if ($isunknown({net_rsp_flit[index], dram_rd_addr[index], dram_rd_id[index],
                                dram_rd_meta[index], dram_wr_addr[index], dram_wr_data[index],
                                dram_wr_meta[index]})) begin
                    fail($sformatf("unknown field on link %0d: response %h, read %h %h %b, write %h %h %b",
                                   index, net_rsp_flit[index], dram_rd_addr[index],
                                   dram_rd_id[index], dram_rd_meta[index], dram_wr_addr[index],
                                   dram_wr_data[index], dram_wr_meta[index]));
                end
            end
        end
    end

    always @(posedge fabric_clk) begin
        if (xcheck_armed && fabric_rst_n && $isunknown({ahb_hreadyout, ahb_hresp})) begin
            fail("unknown AHB response");
        end
    end

    // ------------------------------------------------------------------------
    // Wakes seen at the DRAM pins
    // ------------------------------------------------------------------------

    // A run names words on which a LOAD_FE always parks before the STORE_EF
    // that flips them. The STORE_EF writes the word two cycles after its
    // decision in S3, and the woken LOAD_FE reads it four cycles after it
    // passes the entry mux, so the raw wake-to-replay count is the gap
    // between the two commands less two. No signal inside the design is
    // read, so the count holds on a netlist too.
    bit           pin_watched [bit [36:0]];
    longint       pin_write   [bit [36:0]];
    wake_record_t pin_wakes   [$];

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            pin_write.delete();
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                bit [36:0] written;
                bit [36:0] read;
                written = {bank[1:0], dram_wr_addr[bank]};
                read    = {bank[1:0], dram_rd_addr[bank]};
                if (dram_wr_valid[bank] === 1'b1 && !dram_wr_meta[bank] && pin_watched.exists(written)) begin
                    pin_write[written] = cycle;
                end
                if (dram_rd_valid[bank] === 1'b1 && !dram_rd_meta[bank] && pin_write.exists(read)) begin
                    wake_record_t wake;
                    wake.bank = bank;
                    wake.flip = pin_write[read] - 2;
                    wake.raw  = int'(cycle - pin_write[read] - 2);
                    pin_wakes.push_back(wake);
                    pin_write.delete(read);
                end
            end
        end
    end

    function automatic void pin_watch(int bank, bit [39:0] address);
        pin_watched[{bank[1:0], key_of(address)}] = 1'b1;
    endfunction

    function automatic void note_request(int port, bit [127:0] flit);
        bit [15:0] tag;
        int        id;
        mode_t     mode;
        tag = flit[119:104];
        last_activity = cycle;
        if (!sb.outstanding.exists({port[1:0], tag})) begin
            fail($sformatf("port %0d sent tag %h, which the scoreboard does not hold", port, tag));
            return;
        end
        id   = sb.outstanding[{port[1:0], tag}];
        mode = sb.requests[id].mode;
        if (transcript) begin
            if (mode != printed_mode) begin
                $display("TX PHASE %0d %s %s", cycle, mode == EXACT ? "fixed" : "free", phase_name);
                printed_mode = mode;
            end
            $display("TX REQ %0d %0d 0x%04h %0d 0x%010h 0x%016h", cycle, port, tag, flit[123:120],
                     flit[103:64], flit[63:0]);
        end
    endfunction

    // Cycles in which two responses of one bank's words leave with the same
    // ECC status, corrected and uncorrectable
    longint ecc_pair_cycles [2] = '{0, 0};

    function automatic void note_ecc_pairs();
        int events [BANKS][2];
        foreach (events[bank, kind]) events[bank][kind] = 0;
        for (int port = 0; port < PORTS; port++) begin
            bit [3:0]  status;
            bit [17:0] index;
            status = net_rsp_flit[port][83:80];
            index  = {port[1:0], net_rsp_flit[port][79:64]};
            if (net_rsp_valid[port] && router_rst_n[port] && sb.outstanding.exists(index) &&
                status inside {ST_ECC_CORRECTED, ST_ECC_UNCORRECTABLE}) begin
                events[sb.requests[sb.outstanding[index]].bank][status == ST_ECC_UNCORRECTABLE]++;
            end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int kind = 0; kind < 2; kind++) begin
                if (events[bank][kind] >= 2) ecc_pair_cycles[kind]++;
            end
        end
    endfunction

    function automatic void note_response(int port, bit [95:0] flit);
        last_activity = cycle;
        if (transcript) begin
            $display("TX RSP %0d %0d 0x%04h %0d %0d 0x%016h", cycle, port, flit[79:64],
                     flit[87:84], flit[83:80], flit[63:0]);
        end
        if (!capture_valid && !capture_placed && (flit[83:80] == ST_ECC_CORRECTED ||
                               flit[83:80] == ST_ECC_UNCORRECTABLE) &&
            sb.outstanding.exists({port[1:0], flit[79:64]})) begin
            int id;
            id = sb.outstanding[{port[1:0], flit[79:64]}];
            capture_valid         = 1'b1;
            capture_bank          = sb.requests[id].bank;
            capture_address       = sb.requests[id].address;
            capture_uncorrectable = flit[83:80] == ST_ECC_UNCORRECTABLE;
        end
        sb.on_response(port, flit, cycle);
    endfunction

    // ========================================================================
    // Stimulus tasks
    // ========================================================================

    function automatic void push_flit(int port, bit [127:0] flit);
        case (port)
            0: gen_link[0].u_router.push(flit);
            1: gen_link[1].u_router.push(flit);
            2: gen_link[2].u_router.push(flit);
            default: gen_link[3].u_router.push(flit);
        endcase
    endfunction

    function automatic int send(int port, bit [3:0] opcode, bit [39:0] address,
                                bit [63:0] data = 64'd0, mode_t mode = EXACT);
        int id;
        id = sb.add(port, opcode, address, data, mode, cycle);
        last_activity = cycle;
        push_flit(port, request_flit(opcode, sb.requests[id].tag, address, data));
        return id;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    // a continuous assignment does not follow a queue's size, so ask each router
    function automatic bit routers_empty();
        return gen_link[0].u_router.waiting() == 0 && gen_link[1].u_router.waiting() == 0 &&
               gen_link[2].u_router.waiting() == 0 && gen_link[3].u_router.waiting() == 0;
    endfunction

    function automatic int router_waiting(int port);
        case (port)
            0: return gen_link[0].u_router.waiting();
            1: return gen_link[1].u_router.waiting();
            2: return gen_link[2].u_router.waiting();
            default: return gen_link[3].u_router.waiting();
        endcase
    endfunction

    function automatic bit dram_idle();
        return gen_link[0].u_dram.idle() && gen_link[1].u_dram.idle() &&
               gen_link[2].u_dram.idle() && gen_link[3].u_dram.idle();
    endfunction

    // Wait until nothing moves on any port, and no DRAM read is out, for
    // quiet_cycles cycles in a row.
    task automatic quiesce(int quiet_cycles = 40, int limit = 6000);
        longint start;
        int     stable;
        start  = cycle;
        stable = 0;
        forever begin
            @(posedge core_clk);
            if (routers_empty() && dram_idle() && cycle - last_activity > 1) stable++;
            else stable = 0;
            if (stable >= quiet_cycles) break;
            if (cycle - start > limit) begin
                fail($sformatf("%s: traffic did not settle within %0d cycles", phase_name, limit));
                break;
            end
        end
    endtask

    // Every request that the model has answered must have its response.
    // A request crosses the controller in about 20 cycles without touching
    // a pin, so the quiet window must be longer than that.
    task automatic settle(int quiet_cycles = 30);
        quiesce(quiet_cycles);
        for (int id = 0; id < sb.request_count; id++) begin
            if (sb.requests[id].state == ANSWERED || sb.requests[id].state == LOST) continue;
            if (sb.requests[id].mode == EXACT && sb.requests[id].model_answered) begin
                fail($sformatf("%s: port %0d tag %h %s key %h bank %0d (sent at cycle %0d) not answered; expected status %0d data %h", phase_name,
                               sb.requests[id].port, sb.requests[id].tag,
                               opcode_name(sb.requests[id].opcode), sb.requests[id].key,
                               sb.requests[id].bank, sb.requests[id].sent_cycle,
                               sb.requests[id].expected_status, sb.requests[id].expected_data));
                sb.requests[id].state = LOST;
            end
        end
    endtask

    task automatic wait_answered(int id, int limit = 5000);
        longint start;
        start = cycle;
        while (sb.requests[id].state != ANSWERED) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: port %0d tag %h %s not answered within %0d cycles", phase_name,
                               sb.requests[id].port, sb.requests[id].tag,
                               opcode_name(sb.requests[id].opcode), limit));
                sb.requests[id].state = LOST;
                break;
            end
        end
    endtask

    function automatic void phase(string name);
        phase_name = name;
        $display("PHASE cycle %0d: %s", cycle, name);
    endfunction

    // Line of a bank: the set in [6:0], the tag above it.
    function automatic bit [31:0] line_at(int set, int tag);
        return (tag << 7) | (set & 127);
    endfunction

    int next_set [BANKS] = '{0, 0, 0, 0};

    // a set of a bank not used before in this run
    function automatic int fresh_set(int bank);
        int set;
        set = next_set[bank];
        next_set[bank]++;
        if (next_set[bank] > 127) fail($sformatf("bank %0d ran out of fresh sets", bank));
        return set;
    endfunction

    function automatic bit [39:0] word_address(int bank, bit [31:0] line, int word);
        return address_of(bank, line, word);
    endfunction

    function automatic void inject_return(int bank, bit [34:0] key, bit [71:0] mask);
        case (bank)
            0: gen_link[0].u_dram.inject(key, mask);
            1: gen_link[1].u_dram.inject(key, mask);
            2: gen_link[2].u_dram.inject(key, mask);
            default: gen_link[3].u_dram.inject(key, mask);
        endcase
        sb.inject_return(bank, key, mask);
        if (transcript) $display("TX INJECT %0d %0d 0x%09h 0x%018h return", cycle, bank, key, mask);
    endfunction

    function automatic void corrupt_stored(int bank, bit [34:0] key, bit [71:0] mask);
        bit [71:0] word;
        word = dram_peek(bank, key) ^ mask;
        case (bank)
            0: gen_link[0].u_dram.poke(key, word);
            1: gen_link[1].u_dram.poke(key, word);
            2: gen_link[2].u_dram.poke(key, word);
            default: gen_link[3].u_dram.poke(key, word);
        endcase
        sb.corrupt_stored(bank, key, mask);
        if (transcript) $display("TX INJECT %0d %0d 0x%09h 0x%018h stored", cycle, bank, key, mask);
    endfunction

    function automatic bit [71:0] dram_peek(int bank, bit [34:0] key);
        case (bank)
            0: return gen_link[0].u_dram.peek(key);
            1: return gen_link[1].u_dram.peek(key);
            2: return gen_link[2].u_dram.peek(key);
            default: return gen_link[3].u_dram.peek(key);
        endcase
    endfunction

    function automatic bit [7:0] dram_meta(int bank, bit [31:0] line);
        case (bank)
            0: return gen_link[0].u_dram.peek_meta(line);
            1: return gen_link[1].u_dram.peek_meta(line);
            2: return gen_link[2].u_dram.peek_meta(line);
            default: return gen_link[3].u_dram.peek_meta(line);
        endcase
    endfunction

    function automatic int dram_reads_of(int bank, bit [34:0] key);
        case (bank)
            0: return gen_link[0].u_dram.reads_of_key(key);
            1: return gen_link[1].u_dram.reads_of_key(key);
            2: return gen_link[2].u_dram.reads_of_key(key);
            default: return gen_link[3].u_dram.reads_of_key(key);
        endcase
    endfunction

    function automatic int dram_fills_of(int bank, bit [31:0] line);
        case (bank)
            0: return gen_link[0].u_dram.fills_of_line(line);
            1: return gen_link[1].u_dram.fills_of_line(line);
            2: return gen_link[2].u_dram.fills_of_line(line);
            default: return gen_link[3].u_dram.fills_of_line(line);
        endcase
    endfunction

    function automatic longint dram_fills(int bank);
        case (bank)
            0: return gen_link[0].u_dram.fills_since_clear();
            1: return gen_link[1].u_dram.fills_since_clear();
            2: return gen_link[2].u_dram.fills_since_clear();
            default: return gen_link[3].u_dram.fills_since_clear();
        endcase
    endfunction

    function automatic void dram_clear_fills();
        gen_link[0].u_dram.clear_fills();
        gen_link[1].u_dram.clear_fills();
        gen_link[2].u_dram.clear_fills();
        gen_link[3].u_dram.clear_fills();
    endfunction

    function automatic void flush_routers();
        gen_link[0].u_router.flush();
        gen_link[1].u_router.flush();
        gen_link[2].u_router.flush();
        gen_link[3].u_router.flush();
    endfunction

    // ========================================================================
    // Register access
    // ========================================================================

    task automatic ahb_read(bit [11:0] address, output bit [31:0] data, output bit response,
                            input bit [2:0] size = 3'd2);
        bit aborted;
        u_ahb.transfer(1'b0, address, 32'd0, size, data, response, aborted);
        if (aborted) fail($sformatf("register read of %h did not complete", address));
        if (transcript && !aborted && !response && size == 3'd2) begin
            $display("TX REG %0d 0x%03h 0x%08h", cycle, address, data);
        end
    endtask

    task automatic ahb_write(bit [11:0] address, bit [31:0] data, output bit response,
                             input bit [2:0] size = 3'd2);
        bit [31:0] unused;
        bit        aborted;
        u_ahb.transfer(1'b1, address, data, size, unused, response, aborted);
        if (aborted) fail($sformatf("register write of %h did not complete", address));
        if (transcript && !aborted && !response && size == 3'd2) begin
            $display("TX WRITE %0d 0x%03h 0x%08h", cycle, address, data);
        end
    endtask

    task automatic expect_register(bit [11:0] address, bit [31:0] expected);
        bit [31:0] data;
        bit        response;
        ahb_read(address, data, response);
        if (response) fail($sformatf("register %h answered ERROR", address));
        else if (data != expected) begin
            fail($sformatf("register %h reads %h, expected %h", address, data, expected));
        end
    endtask

    // Write CTRL while the core side is quiet, and keep the scoreboard in step.
    task automatic write_ctrl(bit [31:0] value);
        bit response;
        ahb_write(REG_CTRL, value, response);
        if (response) fail("CTRL write answered ERROR");
        sb.count_enable = value[0];
        if (value[1]) begin
            sb.clear_counters();
            dram_clear_fills();
        end
        if (value[2]) capture_valid = 1'b0;
        wait_cycles(16);
    endtask

    task automatic check_error_capture();
        if (!capture_valid) begin
            expect_register(REG_ERR_STATUS, 32'd0);
            expect_register(REG_ERR_ADDR_LO, 32'd0);
            expect_register(REG_ERR_ADDR_HI, 32'd0);
        end else begin
            expect_register(REG_ERR_STATUS, {26'd0, capture_bank[1:0], 2'b00,
                                             capture_uncorrectable, 1'b1});
            expect_register(REG_ERR_ADDR_LO, capture_address[31:0]);
            expect_register(REG_ERR_ADDR_HI, {24'd0, capture_address[39:32]});
        end
    endtask

    // Counters against the scoreboard: request classes, NACK and ECC exactly,
    // fills against the metadata reads that the DRAM models saw, and park,
    // wake and high-water against the model's figures as a floor.
    task automatic check_counters(string where, bit [10:0] which = '1);
        bit [11:0] addresses [$];
        bit [31:0] values    [$];
        bit        responses [$];
        bit        aborted;
        int        slot;
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int index = 0; index < COUNTERS; index++) begin
                if (which[index]) addresses.push_back(12'h100 + 12'(bank * 'h40) + 12'(index * 4));
            end
        end
        u_ahb.read_block(addresses, values, responses, aborted);
        if (aborted || values.size() != addresses.size()) begin
            fail($sformatf("%s: counter reads did not complete", where));
            return;
        end
        slot = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
            longint total;
            total = 0;
            for (int index = 0; index < 4; index++) total += sb.requests_by_class[bank][index];
            for (int index = 0; index < COUNTERS; index++) begin
                bit [31:0] value;
                bit        response;
                longint    low;
                longint    high;
                if (!which[index]) continue;
                value    = values[slot];
                response = responses[slot];
                slot++;
                if (transcript && !response) begin
                    $display("TX REG %0d 0x%03h 0x%08h", cycle, 12'h100 + 12'(bank * 'h40) + 12'(index * 4), value);
                end
                case (index)
                    CNT_PLAIN, CNT_SYNC, CNT_FETCH_ADD, CNT_ERROR: begin
                        low  = sb.requests_by_class[bank][index];
                        high = low;
                    end
                    CNT_NACK: begin
                        low  = sb.nacks_seen[bank];
                        high = low;
                    end
                    CNT_ECC_C, CNT_ECC_U: begin
                        low  = sb.ecc_seen[bank][index - CNT_ECC_C];
                        high = low;
                    end
                    CNT_FILL: begin
                        low  = dram_fills(bank);
                        high = low;
                    end
                    CNT_PARK: begin
                        low  = sb.model_parks[bank];
                        high = 3 * total;
                    end
                    CNT_WAKE: begin
                        low  = sb.model_wakes[bank];
                        high = 3 * total;
                    end
                    default: begin
                        low  = sb.model_wait_high[bank];
                        high = WAIT_ENTRIES;
                    end
                endcase
                if (response || longint'(value) < low || longint'(value) > high) begin
                    fail($sformatf("%s: bank %0d counter %0d reads %0d%s, expected %0d to %0d",
                                   where, bank, index, value, response ? " with ERROR" : "", low,
                                   high));
                end
            end
        end
    endtask

    // ========================================================================
    // Reset control
    // ========================================================================

    // The pin is asynchronous: drive it between clock edges.
    task automatic pulse_core_reset(int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        if (transcript) $display("TX RESET %0d core", cycle);
        sb.core_reset();
        capture_valid = 1'b0;
        flush_routers();
        foreach (hold_credits[port]) hold_credits[port] = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        // cached full/empty bits are lost: the DRAM byte holds again
        foreach (sb.full_bit[index]) begin
            bit [7:0] byte_value;
            byte_value = dram_meta(int'(index[36:35]), index[34:3]);
            sb.full_bit[index] = byte_value[index[2:0]];
        end
        dram_clear_fills();
    endtask

    task automatic pulse_fabric_reset(int cycles);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        if (transcript) $display("TX RESET %0d fabric", cycle);
        repeat (cycles) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
    endtask

    // ========================================================================
    // End of run
    // ========================================================================

    task automatic check_links(string where);
        for (int port = 0; port < PORTS; port++) begin
            if (router_credits[port] != 16) begin
                fail($sformatf("%s: router %0d holds %0d request credits, not 16", where, port,
                               router_credits[port]));
            end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            bit home;
            int back;
            case (bank)
                0: begin home = gen_link[0].u_dram.credits_home(); back = gen_link[0].u_dram.credits_at_rest(); end
                1: begin home = gen_link[1].u_dram.credits_home(); back = gen_link[1].u_dram.credits_at_rest(); end
                2: begin home = gen_link[2].u_dram.credits_home(); back = gen_link[2].u_dram.credits_at_rest(); end
                default: begin home = gen_link[3].u_dram.credits_home(); back = gen_link[3].u_dram.credits_at_rest(); end
            endcase
            if (!home) fail($sformatf("%s: DRAM %0d command credits not all returned", where, bank));
            if (back != 8) begin
                fail($sformatf("%s: DRAM %0d holds %0d return credits, not 8", where, bank, back));
            end
        end
    endtask

    // the earliest message of the testbench, scoreboard and models
    function automatic string earliest_error();
        string  text;
        longint when;
        text = first_error;
        when = first_error == "" ? longint'(1) << 62 : first_error_cycle;
        if (sb.first_message != "" && sb.first_cycle < when) begin
            text = sb.first_message;
            when = sb.first_cycle;
        end
        if (u_ahb.first_message != "" &&
            longint'(u_ahb.first_time / core_period_ns) < when) begin
            text = u_ahb.first_message;
            when = longint'(u_ahb.first_time / core_period_ns);
        end
        for (int index = 0; index < 4; index++) begin
            string  message;
            longint at;
            case (index)
                0: begin message = gen_link[0].u_router.first_message; at = gen_link[0].u_router.first_cycle; end
                1: begin message = gen_link[1].u_router.first_message; at = gen_link[1].u_router.first_cycle; end
                2: begin message = gen_link[2].u_router.first_message; at = gen_link[2].u_router.first_cycle; end
                default: begin message = gen_link[3].u_router.first_message; at = gen_link[3].u_router.first_cycle; end
            endcase
            if (message != "" && at < when) begin
                text = message;
                when = at;
            end
            case (index)
                0: begin message = gen_link[0].u_dram.first_message; at = gen_link[0].u_dram.first_cycle; end
                1: begin message = gen_link[1].u_dram.first_message; at = gen_link[1].u_dram.first_cycle; end
                2: begin message = gen_link[2].u_dram.first_message; at = gen_link[2].u_dram.first_cycle; end
                default: begin message = gen_link[3].u_dram.first_message; at = gen_link[3].u_dram.first_cycle; end
            endcase
            if (message != "" && at < when) begin
                text = message;
                when = at;
            end
        end
        return text == "" ? "unknown" : text;
    endfunction

    task automatic finish_run();
        int total;
        phase("end of run");
        settle(60);
        sb.final_check();
        check_links("end of run");
        check_counters("end of run");
        check_error_capture();
        expect_register(REG_ID, ID_VALUE);
        total = tb_errors + sb.errors + ahb_errors;
        for (int index = 0; index < 4; index++) total += router_errors[index] + dram_errors[index];
        if (transcript) $display("TX END %0d", cycle);
        $display("requests %0d, cycles %0d", sb.request_count, cycle);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors, first: %s", test_name, total, earliest_error());
        end
        $finish;
    endtask

    `include "femc_tb_tests.svh"

    // ========================================================================
    // Main sequence and watchdog
    // ========================================================================

    initial begin
        #0.01;
        if (transcript) $display("TX BEGIN %s wait_entries=%0d", test_name, WAIT_ENTRIES);
        set_link_options();
        repeat (60) @(negedge core_clk);
        fabric_rst_n = 1'b1;
        core_rst_n   = 1'b1;
        run_test();
        finish_run();
    end

    initial begin
        #0.01;
        #(watchdog_ns());
        $display("BENCH FAIL %s: watchdog at cycle %0d in phase '%s'", test_name, cycle, phase_name);
        $finish;
    end

endmodule

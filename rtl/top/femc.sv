// ============================================================================
// femc.sv : Liphook-FEMC top, partitions and north strip
// ============================================================================

module femc (
    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    input  logic          core_clk,
    input  logic          fabric_clk,
    input  logic          core_rst_n,
    input  logic          fabric_rst_n,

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
    // DRAM read commands
    // ------------------------------------------------------------------------

    output logic          dram_rd0_valid,
    output logic [34:0]   dram_rd0_addr,
    output logic [6:0]    dram_rd0_id,
    output logic          dram_rd0_meta,
    input  logic          dram_rd0_credit,
    output logic          dram_rd1_valid,
    output logic [34:0]   dram_rd1_addr,
    output logic [6:0]    dram_rd1_id,
    output logic          dram_rd1_meta,
    input  logic          dram_rd1_credit,
    output logic          dram_rd2_valid,
    output logic [34:0]   dram_rd2_addr,
    output logic [6:0]    dram_rd2_id,
    output logic          dram_rd2_meta,
    input  logic          dram_rd2_credit,
    output logic          dram_rd3_valid,
    output logic [34:0]   dram_rd3_addr,
    output logic [6:0]    dram_rd3_id,
    output logic          dram_rd3_meta,
    input  logic          dram_rd3_credit,

    // ------------------------------------------------------------------------
    // DRAM write commands
    // ------------------------------------------------------------------------

    output logic          dram_wr0_valid,
    output logic [34:0]   dram_wr0_addr,
    output logic [71:0]   dram_wr0_data,
    output logic          dram_wr0_meta,
    input  logic          dram_wr0_credit,
    output logic          dram_wr1_valid,
    output logic [34:0]   dram_wr1_addr,
    output logic [71:0]   dram_wr1_data,
    output logic          dram_wr1_meta,
    input  logic          dram_wr1_credit,
    output logic          dram_wr2_valid,
    output logic [34:0]   dram_wr2_addr,
    output logic [71:0]   dram_wr2_data,
    output logic          dram_wr2_meta,
    input  logic          dram_wr2_credit,
    output logic          dram_wr3_valid,
    output logic [34:0]   dram_wr3_addr,
    output logic [71:0]   dram_wr3_data,
    output logic          dram_wr3_meta,
    input  logic          dram_wr3_credit,

    // ------------------------------------------------------------------------
    // DRAM read returns
    // ------------------------------------------------------------------------

    input  logic          dram_ret0_valid,
    input  logic [6:0]    dram_ret0_id,
    input  logic [71:0]   dram_ret0_data,
    output logic          dram_ret0_credit,
    input  logic          dram_ret1_valid,
    input  logic [6:0]    dram_ret1_id,
    input  logic [71:0]   dram_ret1_data,
    output logic          dram_ret1_credit,
    input  logic          dram_ret2_valid,
    input  logic [6:0]    dram_ret2_id,
    input  logic [71:0]   dram_ret2_data,
    output logic          dram_ret2_credit,
    input  logic          dram_ret3_valid,
    input  logic [6:0]    dram_ret3_id,
    input  logic [71:0]   dram_ret3_data,
    output logic          dram_ret3_credit,

    // ------------------------------------------------------------------------
    // AHB-Lite
    // ------------------------------------------------------------------------

    input  logic          ahb_hsel,
    input  logic [11:0]   ahb_haddr,
    input  logic [1:0]    ahb_htrans,
    input  logic          ahb_hwrite,
    input  logic [2:0]    ahb_hsize,
    input  logic [31:0]   ahb_hwdata,
    input  logic          ahb_hready,
    output logic          ahb_hreadyout,
    output logic          ahb_hresp,
    output logic [31:0]   ahb_hrdata,

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    input  logic          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [38:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [38:0]   scan_out
);

    localparam int RESET_STAGES = 2;
    localparam int EVENT_STAGES = 2;

    logic                 core_reset_n;
    logic                 fabric_reset_n;
    logic                 port_rst_n;
    logic [3:0]           bank_rst_n;
    logic                 top_rst_n;

    logic [3:0]           req_valid;
    logic [3:0][3:0]      req_opcode;
    logic [3:0][34:0]     req_key;
    logic [3:0][71:0]     req_data;
    logic [3:0][15:0]     req_tag;
    logic [3:0][1:0]      req_port;
    logic [3:0]           req_error;
    logic [3:0]           req_credit;

    logic [3:0]           rsp_valid;
    logic [3:0][71:0]     rsp_data;
    logic [3:0][15:0]     rsp_tag;
    logic [3:0][1:0]      rsp_port;
    logic [3:0][3:0]      rsp_opcode;
    logic [3:0][2:0]      rsp_status;
    logic [3:0][34:0]     rsp_key;
    logic [3:0]           rsp_check;
    logic [3:0]           rsp_credit;

    logic [3:0][7:0]      bank_event;
    logic [3:0][7:0]      bank_wait_used;
    logic [3:0]           port_ecc_corrected;
    logic [3:0]           port_ecc_uncorrectable;
    logic [139:0]         port_ecc_key;

    logic [3:0][7:0]      event_retimed;
    logic [3:0][7:0]      wait_used_retimed;
    logic [3:0]           ecc_corrected;
    logic [3:0]           ecc_uncorrectable;
    logic [3:0][34:0]     ecc_key;

    logic                 bridge_request;
    logic [9:0]           bridge_word;
    logic                 bridge_write;
    logic [2:0]           bridge_write_data;
    logic                 bridge_acknowledge;
    logic [31:0]          bridge_read_data;
    logic                 core_ready;

    logic                 count_enable;
    logic                 count_clear;
    logic                 capture_release;
    logic [3:0][10:0][31:0] counter_value;
    logic                 error_valid;
    logic                 error_uncorrectable;
    logic [1:0]           error_bank;
    logic [39:0]          error_address;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    femc_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .rst_async_n (core_rst_n),
        .rst_n       (core_reset_n)
    );

    femc_reset_sync u_fabric_reset_sync (
        .clk         (fabric_clk),
        .rst_async_n (fabric_rst_n),
        .rst_n       (fabric_reset_n)
    );

    // one retimed copy per partition and one for the strip, all equally deep
    femc_reset_retime #(
        .STAGES (RESET_STAGES)
    ) u_reset_port (
        .clk       (core_clk),
        .rst_in_n  (core_reset_n),
        .rst_out_n (port_rst_n)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_reset_bank
        femc_reset_retime #(
            .STAGES (RESET_STAGES)
        ) u_reset (
            .clk       (core_clk),
            .rst_in_n  (core_reset_n),
            .rst_out_n (bank_rst_n[bank])
        );
    end

    femc_reset_retime #(
        .STAGES (RESET_STAGES)
    ) u_reset_top (
        .clk       (core_clk),
        .rst_in_n  (core_reset_n),
        .rst_out_n (top_rst_n)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The top's own chains 36 to 38 are stitched in layout.
    assign scan_out[38:36] = 3'b000;

    // ------------------------------------------------------------------------
    // Port unit
    // ------------------------------------------------------------------------

    femc_port u_port (
        .clk                  (core_clk),
        .rst_n                (port_rst_n),
        .scan_en              (scan_en),
        .scan_in              (scan_in[35:32]),
        .scan_out             (scan_out[35:32]),

        .net_req0_valid       (net_req0_valid),
        .net_req0_flit        (net_req0_flit),
        .net_req0_credit      (net_req0_credit),
        .net_req1_valid       (net_req1_valid),
        .net_req1_flit        (net_req1_flit),
        .net_req1_credit      (net_req1_credit),
        .net_req2_valid       (net_req2_valid),
        .net_req2_flit        (net_req2_flit),
        .net_req2_credit      (net_req2_credit),
        .net_req3_valid       (net_req3_valid),
        .net_req3_flit        (net_req3_flit),
        .net_req3_credit      (net_req3_credit),

        .net_rsp0_valid       (net_rsp0_valid),
        .net_rsp0_flit        (net_rsp0_flit),
        .net_rsp0_credit      (net_rsp0_credit),
        .net_rsp1_valid       (net_rsp1_valid),
        .net_rsp1_flit        (net_rsp1_flit),
        .net_rsp1_credit      (net_rsp1_credit),
        .net_rsp2_valid       (net_rsp2_valid),
        .net_rsp2_flit        (net_rsp2_flit),
        .net_rsp2_credit      (net_rsp2_credit),
        .net_rsp3_valid       (net_rsp3_valid),
        .net_rsp3_flit        (net_rsp3_flit),
        .net_rsp3_credit      (net_rsp3_credit),

        .bank0_req_valid      (req_valid[0]),
        .bank0_req_opcode     (req_opcode[0]),
        .bank0_req_key        (req_key[0]),
        .bank0_req_data       (req_data[0]),
        .bank0_req_tag        (req_tag[0]),
        .bank0_req_port       (req_port[0]),
        .bank0_req_error      (req_error[0]),
        .bank0_req_credit     (req_credit[0]),
        .bank1_req_valid      (req_valid[1]),
        .bank1_req_opcode     (req_opcode[1]),
        .bank1_req_key        (req_key[1]),
        .bank1_req_data       (req_data[1]),
        .bank1_req_tag        (req_tag[1]),
        .bank1_req_port       (req_port[1]),
        .bank1_req_error      (req_error[1]),
        .bank1_req_credit     (req_credit[1]),
        .bank2_req_valid      (req_valid[2]),
        .bank2_req_opcode     (req_opcode[2]),
        .bank2_req_key        (req_key[2]),
        .bank2_req_data       (req_data[2]),
        .bank2_req_tag        (req_tag[2]),
        .bank2_req_port       (req_port[2]),
        .bank2_req_error      (req_error[2]),
        .bank2_req_credit     (req_credit[2]),
        .bank3_req_valid      (req_valid[3]),
        .bank3_req_opcode     (req_opcode[3]),
        .bank3_req_key        (req_key[3]),
        .bank3_req_data       (req_data[3]),
        .bank3_req_tag        (req_tag[3]),
        .bank3_req_port       (req_port[3]),
        .bank3_req_error      (req_error[3]),
        .bank3_req_credit     (req_credit[3]),

        .bank0_rsp_valid      (rsp_valid[0]),
        .bank0_rsp_data       (rsp_data[0]),
        .bank0_rsp_tag        (rsp_tag[0]),
        .bank0_rsp_port       (rsp_port[0]),
        .bank0_rsp_opcode     (rsp_opcode[0]),
        .bank0_rsp_status     (rsp_status[0]),
        .bank0_rsp_key        (rsp_key[0]),
        .bank0_rsp_check      (rsp_check[0]),
        .bank0_rsp_credit     (rsp_credit[0]),
        .bank1_rsp_valid      (rsp_valid[1]),
        .bank1_rsp_data       (rsp_data[1]),
        .bank1_rsp_tag        (rsp_tag[1]),
        .bank1_rsp_port       (rsp_port[1]),
        .bank1_rsp_opcode     (rsp_opcode[1]),
        .bank1_rsp_status     (rsp_status[1]),
        .bank1_rsp_key        (rsp_key[1]),
        .bank1_rsp_check      (rsp_check[1]),
        .bank1_rsp_credit     (rsp_credit[1]),
        .bank2_rsp_valid      (rsp_valid[2]),
        .bank2_rsp_data       (rsp_data[2]),
        .bank2_rsp_tag        (rsp_tag[2]),
        .bank2_rsp_port       (rsp_port[2]),
        .bank2_rsp_opcode     (rsp_opcode[2]),
        .bank2_rsp_status     (rsp_status[2]),
        .bank2_rsp_key        (rsp_key[2]),
        .bank2_rsp_check      (rsp_check[2]),
        .bank2_rsp_credit     (rsp_credit[2]),
        .bank3_rsp_valid      (rsp_valid[3]),
        .bank3_rsp_data       (rsp_data[3]),
        .bank3_rsp_tag        (rsp_tag[3]),
        .bank3_rsp_port       (rsp_port[3]),
        .bank3_rsp_opcode     (rsp_opcode[3]),
        .bank3_rsp_status     (rsp_status[3]),
        .bank3_rsp_key        (rsp_key[3]),
        .bank3_rsp_check      (rsp_check[3]),
        .bank3_rsp_credit     (rsp_credit[3]),

        .ev_ecc_corrected     (port_ecc_corrected),
        .ev_ecc_uncorrectable (port_ecc_uncorrectable),
        .ev_ecc_key           (port_ecc_key)
    );

    // ------------------------------------------------------------------------
    // Bank slices
    // ------------------------------------------------------------------------

    femc_bank u_bank0 (
        .clk             (core_clk),
        .rst_n           (bank_rst_n[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0]),
        .req_valid       (req_valid[0]),
        .req_opcode      (req_opcode[0]),
        .req_key         (req_key[0]),
        .req_data        (req_data[0]),
        .req_tag         (req_tag[0]),
        .req_port        (req_port[0]),
        .req_error       (req_error[0]),
        .req_credit      (req_credit[0]),
        .rsp_valid       (rsp_valid[0]),
        .rsp_data        (rsp_data[0]),
        .rsp_tag         (rsp_tag[0]),
        .rsp_port        (rsp_port[0]),
        .rsp_opcode      (rsp_opcode[0]),
        .rsp_status      (rsp_status[0]),
        .rsp_key         (rsp_key[0]),
        .rsp_check       (rsp_check[0]),
        .rsp_credit      (rsp_credit[0]),
        .dram_rd_valid   (dram_rd0_valid),
        .dram_rd_addr    (dram_rd0_addr),
        .dram_rd_id      (dram_rd0_id),
        .dram_rd_meta    (dram_rd0_meta),
        .dram_rd_credit  (dram_rd0_credit),
        .dram_wr_valid   (dram_wr0_valid),
        .dram_wr_addr    (dram_wr0_addr),
        .dram_wr_data    (dram_wr0_data),
        .dram_wr_meta    (dram_wr0_meta),
        .dram_wr_credit  (dram_wr0_credit),
        .dram_ret_valid  (dram_ret0_valid),
        .dram_ret_id     (dram_ret0_id),
        .dram_ret_data   (dram_ret0_data),
        .dram_ret_credit (dram_ret0_credit),
        .ev_plain        (bank_event[0][0]),
        .ev_sync         (bank_event[0][1]),
        .ev_fetch_add    (bank_event[0][2]),
        .ev_error        (bank_event[0][3]),
        .ev_park         (bank_event[0][4]),
        .ev_wake         (bank_event[0][5]),
        .ev_nack         (bank_event[0][6]),
        .ev_fill         (bank_event[0][7]),
        .ev_wait_used    (bank_wait_used[0])
    );

    femc_bank u_bank1 (
        .clk             (core_clk),
        .rst_n           (bank_rst_n[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8]),
        .req_valid       (req_valid[1]),
        .req_opcode      (req_opcode[1]),
        .req_key         (req_key[1]),
        .req_data        (req_data[1]),
        .req_tag         (req_tag[1]),
        .req_port        (req_port[1]),
        .req_error       (req_error[1]),
        .req_credit      (req_credit[1]),
        .rsp_valid       (rsp_valid[1]),
        .rsp_data        (rsp_data[1]),
        .rsp_tag         (rsp_tag[1]),
        .rsp_port        (rsp_port[1]),
        .rsp_opcode      (rsp_opcode[1]),
        .rsp_status      (rsp_status[1]),
        .rsp_key         (rsp_key[1]),
        .rsp_check       (rsp_check[1]),
        .rsp_credit      (rsp_credit[1]),
        .dram_rd_valid   (dram_rd1_valid),
        .dram_rd_addr    (dram_rd1_addr),
        .dram_rd_id      (dram_rd1_id),
        .dram_rd_meta    (dram_rd1_meta),
        .dram_rd_credit  (dram_rd1_credit),
        .dram_wr_valid   (dram_wr1_valid),
        .dram_wr_addr    (dram_wr1_addr),
        .dram_wr_data    (dram_wr1_data),
        .dram_wr_meta    (dram_wr1_meta),
        .dram_wr_credit  (dram_wr1_credit),
        .dram_ret_valid  (dram_ret1_valid),
        .dram_ret_id     (dram_ret1_id),
        .dram_ret_data   (dram_ret1_data),
        .dram_ret_credit (dram_ret1_credit),
        .ev_plain        (bank_event[1][0]),
        .ev_sync         (bank_event[1][1]),
        .ev_fetch_add    (bank_event[1][2]),
        .ev_error        (bank_event[1][3]),
        .ev_park         (bank_event[1][4]),
        .ev_wake         (bank_event[1][5]),
        .ev_nack         (bank_event[1][6]),
        .ev_fill         (bank_event[1][7]),
        .ev_wait_used    (bank_wait_used[1])
    );

    femc_bank u_bank2 (
        .clk             (core_clk),
        .rst_n           (bank_rst_n[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16]),
        .req_valid       (req_valid[2]),
        .req_opcode      (req_opcode[2]),
        .req_key         (req_key[2]),
        .req_data        (req_data[2]),
        .req_tag         (req_tag[2]),
        .req_port        (req_port[2]),
        .req_error       (req_error[2]),
        .req_credit      (req_credit[2]),
        .rsp_valid       (rsp_valid[2]),
        .rsp_data        (rsp_data[2]),
        .rsp_tag         (rsp_tag[2]),
        .rsp_port        (rsp_port[2]),
        .rsp_opcode      (rsp_opcode[2]),
        .rsp_status      (rsp_status[2]),
        .rsp_key         (rsp_key[2]),
        .rsp_check       (rsp_check[2]),
        .rsp_credit      (rsp_credit[2]),
        .dram_rd_valid   (dram_rd2_valid),
        .dram_rd_addr    (dram_rd2_addr),
        .dram_rd_id      (dram_rd2_id),
        .dram_rd_meta    (dram_rd2_meta),
        .dram_rd_credit  (dram_rd2_credit),
        .dram_wr_valid   (dram_wr2_valid),
        .dram_wr_addr    (dram_wr2_addr),
        .dram_wr_data    (dram_wr2_data),
        .dram_wr_meta    (dram_wr2_meta),
        .dram_wr_credit  (dram_wr2_credit),
        .dram_ret_valid  (dram_ret2_valid),
        .dram_ret_id     (dram_ret2_id),
        .dram_ret_data   (dram_ret2_data),
        .dram_ret_credit (dram_ret2_credit),
        .ev_plain        (bank_event[2][0]),
        .ev_sync         (bank_event[2][1]),
        .ev_fetch_add    (bank_event[2][2]),
        .ev_error        (bank_event[2][3]),
        .ev_park         (bank_event[2][4]),
        .ev_wake         (bank_event[2][5]),
        .ev_nack         (bank_event[2][6]),
        .ev_fill         (bank_event[2][7]),
        .ev_wait_used    (bank_wait_used[2])
    );

    femc_bank u_bank3 (
        .clk             (core_clk),
        .rst_n           (bank_rst_n[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24]),
        .req_valid       (req_valid[3]),
        .req_opcode      (req_opcode[3]),
        .req_key         (req_key[3]),
        .req_data        (req_data[3]),
        .req_tag         (req_tag[3]),
        .req_port        (req_port[3]),
        .req_error       (req_error[3]),
        .req_credit      (req_credit[3]),
        .rsp_valid       (rsp_valid[3]),
        .rsp_data        (rsp_data[3]),
        .rsp_tag         (rsp_tag[3]),
        .rsp_port        (rsp_port[3]),
        .rsp_opcode      (rsp_opcode[3]),
        .rsp_status      (rsp_status[3]),
        .rsp_key         (rsp_key[3]),
        .rsp_check       (rsp_check[3]),
        .rsp_credit      (rsp_credit[3]),
        .dram_rd_valid   (dram_rd3_valid),
        .dram_rd_addr    (dram_rd3_addr),
        .dram_rd_id      (dram_rd3_id),
        .dram_rd_meta    (dram_rd3_meta),
        .dram_rd_credit  (dram_rd3_credit),
        .dram_wr_valid   (dram_wr3_valid),
        .dram_wr_addr    (dram_wr3_addr),
        .dram_wr_data    (dram_wr3_data),
        .dram_wr_meta    (dram_wr3_meta),
        .dram_wr_credit  (dram_wr3_credit),
        .dram_ret_valid  (dram_ret3_valid),
        .dram_ret_id     (dram_ret3_id),
        .dram_ret_data   (dram_ret3_data),
        .dram_ret_credit (dram_ret3_credit),
        .ev_plain        (bank_event[3][0]),
        .ev_sync         (bank_event[3][1]),
        .ev_fetch_add    (bank_event[3][2]),
        .ev_error        (bank_event[3][3]),
        .ev_park         (bank_event[3][4]),
        .ev_wake         (bank_event[3][5]),
        .ev_nack         (bank_event[3][6]),
        .ev_fill         (bank_event[3][7]),
        .ev_wait_used    (bank_wait_used[3])
    );

    // ------------------------------------------------------------------------
    // Event retiming
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_events
        femc_retime #(
            .WIDTH  (16),
            .STAGES (EVENT_STAGES)
        ) u_retime (
            .clk   (core_clk),
            .rst_n (top_rst_n),
            .d     ({bank_wait_used[bank], bank_event[bank]}),
            .q     ({wait_used_retimed[bank], event_retimed[bank]})
        );
    end

    femc_retime #(
        .WIDTH  (8),
        .STAGES (EVENT_STAGES)
    ) u_ecc_strobe_retime (
        .clk   (core_clk),
        .rst_n (top_rst_n),
        .d     ({port_ecc_uncorrectable, port_ecc_corrected}),
        .q     ({ecc_uncorrectable, ecc_corrected})
    );

    femc_retime #(
        .WIDTH  (140),
        .STAGES (EVENT_STAGES),
        .RESET  (1'b0)
    ) u_ecc_address_retime (
        .clk   (core_clk),
        .rst_n (top_rst_n),
        .d     (port_ecc_key),
        .q     (ecc_key)
    );

    // ------------------------------------------------------------------------
    // Counters and error capture
    // ------------------------------------------------------------------------

    femc_counters u_counters (
        .clk               (core_clk),
        .rst_n             (top_rst_n),
        .scan_en           (scan_en),
        .count_enable      (count_enable),
        .count_clear       (count_clear),
        .bank_event        (event_retimed),
        .wait_used         (wait_used_retimed),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .counter_value     (counter_value)
    );

    femc_error_capture u_error_capture (
        .clk                 (core_clk),
        .rst_n               (top_rst_n),
        .capture_release     (capture_release),
        .ecc_corrected       (ecc_corrected),
        .ecc_uncorrectable   (ecc_uncorrectable),
        .ecc_key             (ecc_key),
        .error_valid         (error_valid),
        .error_uncorrectable (error_uncorrectable),
        .error_bank          (error_bank),
        .error_address       (error_address)
    );

    // ------------------------------------------------------------------------
    // Register bridge
    // ------------------------------------------------------------------------

    femc_bridge_core u_bridge_core (
        .clk                 (core_clk),
        .rst_n               (top_rst_n),
        .bridge_request      (bridge_request),
        .bridge_word         (bridge_word),
        .bridge_write        (bridge_write),
        .bridge_write_data   (bridge_write_data),
        .bridge_acknowledge  (bridge_acknowledge),
        .bridge_read_data    (bridge_read_data),
        .core_ready          (core_ready),
        .count_enable        (count_enable),
        .count_clear         (count_clear),
        .capture_release     (capture_release),
        .counter_value       (counter_value),
        .error_valid         (error_valid),
        .error_uncorrectable (error_uncorrectable),
        .error_bank          (error_bank),
        .error_address       (error_address)
    );

    femc_ahb_slave u_ahb_slave (
        .clk                (fabric_clk),
        .rst_n              (fabric_reset_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .ahb_hrdata         (ahb_hrdata),
        .bridge_request     (bridge_request),
        .bridge_word        (bridge_word),
        .bridge_write       (bridge_write),
        .bridge_write_data  (bridge_write_data),
        .bridge_acknowledge (bridge_acknowledge),
        .bridge_read_data   (bridge_read_data),
        .core_ready         (core_ready)
    );

endmodule

// ============================================================================
// femc_ahb_slave.sv : AHB-Lite slave and fabric side of the bridge
// ============================================================================

module femc_ahb_slave (
    input  logic        clk,
    input  logic        rst_n,

    // byte lanes, htrans[0] and hwdata[31:3] are not needed
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    // to the core clock
    output logic        bridge_request,
    output logic [9:0]  bridge_word,
    output logic        bridge_write,
    output logic [2:0]  bridge_write_data,
    input  logic        bridge_acknowledge,
    input  logic [31:0] bridge_read_data,
    input  logic        core_ready
);

    import femc_register_pkg::*;

    typedef enum logic [1:0] {
        TRANSFER_IDLE,
        TRANSFER_ERROR,
        TRANSFER_WAIT
    } transfer_state_t;

    typedef enum logic [1:0] {
        LINK_IDLE,
        LINK_REQUEST,
        LINK_DRAIN,
        LINK_SETTLE
    } link_state_t;

    transfer_state_t transfer_state;
    link_state_t     link_state;

    logic       acknowledge_seen;
    logic       core_ready_seen;
    logic [2:0] settle_count;

    logic       sample;
    logic [9:0] address_word;
    logic       size_ok;
    logic       crossing;
    logic [9:0] pending_word;
    logic       pending_write;
    logic       link_done;
    logic       count_enable;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    femc_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bridge_acknowledge),
        .q     (acknowledge_seen)
    );

    femc_sync #(
        .WIDTH (1)
    ) u_core_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_ready_seen)
    );

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------

    assign sample       = ahb_hsel && ahb_htrans[1] && ahb_hready;
    assign address_word = ahb_haddr[11:2];
    assign size_ok      = ahb_hsize == 3'b010;
    assign crossing     = ahb_hwrite ? (address_word == WORD_CTRL) : is_core_read(address_word);

    assign link_done = link_state == LINK_REQUEST && acknowledge_seen;

    // ------------------------------------------------------------------------
    // Bridge link
    // ------------------------------------------------------------------------

    // After a reset of this side, or a transfer given up because the core
    // went into reset, the request stays low until the acknowledge has been
    // low for eight cycles. An acknowledge still owed to the old request
    // therefore cannot complete a new one.
    //
    // Word and data have no reset and change only with the request's rise,
    // so a fabric reset cannot change them while the core side may still
    // capture them under a request it has already synchronized.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_state     <= LINK_SETTLE;
            settle_count   <= '0;
            bridge_request <= 1'b0;
        end else begin
            case (link_state)
                LINK_IDLE: begin
                    if (transfer_state == TRANSFER_WAIT && core_ready_seen) begin
                        bridge_request    <= 1'b1;
                        bridge_word       <= pending_word;
                        bridge_write      <= pending_write;
                        bridge_write_data <= ahb_hwdata[2:0];
                        link_state        <= LINK_REQUEST;
                    end
                end

                LINK_REQUEST: begin
                    if (acknowledge_seen) begin
                        bridge_request <= 1'b0;
                        link_state     <= LINK_DRAIN;
                    end else if (!core_ready_seen) begin
                        bridge_request <= 1'b0;
                        settle_count   <= '0;
                        link_state     <= LINK_SETTLE;
                    end
                end

                LINK_DRAIN: begin
                    if (!acknowledge_seen) begin
                        link_state <= LINK_IDLE;
                    end
                end

                default: begin
                    if (acknowledge_seen) begin
                        settle_count <= '0;
                    end else if (settle_count == 3'd7) begin
                        link_state <= LINK_IDLE;
                    end else begin
                        settle_count <= settle_count + 1'b1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------

    // ID, CTRL and unmapped words answer with no wait state. Core registers
    // hold hreadyout low until the bridge returns, or complete with 0 while
    // the core is in reset. hreadyout is low during reset, so a transfer
    // presented then waits instead of being lost.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            transfer_state <= TRANSFER_IDLE;
            ahb_hreadyout  <= 1'b0;
            ahb_hresp      <= 1'b0;
            ahb_hrdata     <= '0;
            pending_word   <= '0;
            pending_write  <= 1'b0;
            count_enable   <= CTRL_RESET[0];
        end else begin
            case (transfer_state)
                TRANSFER_IDLE: begin
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp     <= 1'b0;
                    if (sample) begin
                        if (!size_ok) begin
                            ahb_hreadyout  <= 1'b0;
                            ahb_hresp      <= 1'b1;
                            transfer_state <= TRANSFER_ERROR;
                        end else if (crossing) begin
                            ahb_hreadyout  <= 1'b0;
                            pending_word   <= address_word;
                            pending_write  <= ahb_hwrite;
                            transfer_state <= TRANSFER_WAIT;
                        end else if (!ahb_hwrite && address_word == WORD_ID) begin
                            ahb_hrdata <= ID_VALUE;
                        end else if (!ahb_hwrite && address_word == WORD_CTRL) begin
                            ahb_hrdata <= {31'h0000_0000, count_enable};
                        end else begin
                            ahb_hrdata <= '0;
                        end
                    end
                end

                TRANSFER_ERROR: begin
                    ahb_hreadyout  <= 1'b1;
                    transfer_state <= TRANSFER_IDLE;
                end

                // The local copy of COUNT_EN takes a CTRL write when the
                // transfer ends, also when the core side missed it in reset.
                default: begin
                    if (link_done || !core_ready_seen) begin
                        ahb_hreadyout  <= 1'b1;
                        ahb_hrdata     <= (link_done && !pending_write) ? bridge_read_data : 32'h0000_0000;
                        transfer_state <= TRANSFER_IDLE;
                        if (pending_write) begin
                            count_enable <= ahb_hwdata[0];
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    read_data_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (u_acknowledge_sync.stage1 || acknowledge_seen) |-> $stable(bridge_read_data));

endmodule

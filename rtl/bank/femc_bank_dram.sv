// ============================================================================
// femc_bank_dram.sv : DRAM command channels, returns and fill queue
// ============================================================================

module femc_bank_dram
    import femc_bank_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        link_ready,

    input  logic        read_credit,
    input  logic        write_credit,
    output logic        read_available,
    output logic        write_available,
    input  logic        reserve_read,
    input  logic        reserve_write,
    input  logic        write_wanted,
    output logic        sum_credit,

    input  request_t    s4_request,
    input  effect_t     s4_effect,
    input  logic [7:0]  write_check,

    output logic                    read_valid,
    output logic [34:0]             read_address,
    output logic [TRACKER_BITS-1:0] read_id,
    output logic                    read_meta,
    output logic                    write_valid,
    output logic [34:0]             write_address,
    output logic [71:0]             write_data,
    output logic                    write_meta,

    input  logic                    return_valid,
    input  logic [TRACKER_BITS-1:0] return_id,
    input  logic [71:0]             return_data,
    output logic                    return_credit,

    input  logic [1:0]  lookup_kind,
    input  logic [34:0] lookup_key,
    input  logic [15:0] lookup_tag,
    input  logic [1:0]  lookup_port,
    input  logic [3:0]  lookup_opcode,
    output logic        return_free,

    output logic        data_return_valid,
    output response_t   data_return,
    input  logic [4:0]  data_return_count,

    output logic        fill_valid,
    output request_t    fill_request,
    input  logic        fill_take,

    output logic        fetch_add_valid,
    output request_t    fetch_add_request,
    input  logic        fetch_add_take,

    input  logic        sum_write_valid,
    input  logic [34:0] sum_write_address,
    input  logic [71:0] sum_write_data
);

    // ------------------------------------------------------------------------
    // Command credits
    // ------------------------------------------------------------------------

    logic [4:0] read_credits;
    logic [4:0] write_credits;
    logic       read_returned;
    logic       write_returned;

    assign read_returned  = s4_effect.valid && s4_effect.free_read;
    assign write_returned = s4_effect.valid && s4_effect.free_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_credits  <= 5'(LINK_CREDITS);
            write_credits <= 5'(LINK_CREDITS);
        end else begin
            read_credits  <= read_credits + (read_credit ? 5'd1 : 5'd0) + (read_returned ? 5'd1 : 5'd0) -
                             (reserve_read ? 5'd1 : 5'd0);
            write_credits <= write_credits + (write_credit ? 5'd1 : 5'd0) + (write_returned ? 5'd1 : 5'd0) -
                             (reserve_write ? 5'd1 : 5'd0) - (sum_write_valid ? 5'd1 : 5'd0);
        end
    end

    assign read_available  = (read_credits != '0);
    assign write_available = (write_credits != '0);

    // A sum takes its write credit in the cycle of its write. It takes the
    // last one only while no head at the entry mux may reserve a write, so
    // the two never spend the same credit and the sum does not wait for the
    // mux's choice.
    assign sum_credit = (write_credits > (write_wanted ? 5'd1 : 5'd0));

    // ------------------------------------------------------------------------
    // Commands from S4
    // ------------------------------------------------------------------------

    assign read_valid    = s4_effect.valid && s4_effect.read_enable;
    assign read_address  = s4_effect.read_address;
    assign read_id       = s4_request.tracker;
    assign read_meta     = s4_effect.read_meta;

    // The fetch-and-add unit writes a sum only in a cycle without an S4
    // write, with the credit that it takes in that cycle.
    logic s4_write;

    assign s4_write      = s4_effect.valid && s4_effect.write_enable;
    assign write_valid   = s4_write || sum_write_valid;
    assign write_address = sum_write_valid ? sum_write_address : s4_effect.write_address;
    assign write_meta    = !sum_write_valid && s4_effect.write_meta;
    assign write_data    = sum_write_valid ? sum_write_data :
                           (s4_effect.write_encode ? {write_check, s4_effect.write_data[63:0]} :
                                                     s4_effect.write_data);

    // ------------------------------------------------------------------------
    // Returns
    // ------------------------------------------------------------------------

    // Data returns go to the response queue at once, metadata returns wait
    // in the fill queue for the entry mux, and FETCH_ADD returns wait for
    // the fetch-and-add unit.
    logic is_data;
    logic is_meta;

    assign is_data           = (lookup_kind == READ_DATA);
    assign is_meta           = (lookup_kind == READ_META);
    assign return_free       = return_valid && is_data;
    assign data_return_valid = return_valid && is_data;

    always_comb begin
        data_return.data   = return_data;
        data_return.tag    = lookup_tag;
        data_return.port   = lookup_port;
        data_return.opcode = lookup_opcode;
        data_return.status = STATUS_OK;
        data_return.key    = lookup_key;
        data_return.check  = 1'b1;
    end

    localparam int FILL_WIDTH = 1 + 35 + 72 + 16 + 2 + 4 + TRACKER_BITS;

    logic [FILL_WIDTH-1:0] fill_push_data;
    logic [FILL_WIDTH-1:0] fill_head;
    logic [3:0]            fill_count;
    logic                  fill_kind_unused;

    assign fill_push_data = {is_meta, lookup_key, return_data, lookup_tag, lookup_port, lookup_opcode,
                             return_id};

    femc_bank_fifo #(
        .WIDTH (FILL_WIDTH),
        .DEPTH (RETURN_CREDITS)
    ) u_fill_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (return_valid && is_meta),
        .store      (return_valid),
        .push_data  (fill_push_data),
        .pop        (fill_take),
        .head_valid (fill_valid),
        .head_data  (fill_head),
        .count      (fill_count)
    );

    always_comb begin
        fill_request         = '0;
        fill_request.source  = SOURCE_FILL;
        fill_request.key     = fill_head[FILL_WIDTH-2 -: 35];
        fill_request.data    = fill_head[FILL_WIDTH-37 -: 72];
        fill_request.tag     = fill_head[FILL_WIDTH-109 -: 16];
        fill_request.port    = fill_head[FILL_WIDTH-125 -: 2];
        fill_request.opcode  = fill_head[FILL_WIDTH-127 -: 4];
        fill_request.tracker = fill_head[TRACKER_BITS-1:0];
        fill_request.held    = 1'b1;
    end

    assign fill_kind_unused = fill_head[FILL_WIDTH-1];

    logic [FILL_WIDTH-1:0] fetch_add_head;
    logic [4:0]            fetch_add_count;

    femc_bank_fifo #(
        .WIDTH (FILL_WIDTH),
        .DEPTH (RETURN_DEPTH)
    ) u_fetch_add_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (return_valid && !is_data && !is_meta),
        .store      (return_valid),
        .push_data  (fill_push_data),
        .pop        (fetch_add_take),
        .head_valid (fetch_add_valid),
        .head_data  (fetch_add_head),
        .count      (fetch_add_count)
    );

    always_comb begin
        fetch_add_request         = '0;
        fetch_add_request.valid   = fetch_add_valid;
        fetch_add_request.source  = SOURCE_RETURN;
        fetch_add_request.key     = fetch_add_head[FILL_WIDTH-2 -: 35];
        fetch_add_request.data    = fetch_add_head[FILL_WIDTH-37 -: 72];
        fetch_add_request.tag     = fetch_add_head[FILL_WIDTH-109 -: 16];
        fetch_add_request.port    = fetch_add_head[FILL_WIDTH-125 -: 2];
        fetch_add_request.opcode  = fetch_add_head[FILL_WIDTH-127 -: 4];
        fetch_add_request.tracker = fetch_add_head[TRACKER_BITS-1:0];
    end

    // ------------------------------------------------------------------------
    // Return credits
    // ------------------------------------------------------------------------

    // Every credit out may come back as a return of any kind, so each queue
    // keeps room for all of them. The data and FETCH_ADD queues are deeper
    // than the credit count, so a credit goes back as soon as a return takes
    // its slot, and a return that waits for the response output or the
    // fetch-and-add unit does not lengthen the loop.
    logic [3:0] credits_out;
    logic       send_credit;

    assign send_credit = link_ready && (credits_out != 4'(RETURN_CREDITS)) &&
                         (6'(fill_count) + 6'(credits_out) < 6'(RETURN_CREDITS)) &&
                         (6'(fetch_add_count) + 6'(credits_out) < 6'(RETURN_DEPTH)) &&
                         (6'(data_return_count) + 6'(credits_out) < 6'(RETURN_DEPTH));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_out <= 4'(RETURN_CREDITS);
        end else begin
            credits_out <= credits_out + (send_credit ? 4'd1 : 4'd0) - (return_valid ? 4'd1 : 4'd0);
        end
    end

    assign return_credit = send_credit;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Credits held by the DRAM controller, counted from both ends of the
    // link: one pin register stage each way.
    logic [3:0] credits_held;
    logic       credit_in_flight;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_held     <= 4'(RETURN_CREDITS);
            credit_in_flight <= 1'b0;
        end else begin
            credit_in_flight <= send_credit;
            credits_held     <= credits_held + (credit_in_flight ? 4'd1 : 4'd0) - (return_valid ? 4'd1 : 4'd0);
        end
    end

    read_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (read_credits <= 5'(LINK_CREDITS)) && !(reserve_read && !read_available));

    write_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (write_credits <= 5'(LINK_CREDITS)) && !(reserve_write && !write_available) &&
        !(sum_write_valid && (write_credits < (write_wanted ? 5'd2 : 5'd1))));

    // The last credit goes to a return only in a cycle without a reservation.
    write_wanted_covers: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        reserve_write |-> write_wanted);

    write_spend_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (reserve_write ? 5'd1 : 5'd0) + (sum_write_valid ? 5'd1 : 5'd0) <= write_credits);

    return_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (credits_out <= 4'(RETURN_CREDITS)) && (credits_held <= credits_out));

    return_slots: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (6'(fill_count) + 6'(credits_out) <= 6'(RETURN_CREDITS)) &&
        (6'(fetch_add_count) + 6'(credits_out) <= 6'(RETURN_DEPTH)) &&
        (6'(data_return_count) + 6'(credits_out) <= 6'(RETURN_DEPTH)));

    sum_write_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        sum_write_valid |-> !s4_write);

    return_known: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        return_valid |-> (lookup_kind != 2'd3));

endmodule

// ============================================================================
// femc_bank_entry.sv : input buffer, entry mux and resource reservation
// ============================================================================

module femc_bank_entry
    import femc_bank_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [3:0]  in_opcode,
    input  logic [34:0] in_key,
    input  logic [71:0] in_data,
    input  logic [15:0] in_tag,
    input  logic [1:0]  in_port,
    input  logic        in_error,
    output logic        credit_release,

    input  logic        fill_valid,
    input  request_t    fill_request,
    output logic        fill_take,

    input  logic        replay_valid,
    input  request_t    replay_request,
    output logic        replay_take,

    input  logic                    tracker_available,
    input  logic [TRACKER_BITS-1:0] tracker_id,
    input  logic                    read_available,
    input  logic                    write_available,
    input  logic                    response_available,
    input  logic                    write_slot_hold,
    output logic                    write_wanted,
    output logic                    reserve_tracker,
    output logic                    reserve_read,
    output logic                    reserve_write,
    output logic                    reserve_response,

    output logic        link_ready,
    output logic        s1_valid,
    output logic [6:0]  s1_set,
    output request_t    s2_request
);

    // ------------------------------------------------------------------------
    // Link start-up
    // ------------------------------------------------------------------------

    // The entry mux stays closed for the quiet cycles after reset, so the
    // slice sends no response, command or credit before its link partners
    // have left their own reset.
    logic [4:0] quiet_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet_count <= '0;
        end else if (!link_ready) begin
            quiet_count <= quiet_count + 1'b1;
        end
    end

    assign link_ready = (quiet_count == 5'(QUIET_CYCLES));

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------

    localparam int INPUT_WIDTH = 4 + 35 + 72 + 16 + 2 + 1 + 4;

    logic [3:0]             cycle;
    logic [INPUT_WIDTH-1:0] input_push_data;
    logic [INPUT_WIDTH-1:0] input_head_data;
    logic                   input_valid;
    logic [3:0]             input_count_unused;
    logic                   input_take;

    // Cycle count for the latency assertions only
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle <= '0;
        end else begin
            cycle <= cycle + 1'b1;
        end
    end

    assign input_push_data = {in_opcode, in_key, in_data, in_tag, in_port, in_error, cycle};

    femc_bank_fifo #(
        .WIDTH (INPUT_WIDTH),
        .DEPTH (INPUT_DEPTH)
    ) u_input_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (in_valid),
        .store      (in_valid),
        .push_data  (input_push_data),
        .pop        (input_take),
        .head_valid (input_valid),
        .head_data  (input_head_data),
        .count      (input_count_unused)
    );

    request_t input_request;

    always_comb begin
        input_request            = '0;
        input_request.source     = SOURCE_NEW;
        input_request.opcode     = input_head_data[INPUT_WIDTH-1 -: 4];
        input_request.key        = input_head_data[INPUT_WIDTH-5 -: 35];
        input_request.data       = input_head_data[INPUT_WIDTH-40 -: 72];
        input_request.tag        = input_head_data[INPUT_WIDTH-112 -: 16];
        input_request.port       = input_head_data[INPUT_WIDTH-128 -: 2];
        input_request.error      = input_head_data[4] || (input_request.opcode > OP_STORE_EMPTY);
        input_request.stamp      = input_head_data[3:0];
        input_request.held       = ((cycle - input_head_data[3:0]) != 4'd1);
    end

    // ------------------------------------------------------------------------
    // Resource needs
    // ------------------------------------------------------------------------

    logic input_needs_read;
    logic input_needs_write;
    logic input_resources_ok;
    logic fill_resources_ok;
    logic replay_resources_ok;

    always_comb begin
        input_needs_read  = !input_request.error && (input_request.opcode != OP_STORE);
        input_needs_write = !input_request.error &&
                            ((input_request.opcode == OP_STORE) ||
                             (input_request.opcode == OP_STORE_EF) ||
                             (input_request.opcode == OP_STORE_FULL) ||
                             (input_request.opcode == OP_STORE_EMPTY));
    end

    // While the fetch-and-add unit holds the write slot, no source that may
    // write in S4 is taken, so its sum finds S4 free of writes three cycles
    // later.
    assign input_resources_ok  = response_available &&
                                 (!input_needs_read || (read_available && tracker_available)) &&
                                 (!input_needs_write || (write_available && !write_slot_hold));
    assign fill_resources_ok   = write_available && !write_slot_hold;
    assign replay_resources_ok = response_available && read_available && tracker_available && write_available &&
                                 !write_slot_hold;

    // ------------------------------------------------------------------------
    // Entry mux
    // ------------------------------------------------------------------------

    // Fill return first, then new input, then a replay.
    logic input_ready;
    logic replay_ready;

    assign fill_take    = link_ready && fill_valid && fill_resources_ok;

    assign input_ready  = link_ready && !fill_take && input_resources_ok;
    assign input_take   = input_valid && input_ready;

    assign replay_ready = link_ready && !fill_take && !input_take && replay_resources_ok;
    assign replay_take  = replay_valid && replay_ready;

    assign credit_release = input_take;
    assign s1_valid       = fill_take || input_take || replay_take;

    // ------------------------------------------------------------------------
    // Reservation
    // ------------------------------------------------------------------------

    assign reserve_read     = (input_take && input_needs_read) || replay_take;
    assign reserve_tracker  = reserve_read;
    assign reserve_write    = (input_take && input_needs_write) || replay_take || fill_take;
    assign reserve_response = input_take || replay_take;

    // Heads that may reserve a write, from registers only. The fetch-and-add
    // unit leaves the last write credit to them.
    assign write_wanted = fill_valid || replay_valid || (input_valid && input_needs_write);

    // ------------------------------------------------------------------------
    // S1 to S2
    // ------------------------------------------------------------------------

    request_t chosen;

    always_comb begin
        if (fill_take) begin
            chosen = fill_request;
        end else if (input_take) begin
            chosen = input_request;
            chosen.tracker = tracker_id;
        end else begin
            chosen = replay_request;
            chosen.tracker = tracker_id;
            chosen.held = 1'b1;
        end
        chosen.valid         = s1_valid;
        chosen.hold_read     = reserve_read;
        chosen.hold_tracker  = reserve_tracker;
        chosen.hold_write    = reserve_write;
        chosen.hold_response = reserve_response;
    end

    assign s1_set = chosen.key[9:3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_request.valid <= 1'b0;
        end else begin
            s2_request.valid <= chosen.valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s2_request.source        <= chosen.source;
            s2_request.opcode        <= chosen.opcode;
            s2_request.key           <= chosen.key;
            s2_request.data          <= chosen.data;
            s2_request.tag           <= chosen.tag;
            s2_request.port          <= chosen.port;
            s2_request.error         <= chosen.error;
            s2_request.tracker       <= chosen.tracker;
            s2_request.hold_read     <= chosen.hold_read;
            s2_request.hold_write    <= chosen.hold_write;
            s2_request.hold_response <= chosen.hold_response;
            s2_request.hold_tracker  <= chosen.hold_tracker;
            s2_request.entry         <= chosen.entry;
            s2_request.entry_kind    <= chosen.entry_kind;
            s2_request.slot          <= chosen.slot;
            s2_request.stamp         <= chosen.stamp;
            s2_request.held          <= chosen.held;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $onehot0({fill_take, input_take, replay_take}));

    quiet_after_reset: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !link_ready |-> !s1_valid && !credit_release);

endmodule

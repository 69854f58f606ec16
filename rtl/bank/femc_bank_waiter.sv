// ============================================================================
// femc_bank_waiter.sv : waiter lists, read path and replay queue
// ============================================================================

module femc_bank_waiter
    import femc_bank_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  request_t              s3_request,
    input  request_t              s4_request,
    input  effect_t               s4_effect,

    output logic [6:0]            next_slot,
    output logic [6:0]            free_slot,
    output logic                  slot_one,
    output logic                  slot_two,

    input  logic                  spec_read,
    input  logic [6:0]            spec_slot,
    input  logic [ENTRY_BITS-1:0] spec_entry,
    input  logic [1:0]            spec_kind,
    input  logic                  pick_valid,
    input  logic [ENTRY_BITS-1:0] pick_entry,
    input  logic [1:0]            pick_kind,
    input  logic [6:0]            pick_head,
    output logic                  pick_grant,
    output logic                  confirm,

    output logic                  replay_valid,
    output request_t              replay_request,
    input  logic                  replay_take,
    input  logic                  table_empty,

    input  logic                  walk_read,
    input  logic [6:0]            walk_slot,
    output logic                  walk_grant,
    output logic [63:0]           walk_data,
    output logic [63:0]           walk_meta,
    input  logic                  walk_free,
    input  logic [6:0]            walk_free_slot,
    input  logic [6:0]            walk_link_slot,
    output logic [6:0]            walk_link,
    input  logic [6:0]            walk_cursor,
    output logic [6:0]            walk_cursor_link
);

    // ------------------------------------------------------------------------
    // Free slots
    // ------------------------------------------------------------------------

    logic [SLOTS-1:0] slot_free;
    logic [7:0]       slot_count;
    logic             p_allocate;
    logic             p_free;

    assign p_allocate = s4_effect.valid && s4_effect.slot_allocate;
    assign p_free     = s4_effect.valid && s4_effect.slot_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_free  <= '1;
            slot_count <= 8'(SLOTS);
        end else begin
            if (p_allocate) begin
                slot_free[s4_effect.own_slot] <= 1'b0;
            end
            if (p_free) begin
                slot_free[s4_effect.slot_free_id] <= 1'b1;
            end
            if (walk_free) begin
                slot_free[walk_free_slot] <= 1'b1;
            end
            slot_count <= slot_count + (p_free ? 8'd1 : 8'd0) + (walk_free ? 8'd1 : 8'd0) -
                          (p_allocate ? 8'd1 : 8'd0);
        end
    end

    // The lowest and highest free slots are found in S2 from the state after
    // the request in S4, then picked in S3 around the request one ahead.
    logic [SLOTS-1:0] s2_free;
    logic [SLOTS-1:0] s2_free_reversed;
    logic [6:0]       low_id;
    logic [6:0]       high_reversed_id;
    logic             low_found;
    logic             high_found_unused;

    always_comb begin
        s2_free = slot_free;
        if (p_allocate) begin
            s2_free[s4_effect.own_slot] = 1'b0;
        end
        if (p_free) begin
            s2_free[s4_effect.slot_free_id] = 1'b1;
        end
        if (walk_free) begin
            s2_free[walk_free_slot] = 1'b1;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            s2_free_reversed[slot] = s2_free[SLOTS - 1 - slot];
        end
    end

    femc_bank_find_first #(
        .WIDTH      (SLOTS),
        .INDEX_BITS (7)
    ) u_low (
        .vector (s2_free),
        .index  (low_id),
        .found  (low_found)
    );

    femc_bank_find_first #(
        .WIDTH      (SLOTS),
        .INDEX_BITS (7)
    ) u_high (
        .vector (s2_free_reversed),
        .index  (high_reversed_id),
        .found  (high_found_unused)
    );

    logic [6:0] s3_low_id;
    logic [6:0] s3_high_id;
    logic       s3_low_found;
    logic [7:0] slot_view;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_low_found <= 1'b0;
        end else begin
            s3_low_found <= low_found;
        end
    end

    always_ff @(posedge clk) begin
        s3_low_id  <= low_id;
        s3_high_id <= 7'(SLOTS - 1) - high_reversed_id;
    end

    always_comb begin
        if (s3_low_found && !(p_allocate && (s4_effect.own_slot == s3_low_id))) begin
            free_slot = s3_low_id;
        end else if (s3_low_found && (s3_high_id != s3_low_id)) begin
            free_slot = s3_high_id;
        end else begin
            free_slot = s4_effect.slot_free_id;
        end
    end

    assign slot_view = slot_count + (p_free ? 8'd1 : 8'd0) - (p_allocate ? 8'd1 : 8'd0);
    assign slot_one  = (slot_view >= 8'd1);
    assign slot_two  = (slot_view >= 8'd2);

    // ------------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------------

    logic [6:0] link [SLOTS];
    logic       link_write;

    assign link_write = s4_effect.valid && s4_effect.own_enable && !s4_effect.own_allocate &&
                        !s4_effect.own_was_empty;

    always_ff @(posedge clk) begin
        if (link_write) begin
            link[s4_effect.own_old_tail] <= s4_effect.own_slot;
        end
    end

    always_comb begin
        next_slot = link[s3_request.slot];
        if (link_write && (s4_effect.own_old_tail == s3_request.slot)) begin
            next_slot = s4_effect.own_slot;
        end
        walk_link = link[walk_link_slot];
        if (link_write && (s4_effect.own_old_tail == walk_link_slot)) begin
            walk_link = s4_effect.own_slot;
        end
        walk_cursor_link = link[walk_cursor];
        if (link_write && (s4_effect.own_old_tail == walk_cursor)) begin
            walk_cursor_link = s4_effect.own_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Waiter data and metadata files
    // ------------------------------------------------------------------------

    logic [63:0] write_data;
    logic [63:0] write_meta;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic [63:0] read_meta;

    assign write_data = s4_request.data[63:0];
    assign write_meta = {s4_request.key, s4_request.data[71:64], s4_request.opcode[2:0],
                         s4_request.port, s4_request.tag};

    femc_ram_128x64 u_data (
        .clk           (clk),
        .write_enable  (p_allocate),
        .write_address (s4_effect.own_slot),
        .write_data    (write_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    femc_ram_128x64 u_meta (
        .clk           (clk),
        .write_enable  (p_allocate),
        .write_address (s4_effect.own_slot),
        .write_data    (write_meta),
        .write_mask    ({64{1'b1}}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_meta)
    );

    // ------------------------------------------------------------------------
    // Read port: speculative head read from S3, then the fetch-and-add
    // walk, then the picker
    // ------------------------------------------------------------------------

    logic [2:0]            queue_count;
    logic                  queue_valid;
    logic                  r1_pick;
    logic                  r1_spec;
    logic [ENTRY_BITS-1:0] r1_entry;
    logic [1:0]            r1_kind;
    logic [6:0]            r1_slot;
    logic                  r1_bypass;
    logic [63:0]           r1_bypass_data;
    logic [63:0]           r1_bypass_meta;
    logic                  r1_live;
    logic                  r2_valid;
    logic [3:0]            in_flight;

    assign in_flight = 4'(queue_count) + (r2_valid ? 4'd1 : 4'd0);
    assign confirm   = s4_effect.valid && s4_effect.spec_wake && r1_spec && (in_flight < 4'(REPLAY_DEPTH));
    assign r1_live   = r1_pick || confirm;

    assign walk_grant   = walk_read && !spec_read;
    assign pick_grant   = pick_valid && !spec_read && !walk_read &&
                          ((in_flight + (r1_live ? 4'd1 : 4'd0)) < 4'(REPLAY_DEPTH));
    assign read_enable  = spec_read || walk_grant || pick_grant;
    assign read_address = spec_read ? spec_slot : (walk_read ? walk_slot : pick_head);
    assign walk_data    = read_data;
    assign walk_meta    = read_meta;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r1_pick <= 1'b0;
            r1_spec <= 1'b0;
        end else begin
            r1_pick <= pick_grant;
            r1_spec <= spec_read;
        end
    end

    // A row written at the edge that also takes its read address returns
    // the old contents, so the written values are kept for R2.
    always_ff @(posedge clk) begin
        if (read_enable) begin
            r1_entry       <= spec_read ? spec_entry : pick_entry;
            r1_kind        <= spec_read ? spec_kind : pick_kind;
            r1_slot        <= read_address;
            r1_bypass      <= p_allocate && (s4_effect.own_slot == read_address);
            r1_bypass_data <= write_data;
            r1_bypass_meta <= write_meta;
        end
    end

    // ------------------------------------------------------------------------
    // R2 and the replay queue
    // ------------------------------------------------------------------------

    localparam int REPLAY_WIDTH = 64 + 64 + ENTRY_BITS + 2 + 7;

    logic [REPLAY_WIDTH-1:0] r2_pack;
    logic [REPLAY_WIDTH-1:0] queue_head;
    logic [REPLAY_WIDTH-1:0] replay_pack;
    logic                    queue_push;
    logic                    queue_pop;
    logic [2:0]              queue_count_raw;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r2_valid <= 1'b0;
        end else begin
            r2_valid <= r1_live;
        end
    end

    always_ff @(posedge clk) begin
        if (r1_live) begin
            r2_pack <= {r1_bypass ? r1_bypass_meta : read_meta,
                        r1_bypass ? r1_bypass_data : read_data,
                        r1_entry, r1_kind, r1_slot};
        end
    end

    // R2 feeds the entry mux directly while the queue is empty.
    assign queue_pop  = replay_take && queue_valid;
    assign queue_push = r2_valid && !(replay_take && !queue_valid);

    femc_bank_fifo #(
        .WIDTH (REPLAY_WIDTH),
        .DEPTH (REPLAY_DEPTH)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (queue_push),
        .store      (queue_push),
        .push_data  (r2_pack),
        .pop        (queue_pop),
        .head_valid (queue_valid),
        .head_data  (queue_head),
        .count      (queue_count_raw)
    );

    assign queue_count  = queue_count_raw;
    assign replay_valid = queue_valid || r2_valid;
    assign replay_pack  = queue_valid ? queue_head : r2_pack;

    always_comb begin
        logic [63:0] meta;
        meta = replay_pack[REPLAY_WIDTH-1 -: 64];

        replay_request            = '0;
        replay_request.source     = SOURCE_REPLAY;
        replay_request.opcode     = {1'b0, meta[20:18]};
        replay_request.key        = meta[63:29];
        replay_request.data       = {meta[28:21], replay_pack[REPLAY_WIDTH-65 -: 64]};
        replay_request.tag        = meta[15:0];
        replay_request.port       = meta[17:16];
        replay_request.entry      = replay_pack[ENTRY_BITS+8 : 9];
        replay_request.entry_kind = replay_pack[8:7];
        replay_request.slot       = replay_pack[6:0];
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Wake-to-replay latency of one flip at a time whose wake finds the
    // replay queue empty. Cycle 0 is the flip in S3, cycle 1 its S4. The
    // waiter reaches the entry mux in cycle 2, and every cycle in which it
    // waits there (for new input, a fill return or a credit) adds one.
    logic                  watch_active;
    logic [ENTRY_BITS-1:0] watch_entry;
    logic [5:0]            watch_elapsed;
    logic [5:0]            watch_waited;
    logic                  watch_head;

    assign watch_head = replay_valid && (replay_request.entry == watch_entry);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            watch_active <= 1'b0;
        end else if (watch_active) begin
            if (replay_take && watch_head) begin
                watch_active <= 1'b0;
            end
        end else if (confirm && (in_flight == 4'd0)) begin
            watch_active <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!watch_active) begin
            watch_entry    <= s4_effect.spec_entry;
            watch_elapsed  <= 6'd2;
            watch_waited   <= '0;
        end else begin
            watch_elapsed <= watch_elapsed + 1'b1;
            if (watch_head && !replay_take) begin
                watch_waited <= watch_waited + 1'b1;
            end
        end
    end

    wake_to_replay: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        watch_active && replay_take && watch_head |-> watch_elapsed == 6'd2 + watch_waited);

    wake_within_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        watch_active && replay_take && watch_head && (watch_waited == '0) |-> watch_elapsed <= 6'd7);

    // Only the cycles in which the waiter is not held at the entry mux are
    // bounded, since new input may hold it there for as long as it comes.
    watch_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        watch_active |-> 6'(watch_elapsed - watch_waited) <= 6'd7);

    spec_issued: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        s4_effect.valid && s4_effect.spec_wake |-> r1_spec);

    replay_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (in_flight + (r1_live ? 4'd1 : 4'd0)) <= 4'(REPLAY_DEPTH));

    slot_allocate_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        p_allocate |-> slot_free[s4_effect.own_slot]);

    slot_free_used: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        p_free |-> !slot_free[s4_effect.slot_free_id]);

    walk_free_used: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        walk_free |-> !slot_free[walk_free_slot] && !(p_free && (s4_effect.slot_free_id == walk_free_slot)) &&
                      !(p_allocate && (s4_effect.own_slot == walk_free_slot)));

    // Every slot in use holds a waiter of some list, so an empty wait table
    // holds no slot.
    no_slot_leak: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        table_empty |-> (slot_count == 8'(SLOTS)));

    slot_count_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        slot_count == 8'($countones(slot_free)));

endmodule

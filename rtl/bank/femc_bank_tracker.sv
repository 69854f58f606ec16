// ============================================================================
// femc_bank_tracker.sv : DRAM read tracker and fetch-and-add locks
// ============================================================================

module femc_bank_tracker
    import femc_bank_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic                    tracker_available,
    output logic [TRACKER_BITS-1:0] tracker_id,
    input  logic                    reserve,

    input  request_t    s2_request,
    input  request_t    s4_request,
    input  effect_t     s4_effect,
    input  match_t      match_s4,
    input  match_t      match_s3,
    output lock_view_t  lock_view,

    input  logic [TRACKER_BITS-1:0] return_id,
    input  logic                    return_free,
    output logic [1:0]              return_kind,
    output logic [34:0]             return_key,
    output logic [15:0]             return_tag,
    output logic [1:0]              return_port,
    output logic [3:0]              return_opcode,

    input  logic [TRACKER_BITS-1:0] walk_id,
    input  logic [TRACKER_BITS-1:0] walk_next_id,
    input  logic                    walk_advance,
    output logic                    walk_list_valid,
    output logic [ENTRY_BITS-1:0]   walk_list_entry,
    output logic                    walk_locked,
    input  logic                    release_valid,
    input  logic [TRACKER_BITS-1:0] release_id
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [TRACKERS-1:0] busy;
    logic [TRACKERS-1:0] lock;
    logic [TRACKERS-1:0] list_valid;
    logic [TRACKERS-1:0] written;
    logic [ENTRY_BITS-1:0] list_entry [TRACKERS];
    logic [1:0]          kind [TRACKERS];
    logic [34:0]         key [TRACKERS];
    logic [15:0]         tag [TRACKERS];
    logic [1:0]          port [TRACKERS];
    logic [3:0]          opcode [TRACKERS];

    logic [TRACKER_BITS-1:0] write_id;
    logic                    write_entry;
    logic                    list_write;

    assign write_id    = s4_request.tracker;
    assign write_entry = s4_effect.valid && s4_effect.tracker_write;
    assign list_write  = s4_effect.valid && s4_effect.lock_list_set;

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    femc_bank_find_first #(
        .WIDTH      (TRACKERS),
        .INDEX_BITS (TRACKER_BITS)
    ) u_free (
        .vector (~busy),
        .index  (tracker_id),
        .found  (tracker_available)
    );

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy     <= '0;
            lock       <= '0;
            list_valid <= '0;
            written    <= '0;
            for (int entry = 0; entry < TRACKERS; entry++) begin
                kind[entry] <= READ_DATA;
            end
        end else begin
            if (reserve) begin
                busy[tracker_id] <= 1'b1;
            end
            if (return_free) begin
                busy[return_id] <= 1'b0;
            end
            if (write_entry) begin
                kind[write_id]    <= s4_effect.tracker_kind;
                lock[write_id]    <= s4_effect.lock_take;
                written[write_id] <= 1'b0;
            end
            if (list_write) begin
                list_valid[s4_effect.lock_list_id] <= s4_effect.lock_list_valid;
            end
            if (s4_effect.valid && s4_effect.tracker_unused) begin
                busy[write_id] <= 1'b0;
            end
            if (s4_effect.valid && s4_effect.tracker_free) begin
                busy[s4_effect.tracker_free_id] <= 1'b0;
                lock[s4_effect.tracker_free_id] <= 1'b0;
            end
            if (release_valid) begin
                busy[release_id]       <= 1'b0;
                lock[release_id]       <= 1'b0;
                list_valid[release_id] <= 1'b0;
                written[release_id]    <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (list_write) begin
            list_entry[s4_effect.lock_list_id] <= s4_effect.lock_list_entry;
        end
    end

    // Payload, written when a read is issued
    logic payload_clk;

    femc_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (write_entry),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        if (write_entry) begin
            key[write_id]    <= s4_effect.read_address;
            tag[write_id]    <= s4_request.tag;
            port[write_id]   <= s4_request.port;
            opcode[write_id] <= s4_request.opcode;
        end
    end

    // ------------------------------------------------------------------------
    // Return lookup
    // ------------------------------------------------------------------------

    assign return_kind   = kind[return_id];
    assign return_key    = key[return_id];
    assign return_tag    = tag[return_id];
    assign return_port   = port[return_id];
    assign return_opcode = opcode[return_id];

    assign walk_locked = busy[walk_id] && lock[walk_id];

    // ------------------------------------------------------------------------
    // LOCK list of the return in F3
    // ------------------------------------------------------------------------

    // The list of the lock in F3 is registered, so the claim and the walk
    // start from flops. Each cycle takes the next state of the entry that F3
    // holds after the edge (F2's when the unit advances), with this cycle's
    // list write and release merged.
    logic [TRACKER_BITS-1:0] list_ids [2];
    logic [1:0]              list_valid_next;
    logic [ENTRY_BITS-1:0]   list_entry_next [2];

    assign list_ids[0] = walk_id;
    assign list_ids[1] = walk_next_id;

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            list_valid_next[side] = list_valid[list_ids[side]];
            list_entry_next[side] = list_entry[list_ids[side]];
            if (list_write && (s4_effect.lock_list_id == list_ids[side])) begin
                list_valid_next[side] = s4_effect.lock_list_valid;
                list_entry_next[side] = s4_effect.lock_list_entry;
            end
            if (release_valid && (release_id == list_ids[side])) begin
                list_valid_next[side] = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_list_valid <= 1'b0;
        end else begin
            walk_list_valid <= list_valid_next[walk_advance];
        end
    end

    always_ff @(posedge clk) begin
        walk_list_entry <= list_entry_next[walk_advance];
    end

    // ------------------------------------------------------------------------
    // S2: lock compare
    // ------------------------------------------------------------------------

    // The lock taken by the request now in S4 and the lock released by the
    // fetch-and-add unit are written at the end of this cycle, so both are
    // merged into the compare here.
    logic [TRACKERS-1:0]     s2_hit;
    logic [TRACKER_BITS-1:0] lock_id_s2;

    always_comb begin
        for (int entry = 0; entry < TRACKERS; entry++) begin
            s2_hit[entry] = busy[entry] && lock[entry] && (key[entry] == s2_request.key);
        end
        if (write_entry && s4_effect.lock_take && match_s4.word) begin
            s2_hit[write_id] = 1'b1;
        end
        if (release_valid) begin
            s2_hit[release_id] = 1'b0;
        end
    end

    // The locked bit is the same OR as over s2_hit, with the S4 lock taken
    // out of the entry vector and added after the tree. That keeps the key
    // compare, which comes late from the widely spread S2 key, on the
    // shortest path to the flop.
    logic [TRACKERS-1:0] s2_live;
    logic                s2_write_hit;
    logic                s2_compare_hit;

    logic [TRACKERS-1:0] s2_compare;

    always_comb begin
        s2_live = busy & lock;
        if (release_valid) begin
            s2_live[release_id] = 1'b0;
        end
        for (int entry = 0; entry < TRACKERS; entry++) begin
            s2_compare[entry] = s2_live[entry] && (key[entry] == s2_request.key);
        end
        s2_compare_hit = |s2_compare;
    end

    assign s2_write_hit = write_entry && s4_effect.lock_take && match_s4.word &&
                          !(release_valid && (release_id == write_id));

    // The id is encoded the same way, and the S4 lock replaces it after the
    // encoder. At most one lock holds a word, so the two never meet.
    always_comb begin
        lock_id_s2 = '0;
        for (int entry = 0; entry < TRACKERS; entry++) begin
            if (s2_compare[entry]) begin
                lock_id_s2 = lock_id_s2 | TRACKER_BITS'(entry);
            end
        end
        if (s2_write_hit) begin
            lock_id_s2 = write_id;
        end
    end

    lock_id_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        s2_request.valid && (|s2_hit) |-> s2_hit[lock_id_s2]);

    logic                    s3_locked;
    logic [TRACKER_BITS-1:0] s3_lock_id;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_locked <= 1'b0;
        end else begin
            s3_locked <= s2_compare_hit || s2_write_hit;
        end
    end

    always_ff @(posedge clk) begin
        s3_lock_id <= lock_id_s2;
    end

    // ------------------------------------------------------------------------
    // S3: correction by the request one ahead
    // ------------------------------------------------------------------------

    always_comb begin
        lock_view.locked = s3_locked;
        lock_view.id     = s3_lock_id;
        if (write_entry && s4_effect.lock_take && match_s3.word) begin
            lock_view.locked = 1'b1;
            lock_view.id     = write_id;
        end
        if (release_valid && (lock_view.id == release_id)) begin
            lock_view.locked = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    locked_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        s2_request.valid |-> (s2_compare_hit || s2_write_hit) == (|s2_hit));

    one_lock: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        s2_request.valid |-> $onehot0(s2_hit));

    reserve_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        reserve |-> tracker_available);

    return_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        return_free |-> busy[return_id]);

    write_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        write_entry |-> busy[write_id] && s4_request.hold_tracker);

    // The sum of every lock is written exactly once, at its release.
    release_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        release_valid |-> busy[release_id] && lock[release_id] && !written[release_id]);

    // F3's identifier has no reset, and before the first return it may hold
    // a value past the last entry, where the table reads nothing.
    walk_list_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        walk_locked && (walk_id < TRACKER_BITS'(TRACKERS)) |-> (walk_list_valid == list_valid[walk_id]) &&
                        (!walk_list_valid || (walk_list_entry == list_entry[walk_id])));

    release_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        release_valid && s4_effect.valid && s4_effect.tracker_free |-> s4_effect.tracker_free_id != release_id);

    free_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        s4_effect.valid && s4_effect.tracker_free |-> busy[s4_effect.tracker_free_id]);

endmodule

// ============================================================================
// femc_bank_fetch_add.sv : fetch-and-add returns, combining and lock release
// ============================================================================

module femc_bank_fetch_add
    import femc_bank_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  return_valid,
    input  request_t              return_request,
    output logic                  return_take,
    input  logic                  sum_credit,
    output logic                  write_slot_hold,

    output logic                    store_read_enable,
    output logic [TRACKER_BITS-1:0] store_read_address,
    input  logic [63:0]             store_read_data,

    output logic [TRACKER_BITS-1:0] lock_id,
    output logic [TRACKER_BITS-1:0] lock_next_id,
    output logic                    lock_advance,
    input  logic                    lock_held,
    input  logic                    list_valid,
    input  logic [ENTRY_BITS-1:0]   list_entry,

    output logic                  claim_valid,
    output logic                  claim_request,
    output logic [ENTRY_BITS-1:0] claim_entry,
    input  logic                  claim_ok,
    input  logic [6:0]            claim_head,
    input  logic [6:0]            claim_tail,
    input  logic                  claim_append,
    output logic                  walk_head_write,
    output logic [6:0]            walk_head_next,
    output logic                  walk_empty,

    output logic                  walk_read,
    output logic [6:0]            walk_slot,
    input  logic                  walk_grant,
    input  logic [63:0]           walk_data,
    input  logic [63:0]           walk_meta,
    output logic                  walk_free,
    output logic [6:0]            walk_free_slot,
    output logic [6:0]            walk_link_slot,
    input  logic [6:0]            walk_link,
    output logic [6:0]            walk_cursor,
    input  logic [6:0]            walk_cursor_link,

    output logic                  answer_push,
    output response_t             answer,
    input  logic [2:0]            answer_count,

    input  logic                    s4_write,
    output logic                    sum_write_valid,
    output logic [34:0]             sum_write_address,
    output logic [71:0]             sum_write_data,
    output logic                    release_valid,
    output logic [TRACKER_BITS-1:0] release_id
);

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    // F1 holds the return while the operand is read, F2 the corrected word
    // and the operand, F3 the sum until its write. The stages move together,
    // except that F3 empties in the cycle of its write even when F2 cannot
    // answer its owner, so the write and the release are issued once.
    logic        advance;
    logic        f3_done;

    logic                    f1_valid;
    logic [34:0]             f1_key;
    logic [71:0]             f1_data;
    logic [15:0]             f1_tag;
    logic [1:0]              f1_port;
    logic [3:0]              f1_opcode;
    logic [TRACKER_BITS-1:0] f1_id;

    logic                    f2_valid;
    logic [34:0]             f2_key;
    logic [71:0]             f2_raw;
    logic [63:0]             f2_old;
    logic [63:0]             f2_operand;
    logic                    f2_corrected;
    logic                    f2_uncorrectable;
    logic [15:0]             f2_tag;
    logic [1:0]              f2_port;
    logic [3:0]              f2_opcode;
    logic [TRACKER_BITS-1:0] f2_id;

    logic                    f3_valid;
    logic [34:0]             f3_key;
    logic [63:0]             f3_sum;
    logic [7:0]              f3_check;
    logic                    f3_poisoned;
    logic [2:0]              f3_status;
    logic [TRACKER_BITS-1:0] f3_id;

    assign return_take        = return_valid && advance;
    assign store_read_enable  = return_take;
    assign store_read_address = return_request.tracker;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            f1_valid <= 1'b0;
            f2_valid <= 1'b0;
            f3_valid <= 1'b0;
        end else if (advance) begin
            f1_valid <= return_take;
            f2_valid <= f1_valid;
            f3_valid <= f2_valid;
        end else if (f3_done) begin
            f3_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // F1: correct the returned word, take the operand
    // ------------------------------------------------------------------------

    logic [63:0] f1_old;
    logic        f1_corrected;
    logic        f1_uncorrectable;

    femc_secded_decode u_decode (
        .word          (f1_data),
        .data          (f1_old),
        .corrected     (f1_corrected),
        .uncorrectable (f1_uncorrectable)
    );

    always_ff @(posedge clk) begin
        if (advance) begin
            f1_key    <= return_request.key;
            f1_data   <= return_request.data;
            f1_tag    <= return_request.tag;
            f1_port   <= return_request.port;
            f1_opcode <= return_request.opcode;
            f1_id     <= return_request.tracker;

            f2_key           <= f1_key;
            f2_raw           <= f1_data;
            f2_old           <= f1_old;
            f2_operand       <= store_read_data;
            f2_corrected     <= f1_corrected;
            f2_uncorrectable <= f1_uncorrectable;
            f2_tag           <= f1_tag;
            f2_port          <= f1_port;
            f2_opcode        <= f1_opcode;
            f2_id            <= f1_id;
        end
    end

    // ------------------------------------------------------------------------
    // F2: answer the owner, add its operand
    // ------------------------------------------------------------------------

    // An uncorrectable word is kept as returned (the running value holds
    // its 64 data bits and the check byte is kept apart) and written back
    // unchanged.
    logic [7:0] f2_check;
    logic [2:0] f2_status;
    logic       owner_push;

    femc_secded_encode u_owner_encode (
        .data  (f2_old),
        .check (f2_check)
    );

    assign f2_status  = f2_uncorrectable ? STATUS_UNCORRECTABLE :
                        (f2_corrected ? STATUS_CORRECTED : STATUS_OK);
    assign owner_push = advance && f2_valid;

    always_ff @(posedge clk) begin
        if (advance) begin
            f3_key      <= f2_key;
            f3_check    <= f2_raw[71:64];
            f3_poisoned <= f2_uncorrectable;
            f3_status   <= f2_status;
            f3_id       <= f2_id;
        end
    end

    // ------------------------------------------------------------------------
    // F3: claim the LOCK list
    // ------------------------------------------------------------------------

    logic                  claimed;
    logic [ENTRY_BITS-1:0] claimed_entry;
    logic                  walking;
    logic                  walk_done;
    logic                  claim_now;

    // The tracker registers the list of the lock in F3, and the wait table
    // the tail of the claimed list, so no lookup lies ahead of the read port.
    assign lock_id       = f3_id;
    assign lock_next_id  = f2_id;
    assign lock_advance  = advance;
    assign claim_valid   = claimed;
    assign claim_entry   = claimed ? claimed_entry : list_entry;
    assign claim_request = f3_valid && !claimed && list_valid;
    assign claim_now     = claim_request && claim_ok;

    // ------------------------------------------------------------------------
    // F3: walk the FETCH_ADDs at the head of the list
    // ------------------------------------------------------------------------

    // The walk reads one waiter a cycle ahead of knowing whether the one
    // before it is a FETCH_ADD. W1 is the cycle of the file read, W2 holds
    // its registered data. A waiter is combined in W2: answered with the
    // running value, removed from the head of the list, and added in.
    logic        cursor_valid;
    logic [6:0]  cursor;
    logic        w1_valid;
    logic [6:0]  w1_slot;
    logic        w2_valid;
    logic [6:0]  w2_slot;
    logic [63:0] w2_data;
    logic [63:0] w2_meta;
    logic        w2_fetch_add;
    logic        w2_last;
    logic        combine;
    logic        walk_end;
    logic        walk_room;
    logic [7:0]  walk_check;

    assign w2_fetch_add = (w2_meta[20:18] == OP_FETCH_ADD[2:0]);
    assign w2_last      = (w2_slot == claim_tail) && !claim_append;
    assign combine      = walking && w2_valid && w2_fetch_add;
    assign walk_end     = walking && w2_valid && (!w2_fetch_add || w2_last);
    assign walk_room    = (4'(answer_count) + (w1_valid ? 4'd1 : 4'd0) + (w2_valid ? 4'd1 : 4'd0)) <
                          4'(WALK_DEPTH);

    assign walk_read       = walking && !walk_end && cursor_valid && walk_room;
    assign walk_slot       = cursor;
    assign walk_cursor     = cursor;
    assign walk_link_slot  = w2_slot;
    assign walk_free       = combine;
    assign walk_free_slot  = w2_slot;
    assign walk_head_write = combine && !w2_last;
    assign walk_head_next  = walk_link;
    assign walk_empty      = combine && w2_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            claimed      <= 1'b0;
            walking      <= 1'b0;
            walk_done    <= 1'b0;
            cursor_valid <= 1'b0;
            w1_valid     <= 1'b0;
            w2_valid     <= 1'b0;
        end else begin
            if (claim_now) begin
                claimed      <= 1'b1;
                walking      <= 1'b1;
                cursor_valid <= 1'b1;
            end
            w1_valid <= walk_grant;
            w2_valid <= w1_valid && !walk_end;
            if (walk_grant) begin
                cursor_valid <= !((cursor == claim_tail) && !claim_append);
            end
            // A walk that caught up with the tail resumes when a waiter is
            // appended behind it.
            if (combine && !w2_last && !w1_valid && !cursor_valid) begin
                cursor_valid <= 1'b1;
            end
            if (walk_end) begin
                walking      <= 1'b0;
                walk_done    <= 1'b1;
                cursor_valid <= 1'b0;
                w1_valid     <= 1'b0;
            end
            if (f3_done) begin
                claimed   <= 1'b0;
                walk_done <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (claim_now) begin
            claimed_entry <= list_entry;
            cursor        <= claim_head;
        end
        if (walk_grant) begin
            cursor  <= walk_cursor_link;
            w1_slot <= cursor;
        end
        if (combine && !w2_last && !w1_valid && !cursor_valid) begin
            cursor <= walk_link;
        end
        if (w1_valid) begin
            w2_slot <= w1_slot;
            w2_data <= walk_data;
            w2_meta <= walk_meta;
        end
    end

    // The walk adds each combined operand to the running value in F3.
    always_ff @(posedge clk) begin
        if (advance) begin
            f3_sum <= f2_uncorrectable ? f2_raw[63:0] : f2_old + f2_operand;
        end else if (combine && !f3_poisoned) begin
            f3_sum <= f3_sum + w2_data;
        end
    end

    femc_secded_encode u_walk_encode (
        .data  (f3_sum),
        .check (walk_check)
    );

    // ------------------------------------------------------------------------
    // Answers
    // ------------------------------------------------------------------------

    always_comb begin
        answer_push = owner_push || combine;
        answer      = '0;
        if (combine) begin
            answer.data   = f3_poisoned ? {f3_check, f3_sum} : {walk_check, f3_sum};
            answer.tag    = w2_meta[15:0];
            answer.port   = w2_meta[17:16];
            answer.opcode = {1'b0, w2_meta[20:18]};
            answer.status = f3_status;
            answer.key    = f3_key;
        end else begin
            answer.data   = f2_uncorrectable ? f2_raw : {f2_check, f2_old};
            answer.tag    = f2_tag;
            answer.port   = f2_port;
            answer.opcode = f2_opcode;
            answer.status = f2_status;
            answer.key    = f2_key;
        end
    end

    // ------------------------------------------------------------------------
    // F3: write the sum and release the lock
    // ------------------------------------------------------------------------

    // The release is the cycle of the write. The lock and any LOCK list it
    // frees are merged into the requests in S2 and S3, and a request in S4
    // that parked on the lock has its list woken.
    logic write_ready;

    assign write_ready = f3_valid && (claimed ? walk_done : !list_valid);
    assign f3_done     = write_ready && !s4_write && sum_credit;

    assign sum_write_valid   = f3_done;
    assign sum_write_address = f3_key;
    assign sum_write_data    = f3_poisoned ? {f3_check, f3_sum} : {walk_check, f3_sum};
    assign release_valid     = f3_done;
    assign release_id        = f3_id;

    // F3 completes when the write finds S4 free and a write credit. A sum
    // waits for a cycle without an S4 write, and only after SUM_WAIT_LIMIT
    // cycles is the write slot held, so that S4 is free of writes three
    // cycles later. When every request writes, a cycle without an S4 write
    // comes only with a FETCH_ADD in S4, as often as sums come, so sums
    // queue for tens of cycles and an early hold would cost the entry mux a
    // cycle each time. It is never held during a claim or a walk, which may
    // wait for a replay to pass the entry mux.
    logic [5:0] write_wait;

    always_ff @(posedge clk) begin
        if (!rst_n || f3_done) begin
            write_wait <= '0;
        end else if (write_ready && (write_wait != 6'(SUM_WAIT_LIMIT))) begin
            write_wait <= write_wait + 1'b1;
        end
    end

    assign advance         = (!f3_valid || f3_done) && (!f2_valid || (answer_count < 3'(WALK_DEPTH)));
    assign write_slot_hold = write_ready && !f3_done && (write_wait == 6'(SUM_WAIT_LIMIT));

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic [7:0] combined_count;
    logic [7:0] answered_count;

    always_ff @(posedge clk) begin
        if (!rst_n || f3_done) begin
            combined_count <= '0;
            answered_count <= '0;
        end else begin
            combined_count <= combined_count + (walk_free ? 8'd1 : 8'd0);
            answered_count <= answered_count + ((answer_push && combine) ? 8'd1 : 8'd0);
        end
    end

    return_holds_lock: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        f3_valid |-> lock_held);

    // After its write F3 is empty or holds the next return.
    write_ends_f3: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        f3_done |=> !f3_valid || $past(advance && f2_valid));

    combined_answered_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        f3_done |-> (combined_count == answered_count) && !w1_valid && !w2_valid && !walking);

    owner_or_walk: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(owner_push && combine));

    answer_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        answer_push |-> answer_count < 3'(WALK_DEPTH));

    walk_in_claim: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        walking || w1_valid || w2_valid |-> claimed && f3_valid);

endmodule

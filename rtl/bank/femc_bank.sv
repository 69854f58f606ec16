// ============================================================================
// femc_bank.sv : bank slice, pin registers and units
// ============================================================================

module femc_bank
    import femc_bank_pkg::*;
#(
    parameter int WAIT_ENTRIES = 119
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        req_valid,
    input  logic [3:0]  req_opcode,
    input  logic [34:0] req_key,
    input  logic [71:0] req_data,
    input  logic [15:0] req_tag,
    input  logic [1:0]  req_port,
    input  logic        req_error,
    output logic        req_credit,

    output logic        rsp_valid,
    output logic [71:0] rsp_data,
    output logic [15:0] rsp_tag,
    output logic [1:0]  rsp_port,
    output logic [3:0]  rsp_opcode,
    output logic [2:0]  rsp_status,
    output logic [34:0] rsp_key,
    output logic        rsp_check,
    input  logic        rsp_credit,

    output logic                    dram_rd_valid,
    output logic [34:0]             dram_rd_addr,
    output logic [TRACKER_BITS-1:0] dram_rd_id,
    output logic                    dram_rd_meta,
    input  logic                    dram_rd_credit,

    output logic        dram_wr_valid,
    output logic [34:0] dram_wr_addr,
    output logic [71:0] dram_wr_data,
    output logic        dram_wr_meta,
    input  logic        dram_wr_credit,

    input  logic                    dram_ret_valid,
    input  logic [TRACKER_BITS-1:0] dram_ret_id,
    input  logic [71:0]             dram_ret_data,
    output logic                    dram_ret_credit,

    output logic        ev_plain,
    output logic        ev_sync,
    output logic        ev_fetch_add,
    output logic        ev_error,
    output logic        ev_park,
    output logic        ev_wake,
    output logic        ev_nack,
    output logic        ev_fill,
    output logic [7:0]  ev_wait_used
);

    // Chains are stitched in layout.
    logic [7:0] scan_in_unused;

    assign scan_in_unused = scan_in;
    assign scan_out       = '0;

    // ------------------------------------------------------------------------
    // Reset pin register
    // ------------------------------------------------------------------------

    // One flop beside the pin starts the reset tree, so no path from the top
    // reaches it and the slice leaves reset in the same cycle as the port unit.
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Input pin registers
    // ------------------------------------------------------------------------

    logic                    in_valid;
    logic [3:0]              in_opcode;
    logic [34:0]             in_key;
    logic [71:0]             in_data;
    logic [15:0]             in_tag;
    logic [1:0]              in_port;
    logic                    in_error;
    logic                    in_rsp_credit;
    logic                    in_rd_credit;
    logic                    in_wr_credit;
    logic                    in_ret_valid;
    logic [TRACKER_BITS-1:0] in_ret_id;
    logic [71:0]             in_ret_data;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_valid      <= 1'b0;
            in_rsp_credit <= 1'b0;
            in_rd_credit  <= 1'b0;
            in_wr_credit  <= 1'b0;
            in_ret_valid  <= 1'b0;
        end else begin
            in_valid      <= req_valid;
            in_rsp_credit <= rsp_credit;
            in_rd_credit  <= dram_rd_credit;
            in_wr_credit  <= dram_wr_credit;
            in_ret_valid  <= dram_ret_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (req_valid) begin
            in_opcode <= req_opcode;
            in_key    <= req_key;
            in_data   <= req_data;
            in_tag    <= req_tag;
            in_port   <= req_port;
            in_error  <= req_error;
        end
        if (dram_ret_valid) begin
            in_ret_id   <= dram_ret_id;
            in_ret_data <= dram_ret_data;
        end
    end

    // ------------------------------------------------------------------------
    // Stage records
    // ------------------------------------------------------------------------

    request_t s2_request;
    request_t s3_request;
    request_t s4_request;
    effect_t  s4_effect;
    match_t   match_s3;
    match_t   match_s4;

    // ------------------------------------------------------------------------
    // Entry
    // ------------------------------------------------------------------------

    logic                    credit_release;
    logic                    fill_valid;
    request_t                fill_request;
    logic                    fill_take;
    logic                    replay_valid;
    request_t                replay_request;
    logic                    replay_take;
    logic                    tracker_available;
    logic [TRACKER_BITS-1:0] tracker_id;
    logic                    read_available;
    logic                    write_available;
    logic                    response_available;
    logic                    reserve_tracker;
    logic                    reserve_read;
    logic                    reserve_write;
    logic                    reserve_response;
    logic                    link_ready;
    logic                    write_slot_hold;
    logic                    write_wanted;
    logic                    s1_valid;
    logic [6:0]              s1_set;

    femc_bank_entry u_entry (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .in_valid           (in_valid),
        .in_opcode          (in_opcode),
        .in_key             (in_key),
        .in_data            (in_data),
        .in_tag             (in_tag),
        .in_port            (in_port),
        .in_error           (in_error),
        .credit_release     (credit_release),
        .fill_valid         (fill_valid),
        .fill_request       (fill_request),
        .fill_take          (fill_take),
        .replay_valid       (replay_valid),
        .replay_request     (replay_request),
        .replay_take        (replay_take),
        .tracker_available  (tracker_available),
        .tracker_id         (tracker_id),
        .read_available     (read_available),
        .write_available    (write_available),
        .response_available (response_available),
        .write_slot_hold    (write_slot_hold),
        .write_wanted       (write_wanted),
        .reserve_tracker    (reserve_tracker),
        .reserve_read       (reserve_read),
        .reserve_write      (reserve_write),
        .reserve_response   (reserve_response),
        .link_ready         (link_ready),
        .s1_valid           (s1_valid),
        .s1_set             (s1_set),
        .s2_request         (s2_request)
    );

    // ------------------------------------------------------------------------
    // Tag cache
    // ------------------------------------------------------------------------

    logic       present;
    logic [1:0] hit_way;
    tag_entry_t hit_entry;
    logic [1:0] victim_way;
    tag_entry_t victim_entry;

    femc_bank_tag u_tag (
        .clk          (clk),
        .rst_n        (reset_n),
        .s1_valid     (s1_valid),
        .s1_set       (s1_set),
        .s2_request   (s2_request),
        .s3_request   (s3_request),
        .s4_request   (s4_request),
        .s4_effect    (s4_effect),
        .match_s3     (match_s3),
        .present      (present),
        .hit_way      (hit_way),
        .hit_entry    (hit_entry),
        .victim_way   (victim_way),
        .victim_entry (victim_entry)
    );

    // ------------------------------------------------------------------------
    // Wait table and waiter lists
    // ------------------------------------------------------------------------

    list_view_t [3:0]        lists;
    logic [ENTRY_BITS-1:0]   free_entry;
    logic                    entry_one;
    logic                    entry_two;
    logic [3:0]              wake_blocked_kinds;
    logic                    confirm;
    logic                    pick_valid;
    logic [ENTRY_BITS-1:0]   pick_entry;
    logic [1:0]              pick_kind;
    logic [6:0]              pick_head;
    logic                    pick_grant;
    logic [7:0]              used_count;
    logic                    claim_valid;
    logic                    claim_request;
    logic [ENTRY_BITS-1:0]   claim_entry;
    logic                    claim_ok;
    logic [6:0]              claim_head;
    logic [6:0]              claim_tail;
    logic                    claim_append;
    logic                    walk_head_write;
    logic [6:0]              walk_head_next;
    logic                    walk_empty;
    logic                    release_valid;
    logic [TRACKER_BITS-1:0] release_id;

    femc_bank_wait_table #(
        .WAIT_ENTRIES (WAIT_ENTRIES)
    ) u_wait_table (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .s2_request         (s2_request),
        .s4_request         (s4_request),
        .s4_effect          (s4_effect),
        .match_s4           (match_s4),
        .match_s3           (match_s3),
        .confirm            (confirm),
        .lists              (lists),
        .free_entry         (free_entry),
        .entry_one          (entry_one),
        .entry_two          (entry_two),
        .wake_blocked_kinds (wake_blocked_kinds),
        .pick_valid         (pick_valid),
        .pick_entry         (pick_entry),
        .pick_kind          (pick_kind),
        .pick_head          (pick_head),
        .pick_grant         (pick_grant),
        .claim_valid        (claim_valid),
        .claim_request      (claim_request),
        .claim_entry        (claim_entry),
        .claim_ok           (claim_ok),
        .claim_head         (claim_head),
        .claim_tail         (claim_tail),
        .claim_append       (claim_append),
        .walk_head_write    (walk_head_write),
        .walk_head_next     (walk_head_next),
        .walk_empty         (walk_empty),
        .release_valid      (release_valid),
        .release_id         (release_id),
        .used_count         (used_count)
    );

    logic [6:0]            next_slot;
    logic [6:0]            free_slot;
    logic                  slot_one;
    logic                  slot_two;
    logic                  spec_read;
    logic [6:0]            spec_slot;
    logic [ENTRY_BITS-1:0] spec_entry;
    logic [1:0]            spec_kind;
    logic                  walk_read;
    logic [6:0]            walk_slot;
    logic                  walk_grant;
    logic [63:0]           walk_data;
    logic [63:0]           walk_meta;
    logic                  walk_free;
    logic [6:0]            walk_free_slot;
    logic [6:0]            walk_link_slot;
    logic [6:0]            walk_link;
    logic [6:0]            walk_cursor;
    logic [6:0]            walk_cursor_link;

    femc_bank_waiter u_waiter (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .s3_request     (s3_request),
        .s4_request     (s4_request),
        .s4_effect      (s4_effect),
        .next_slot      (next_slot),
        .free_slot      (free_slot),
        .slot_one       (slot_one),
        .slot_two       (slot_two),
        .spec_read      (spec_read),
        .spec_slot      (spec_slot),
        .spec_entry     (spec_entry),
        .spec_kind      (spec_kind),
        .pick_valid     (pick_valid),
        .pick_entry     (pick_entry),
        .pick_kind      (pick_kind),
        .pick_head      (pick_head),
        .pick_grant     (pick_grant),
        .confirm        (confirm),
        .replay_valid   (replay_valid),
        .replay_request (replay_request),
        .replay_take    (replay_take),
        .table_empty    (used_count == '0),
        .walk_read        (walk_read),
        .walk_slot        (walk_slot),
        .walk_grant       (walk_grant),
        .walk_data        (walk_data),
        .walk_meta        (walk_meta),
        .walk_free        (walk_free),
        .walk_free_slot   (walk_free_slot),
        .walk_link_slot   (walk_link_slot),
        .walk_link        (walk_link),
        .walk_cursor      (walk_cursor),
        .walk_cursor_link (walk_cursor_link)
    );

    // ------------------------------------------------------------------------
    // Read tracker, store-data buffer, fetch-and-add
    // ------------------------------------------------------------------------

    lock_view_t              lock_view;
    logic                    return_free;
    logic [1:0]              lookup_kind;
    logic [34:0]             lookup_key;
    logic [15:0]             lookup_tag;
    logic [1:0]              lookup_port;
    logic [3:0]              lookup_opcode;
    logic [TRACKER_BITS-1:0] lock_id;
    logic [TRACKER_BITS-1:0] lock_next_id;
    logic                    lock_advance;
    logic                    lock_held;
    logic                    list_valid;
    logic [ENTRY_BITS-1:0]   list_entry;

    femc_bank_tracker u_tracker (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .tracker_available (tracker_available),
        .tracker_id        (tracker_id),
        .reserve           (reserve_tracker),
        .s2_request        (s2_request),
        .s4_request        (s4_request),
        .s4_effect         (s4_effect),
        .match_s4          (match_s4),
        .match_s3          (match_s3),
        .lock_view         (lock_view),
        .return_id         (in_ret_id),
        .return_free       (return_free),
        .return_kind       (lookup_kind),
        .return_key        (lookup_key),
        .return_tag        (lookup_tag),
        .return_port       (lookup_port),
        .return_opcode     (lookup_opcode),
        .walk_id           (lock_id),
        .walk_next_id      (lock_next_id),
        .walk_advance      (lock_advance),
        .walk_list_valid   (list_valid),
        .walk_list_entry   (list_entry),
        .walk_locked       (lock_held),
        .release_valid     (release_valid),
        .release_id        (release_id)
    );

    logic                    store_read_enable;
    logic [TRACKER_BITS-1:0] store_read_address;
    logic [63:0]             store_read_data;

    femc_bank_store_data u_store_data (
        .clk          (clk),
        .rst_n        (reset_n),
        .read_enable  (store_read_enable),
        .read_address (store_read_address),
        .s4_effect    (s4_effect),
        .read_data    (store_read_data)
    );

    logic        fetch_add_valid;
    request_t    fetch_add_request;
    logic        fetch_add_take;
    logic        sum_credit;
    logic        answer_push;
    response_t   answer;
    logic [2:0]  answer_count;
    logic        sum_write_valid;
    logic [34:0] sum_write_address;
    logic [71:0] sum_write_data;

    femc_bank_fetch_add u_fetch_add (
        .clk                (clk),
        .rst_n              (reset_n),
        .return_valid       (fetch_add_valid),
        .return_request     (fetch_add_request),
        .return_take        (fetch_add_take),
        .sum_credit         (sum_credit),
        .write_slot_hold    (write_slot_hold),
        .store_read_enable  (store_read_enable),
        .store_read_address (store_read_address),
        .store_read_data    (store_read_data),
        .lock_id            (lock_id),
        .lock_next_id       (lock_next_id),
        .lock_advance       (lock_advance),
        .lock_held          (lock_held),
        .list_valid         (list_valid),
        .list_entry         (list_entry),
        .claim_valid        (claim_valid),
        .claim_request      (claim_request),
        .claim_entry        (claim_entry),
        .claim_ok           (claim_ok),
        .claim_head         (claim_head),
        .claim_tail         (claim_tail),
        .claim_append       (claim_append),
        .walk_head_write    (walk_head_write),
        .walk_head_next     (walk_head_next),
        .walk_empty         (walk_empty),
        .walk_read          (walk_read),
        .walk_slot          (walk_slot),
        .walk_grant         (walk_grant),
        .walk_data          (walk_data),
        .walk_meta          (walk_meta),
        .walk_free          (walk_free),
        .walk_free_slot     (walk_free_slot),
        .walk_link_slot     (walk_link_slot),
        .walk_link          (walk_link),
        .walk_cursor        (walk_cursor),
        .walk_cursor_link   (walk_cursor_link),
        .answer_push        (answer_push),
        .answer             (answer),
        .answer_count       (answer_count),
        .s4_write           (s4_effect.valid && s4_effect.write_enable),
        .sum_write_valid    (sum_write_valid),
        .sum_write_address  (sum_write_address),
        .sum_write_data     (sum_write_data),
        .release_valid      (release_valid),
        .release_id         (release_id)
    );

    // Write check byte of S4 and the response check byte of S4
    logic [7:0] response_check;
    logic [7:0] write_check;

    femc_secded_encode u_response_encode (
        .data  (s4_effect.response_data[63:0]),
        .check (response_check)
    );

    femc_secded_encode u_write_encode (
        .data  (s4_effect.write_data[63:0]),
        .check (write_check)
    );

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    femc_bank_decide u_decide (
        .clk                (clk),
        .rst_n              (reset_n),
        .s2_request         (s2_request),
        .s3_request         (s3_request),
        .s4_request         (s4_request),
        .s4_effect          (s4_effect),
        .match_s3           (match_s3),
        .match_s4           (match_s4),
        .present            (present),
        .hit_way            (hit_way),
        .hit_entry          (hit_entry),
        .victim_way         (victim_way),
        .victim_entry       (victim_entry),
        .lists              (lists),
        .free_entry         (free_entry),
        .entry_one          (entry_one),
        .entry_two          (entry_two),
        .next_slot          (next_slot),
        .free_slot          (free_slot),
        .slot_one           (slot_one),
        .slot_two           (slot_two),
        .lock_view          (lock_view),
        .spec_read          (spec_read),
        .spec_slot          (spec_slot),
        .spec_entry         (spec_entry),
        .spec_kind          (spec_kind),
        .wake_blocked_kinds (wake_blocked_kinds)
    );

    // ------------------------------------------------------------------------
    // DRAM port and responses
    // ------------------------------------------------------------------------

    logic                    read_valid;
    logic [34:0]             read_address;
    logic [TRACKER_BITS-1:0] read_id;
    logic                    read_meta;
    logic                    write_valid;
    logic [34:0]             write_address;
    logic [71:0]             write_data;
    logic                    write_meta;
    logic                    return_credit;
    logic                    data_return_valid;
    response_t               data_return;
    logic [4:0]              data_return_count;

    femc_bank_dram u_dram (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .link_ready         (link_ready),
        .read_credit        (in_rd_credit),
        .write_credit       (in_wr_credit),
        .read_available     (read_available),
        .write_available    (write_available),
        .reserve_read       (reserve_read),
        .reserve_write      (reserve_write),
        .write_wanted       (write_wanted),
        .sum_credit         (sum_credit),
        .s4_request         (s4_request),
        .s4_effect          (s4_effect),
        .write_check        (write_check),
        .read_valid         (read_valid),
        .read_address       (read_address),
        .read_id            (read_id),
        .read_meta          (read_meta),
        .write_valid        (write_valid),
        .write_address      (write_address),
        .write_data         (write_data),
        .write_meta         (write_meta),
        .return_valid       (in_ret_valid),
        .return_id          (in_ret_id),
        .return_data        (in_ret_data),
        .return_credit      (return_credit),
        .lookup_kind        (lookup_kind),
        .lookup_key         (lookup_key),
        .lookup_tag         (lookup_tag),
        .lookup_port        (lookup_port),
        .lookup_opcode      (lookup_opcode),
        .return_free        (return_free),
        .data_return_valid  (data_return_valid),
        .data_return        (data_return),
        .data_return_count  (data_return_count),
        .fill_valid         (fill_valid),
        .fill_request       (fill_request),
        .fill_take          (fill_take),
        .fetch_add_valid    (fetch_add_valid),
        .fetch_add_request  (fetch_add_request),
        .fetch_add_take     (fetch_add_take),
        .sum_write_valid    (sum_write_valid),
        .sum_write_address  (sum_write_address),
        .sum_write_data     (sum_write_data)
    );

    logic      send_valid;
    response_t send;

    femc_bank_response u_response (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .response_credit    (in_rsp_credit),
        .response_available (response_available),
        .reserve_response   (reserve_response),
        .s4_request         (s4_request),
        .s4_effect          (s4_effect),
        .response_check     (response_check),
        .return_arrived     (in_ret_valid),
        .data_return_valid  (data_return_valid),
        .data_return        (data_return),
        .data_return_count  (data_return_count),
        .sum_push           (answer_push),
        .sum_response       (answer),
        .sum_count          (answer_count),
        .send_valid         (send_valid),
        .send               (send)
    );

    // ------------------------------------------------------------------------
    // Output pin registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            req_credit      <= 1'b0;
            rsp_valid       <= 1'b0;
            dram_rd_valid   <= 1'b0;
            dram_wr_valid   <= 1'b0;
            dram_ret_credit <= 1'b0;
            ev_plain        <= 1'b0;
            ev_sync         <= 1'b0;
            ev_fetch_add    <= 1'b0;
            ev_error        <= 1'b0;
            ev_park         <= 1'b0;
            ev_wake         <= 1'b0;
            ev_nack         <= 1'b0;
            ev_fill         <= 1'b0;
            ev_wait_used    <= '0;
        end else begin
            req_credit      <= credit_release;
            rsp_valid       <= send_valid;
            dram_rd_valid   <= read_valid;
            dram_wr_valid   <= write_valid;
            dram_ret_credit <= return_credit;
            ev_plain        <= s4_effect.valid && s4_effect.event_plain;
            ev_sync         <= s4_effect.valid && s4_effect.event_sync;
            ev_fetch_add    <= s4_effect.valid && s4_effect.event_fetch_add;
            ev_error        <= s4_effect.valid && s4_effect.event_error;
            ev_park         <= s4_effect.valid && s4_effect.event_park;
            ev_wake         <= s4_effect.valid && s4_effect.event_wake;
            ev_nack         <= s4_effect.valid && s4_effect.event_nack;
            ev_fill         <= s4_effect.valid && s4_effect.event_fill;
            ev_wait_used    <= used_count;
        end
    end

    // Every field is driven to 0 while its valid is low.
    always_ff @(posedge clk) begin
        if (!reset_n || !send_valid) begin
            rsp_data   <= '0;
            rsp_tag    <= '0;
            rsp_port   <= '0;
            rsp_opcode <= '0;
            rsp_status <= '0;
            rsp_key    <= '0;
            rsp_check  <= 1'b0;
        end else begin
            rsp_data   <= send.data;
            rsp_tag    <= send.tag;
            rsp_port   <= send.port;
            rsp_opcode <= send.opcode;
            rsp_status <= send.status;
            rsp_key    <= send.key;
            rsp_check  <= send.check;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || !read_valid) begin
            dram_rd_addr <= '0;
            dram_rd_id   <= '0;
            dram_rd_meta <= 1'b0;
        end else begin
            dram_rd_addr <= read_address;
            dram_rd_id   <= read_id;
            dram_rd_meta <= read_meta;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || !write_valid) begin
            dram_wr_addr <= '0;
            dram_wr_data <= '0;
            dram_wr_meta <= 1'b0;
        end else begin
            dram_wr_addr <= write_address;
            dram_wr_data <= write_data;
            dram_wr_meta <= write_meta;
        end
    end

endmodule

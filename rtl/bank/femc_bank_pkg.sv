// ============================================================================
// femc_bank_pkg.sv : bank slice codes and stage records
// ============================================================================

package femc_bank_pkg;

    // ------------------------------------------------------------------------
    // Opcodes and response status
    // ------------------------------------------------------------------------

    localparam logic [3:0] OP_LOAD        = 4'd0;
    localparam logic [3:0] OP_STORE       = 4'd1;
    localparam logic [3:0] OP_FETCH_ADD   = 4'd2;
    localparam logic [3:0] OP_LOAD_FE     = 4'd3;
    localparam logic [3:0] OP_STORE_EF    = 4'd4;
    localparam logic [3:0] OP_STORE_FULL  = 4'd5;
    localparam logic [3:0] OP_STORE_EMPTY = 4'd6;

    localparam logic [2:0] STATUS_OK            = 3'd0;
    localparam logic [2:0] STATUS_NACK          = 3'd1;
    localparam logic [2:0] STATUS_ERROR         = 3'd2;
    localparam logic [2:0] STATUS_CORRECTED     = 3'd3;
    localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd4;

    // ------------------------------------------------------------------------
    // Wait-table kinds, entry mux sources, read kinds
    // ------------------------------------------------------------------------

    localparam logic [1:0] KIND_FULL  = 2'd0;
    localparam logic [1:0] KIND_EMPTY = 2'd1;
    localparam logic [1:0] KIND_FILL  = 2'd2;
    localparam logic [1:0] KIND_LOCK  = 2'd3;

    localparam logic [1:0] SOURCE_NEW    = 2'd0;
    localparam logic [1:0] SOURCE_REPLAY = 2'd1;
    localparam logic [1:0] SOURCE_FILL   = 2'd2;
    localparam logic [1:0] SOURCE_RETURN = 2'd3;

    localparam logic [1:0] READ_DATA      = 2'd0;
    localparam logic [1:0] READ_FETCH_ADD = 2'd1;
    localparam logic [1:0] READ_META      = 2'd2;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int ENTRY_BITS      = 8;
    localparam int SLOTS           = 128;
    localparam int TRACKERS        = 80;
    localparam int TRACKER_BITS    = 7;
    localparam int INPUT_DEPTH     = 8;
    localparam int RESPONSE_DEPTH  = 16;
    localparam int RESPONSE_URGENT = 4;
    localparam int RETURN_CREDITS  = 8;
    localparam int RETURN_DEPTH    = 12;
    localparam int LINK_CREDITS    = 16;
    localparam int QUIET_CYCLES    = 16;
    localparam int REPLAY_DEPTH    = 4;
    localparam int WALK_DEPTH      = 4;
    localparam int SUM_WAIT_LIMIT  = 31;

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    // One request in S1 to S4. The stamp and held bits only feed assertions.
    typedef struct packed {
        logic                    valid;
        logic [1:0]              source;
        logic [3:0]              opcode;
        logic [34:0]             key;
        logic [71:0]             data;
        logic [15:0]             tag;
        logic [1:0]              port;
        logic                    error;
        logic [TRACKER_BITS-1:0] tracker;
        logic                    hold_read;
        logic                    hold_write;
        logic                    hold_response;
        logic                    hold_tracker;
        logic [ENTRY_BITS-1:0]   entry;
        logic [1:0]              entry_kind;
        logic [6:0]              slot;
        logic [3:0]              stamp;
        logic                    held;
    } request_t;

    typedef struct packed {
        logic        valid;
        logic        dirty;
        logic [24:0] tag;
        logic [7:0]  bits;
    } tag_entry_t;

    // Key match of a younger request against an older one
    typedef struct packed {
        logic word;
        logic line;
    } match_t;

    // One list of the wait table as the request in S3 sees it
    typedef struct packed {
        logic                  exists;
        logic [ENTRY_BITS-1:0] id;
        logic [6:0]            head;
        logic [6:0]            tail;
        logic                  empty;
        logic                  in_flight;
        logic                  in_replay;
        logic                  blocked;
    } list_view_t;

    typedef struct packed {
        logic                    locked;
        logic [TRACKER_BITS-1:0] id;
    } lock_view_t;

    // Decision of S3, held in S4 while its writes are made
    typedef struct packed {
        logic                  valid;

        logic                  tag_write;
        logic [1:0]            tag_way;
        tag_entry_t            tag_entry;

        logic                    tracker_write;
        logic [1:0]              tracker_kind;
        logic                    lock_take;
        logic                    tracker_unused;
        logic                    tracker_free;
        logic [TRACKER_BITS-1:0] tracker_free_id;
        logic                    lock_list_set;
        logic                    lock_list_valid;
        logic [TRACKER_BITS-1:0] lock_list_id;
        logic [ENTRY_BITS-1:0]   lock_list_entry;

        logic                  own_enable;
        logic                  own_allocate;
        logic [1:0]            own_kind;
        logic [ENTRY_BITS-1:0] own_entry;
        logic [6:0]            own_slot;
        logic                  own_empty;
        logic                  own_was_empty;
        logic [6:0]            own_old_tail;

        logic                  source_enable;
        logic [1:0]            source_kind;
        logic [ENTRY_BITS-1:0] source_entry;
        logic                  source_remove;
        logic [6:0]            source_next;
        logic                  source_free;
        logic                  source_blocked;
        logic                  source_lock_wait;
        logic                  source_rewake;

        logic                  fill_start;
        logic                  fill_install;
        logic                  fill_install_free;
        logic [ENTRY_BITS-1:0] fill_entry;

        logic                  spec_wake;
        logic [1:0]            spec_kind;
        logic [ENTRY_BITS-1:0] spec_entry;
        logic                  wake_single;
        logic [ENTRY_BITS-1:0] wake_entry;

        logic                  slot_allocate;
        logic                  slot_free;
        logic [6:0]            slot_free_id;

        logic                    store_write;
        logic [TRACKER_BITS-1:0] store_id;
        logic [63:0]             store_data;

        logic                  read_enable;
        logic                  read_meta;
        logic [34:0]           read_address;
        logic                  write_enable;
        logic                  write_meta;
        logic                  write_encode;
        logic [34:0]           write_address;
        logic [71:0]           write_data;

        logic                  response_enable;
        logic                  response_encode;
        logic [2:0]            response_status;
        logic                  response_check;
        logic [71:0]           response_data;

        logic                  free_read;
        logic                  free_write;
        logic                  free_response;

        logic                  event_plain;
        logic                  event_sync;
        logic                  event_fetch_add;
        logic                  event_error;
        logic                  event_park;
        logic                  event_wake;
        logic                  event_nack;
        logic                  event_fill;
    } effect_t;

    // Response toward the port unit
    typedef struct packed {
        logic [71:0] data;
        logic [15:0] tag;
        logic [1:0]  port;
        logic [3:0]  opcode;
        logic [2:0]  status;
        logic [34:0] key;
        logic        check;
    } response_t;

endpackage

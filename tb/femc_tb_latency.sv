// ============================================================================
// femc_tb_latency.sv : wake-to-replay and tag-decision latency monitor
// ============================================================================

`timescale 1ns/1ps

package femc_tb_latency_pkg;

    // worst figures over the four slices
    int     wake_worst      = -1;
    int     wake_raw_worst  = -1;
    int     wake_kept_worst = -1;
    string  wake_raw_where  = "";
    longint wake_count      = 0;
    longint wake_in_flight  = 0;
    int     tag_worst       = -1;
    int     tag_raw_worst   = -1;
    int     tag_lost_worst  = 0;
    longint tag_count       = 0;
    int     violations      = 0;
    bit     reported        = 1'b0;

endpackage

module femc_tb_latency
    import femc_bank_pkg::*;
(
    input logic        clk,
    input logic        reset_n,
    input logic        link_ready,

    input logic        in_valid,
    input logic [15:0] in_tag,
    input logic [1:0]  in_port,
    input logic        input_valid,
    input logic        input_take,
    input logic        input_needs_read,
    input logic        input_needs_write,
    input logic        response_available,
    input logic        read_available,
    input logic        tracker_available,
    input logic        write_available,
    input logic        write_slot_hold,
    input logic        fill_take,

    input logic        replay_valid,
    input logic        replay_take,
    input request_t    replay_request,

    input request_t    s3_request,
    input effect_t     s4_effect
);

    import femc_tb_latency_pkg::*;

    int wake_bound;
    int tag_bound;
    int bank;

    // The slice holds no bank number, so the monitor takes it from its own
    // instance name to find the DRAM partner of its bank.
    initial begin
        string path;
        if (!$value$plusargs("wake_replay_bound=%d", wake_bound)) wake_bound = 7;
        if (!$value$plusargs("tag_decision_bound=%d", tag_bound)) tag_bound = 5;
        path = $sformatf("%m");
        bank = 0;
        for (int index = 0; index + 6 < path.len(); index++) begin
            if (path.substr(index, index + 5) == "u_bank") bank = path.getc(index + 6) - "0";
        end
        femc_tb_pkg::slice_monitors = 1'b1;
    end

    longint cycle = 0;

    // the first 20 are printed, the rest only counted
    function automatic void violation(string text);
        violations++;
        if (violations > 20) return;
        $display("ERROR cycle %0d: %m: %s", cycle, text);
        $error("latency bound exceeded");
    endfunction

    // ========================================================================
    // Wake to replay
    // ========================================================================

    // A flip is seen in S4, one cycle after its decision in S3. Every cycle
    // falls in one class below, and the classes of the cycles from a flip
    // to its replay add up to the raw count. The bounded count takes only
    // the cycles in which no replay is at the entry mux. A cycle in which a
    // replay waits there belongs to the mux's priority (new input and fill
    // returns first in the base revision, then older replays) or to a
    // resource that the replay lacks, and is left out.
    //
    // A cycle in which the replay lacks a response slot, a command credit or
    // a tracker entry while the link partner that returns it is beyond its
    // budget is also counted apart, as late. The raw count less those
    // cycles is the count within the budgets.
    localparam int CLASSES = 10;

    localparam int NO_REPLAY      = 0;
    localparam int REPLAY_TAKEN   = 1;
    localparam int LOST_FILL      = 2;
    localparam int LOST_INPUT     = 3;
    localparam int LOST_SLOT      = 4;
    localparam int SHORT_RESPONSE = 5;
    localparam int SHORT_READ     = 6;
    localparam int SHORT_TRACKER  = 7;
    localparam int SHORT_WRITE    = 8;
    localparam int LOST_OTHER     = 9;

    typedef bit [CLASSES-1:0][31:0] class_counts_t;

    string class_name [CLASSES] = '{"no replay at the mux", "replays taken", "fill returns",
                                    "new input", "sum write slot", "response slot short",
                                    "read credit short", "tracker short", "write credit short",
                                    "other"};

    longint        flip_cycle  [256][$];
    class_counts_t flip_counts [256][$];
    longint        flip_late   [256][$];
    longint        last_take   [256];
    class_counts_t class_total = '0;
    int            class_previous = -1;
    longint        late_total = 0;
    bit            late_previous = 1'b0;
    bit            trace;

    initial trace = $test$plusargs("latency_trace");

    initial begin
        foreach (last_take[entry]) last_take[entry] = -10;
    end

    function automatic string split_text(class_counts_t counts);
        string text;
        text = "";
        for (int index = 0; index < CLASSES; index++) begin
            if (counts[index] == 0) continue;
            text = {text, (text == "") ? "" : ", ", $sformatf("%0d %s", counts[index], class_name[index])};
        end
        return text;
    endfunction

    always @(posedge clk) begin
        if (reset_n !== 1'b1) begin
            foreach (flip_cycle[entry]) begin
                flip_cycle[entry].delete();
                flip_counts[entry].delete();
                flip_late[entry].delete();
                last_take[entry] = -10;
            end
            class_previous = -1;
            late_previous  = 1'b0;
        end else begin
            // flips decided in the cycle before
            if (s4_effect.valid && s4_effect.event_wake) begin
                int            entry;
                longint        flip;
                class_counts_t counts;
                entry = s4_effect.spec_wake ? int'(s4_effect.spec_entry) : int'(s4_effect.wake_entry);
                flip  = cycle - 1;
                wake_count++;
                if (last_take[entry] >= flip - 1) begin
                    // the head was already past the entry mux and is decided after the flip
                    wake_in_flight++;
                    if (wake_worst < 0) wake_worst = 0;
                    if (wake_raw_worst < 0) wake_raw_worst = 0;
                    if (wake_kept_worst < 0) wake_kept_worst = 0;
                end else begin
                    counts = class_total;
                    if (class_previous >= 0) counts[class_previous] = counts[class_previous] - 1;
                    flip_cycle[entry].push_back(flip);
                    flip_counts[entry].push_back(counts);
                    flip_late[entry].push_back(late_total - (late_previous ? 1 : 0));
                end
            end

            // the first replay of the entry ends every open wake of it
            if (replay_take) begin
                int entry;
                entry = int'(replay_request.entry);
                while (flip_cycle[entry].size() != 0) begin
                    longint        flip;
                    longint        raw;
                    longint        bounded;
                    longint        late;
                    longint        kept;
                    class_counts_t counts;
                    class_counts_t start;
                    femc_tb_pkg::wake_record_t record;
                    flip  = flip_cycle[entry].pop_front();
                    raw   = cycle - flip;
                    start = flip_counts[entry].pop_front();
                    late  = late_total - flip_late[entry].pop_front();
                    kept  = raw - late;
                    for (int index = 0; index < CLASSES; index++) begin
                        counts[index] = class_total[index] - start[index];
                    end
                    bounded = counts[NO_REPLAY];
                    if (trace) begin
                        $display("LATENCY %m cycle %0d wake of entry %0d: %0d cycles, %0d bounded, %0d late (%s)",
                                 cycle, entry, raw, bounded, late, split_text(counts));
                    end
                    if (late != 0) begin
                        $display("latency: %m cycle %0d wake of entry %0d: %0d cycles, %0d of them with a link partner beyond its budget, %0d within the budgets",
                                 cycle, entry, raw, late, kept);
                    end
                    record.bank = bank;
                    record.flip = flip;
                    record.raw  = int'(raw);
                    femc_tb_pkg::monitor_wakes.push_back(record);
                    if (kept > wake_kept_worst) wake_kept_worst = int'(kept);
                    if (raw > wake_raw_worst) begin
                        wake_raw_worst = int'(raw);
                        wake_raw_where = $sformatf("%m cycle %0d entry %0d (%s)", cycle, entry,
                                                   split_text(counts));
                    end
                    if (bounded > wake_worst) wake_worst = int'(bounded);
                    if (bounded > wake_bound) begin
                        violation($sformatf("entry %0d replayed %0d cycles after its flip, %0d of them bounded (limit %0d): %s",
                                            entry, raw, bounded, wake_bound, split_text(counts)));
                    end
                end
                last_take[entry] = cycle;
            end

            // passes of the entry mux
            if (input_take)  femc_tb_pkg::entries_taken[0]++;
            if (replay_take) femc_tb_pkg::entries_taken[1]++;
            if (fill_take)   femc_tb_pkg::entries_taken[2]++;

            // class of this cycle
            if (!replay_valid)             class_previous = NO_REPLAY;
            else if (replay_take)          class_previous = REPLAY_TAKEN;
            else if (fill_take)            class_previous = LOST_FILL;
            else if (input_take)           class_previous = LOST_INPUT;
            else if (!link_ready)          class_previous = LOST_OTHER;
            else if (write_slot_hold)      class_previous = LOST_SLOT;
            else if (!response_available)  class_previous = SHORT_RESPONSE;
            else if (!read_available)      class_previous = SHORT_READ;
            else if (!tracker_available)   class_previous = SHORT_TRACKER;
            else if (!write_available)     class_previous = SHORT_WRITE;
            else                           class_previous = LOST_OTHER;
            class_total[class_previous] = class_total[class_previous] + 1;

            case (class_previous)
                SHORT_RESPONSE: late_previous = femc_tb.response_late[0] || femc_tb.response_late[1] ||
                                                femc_tb.response_late[2] || femc_tb.response_late[3];
                SHORT_READ:     late_previous = femc_tb.read_late[bank];
                SHORT_TRACKER:  late_previous = femc_tb.return_late[bank];
                SHORT_WRITE:    late_previous = femc_tb.write_late[bank];
                default:        late_previous = 1'b0;
            endcase
            if (late_previous) late_total++;
        end
    end

    // ========================================================================
    // Tag-cache decision
    // ========================================================================

    // Counted from the cycle a request is in the input register to its
    // decision in S3. Cycles spent behind older requests in the input
    // buffer, at its head without a credit, slot or tracker entry, or lost
    // there to a fill return or to the sum write of the fetch-and-add unit
    // are left out. A cycle in which the head could pass and does not is
    // counted.
    typedef struct {
        longint      arrival;
        logic [15:0] tag;
        logic [1:0]  port;
    } arrival_t;

    typedef struct {
        longint      arrival;
        longint      take;
        longint      flow;
        longint      lost;
        logic [15:0] tag;
        logic [1:0]  port;
    } taken_t;

    logic resources_ok;

    assign resources_ok = response_available &&
                          (!input_needs_read || (read_available && tracker_available)) &&
                          (!input_needs_write || write_available);

    arrival_t waiting [$];
    taken_t   decided [$];
    longint   head_flow     = 0;
    longint   head_lost     = 0;
    longint   previous_take = -1;

    always @(posedge clk) begin
        if (reset_n !== 1'b1) begin
            waiting.delete();
            decided.delete();
            head_flow     = 0;
            head_lost     = 0;
            previous_take = -1;
        end else begin
            // decision of the request taken two cycles before
            if (decided.size() != 0 && decided[0].take + 2 == cycle) begin
                taken_t request;
                longint raw;
                longint bounded;
                request = decided.pop_front();
                if (!(s3_request.valid && s3_request.source == SOURCE_NEW &&
                      s3_request.tag == request.tag && s3_request.port == request.port)) begin
                    violation($sformatf("request of port %0d tag %h is not in S3 two cycles after the entry mux",
                                        request.port, request.tag));
                end
                raw     = cycle - request.arrival;
                bounded = raw - request.flow;
                if (trace && raw > 3) begin
                    $display("LATENCY %m cycle %0d port %0d tag %h: arrival %0d, take %0d, %0d cycles, %0d left out, %0d lost",
                             cycle, request.port, request.tag, request.arrival, request.take, raw, request.flow,
                             request.lost);
                end
                tag_count++;
                if (raw > tag_raw_worst) tag_raw_worst = int'(raw);
                if (bounded > tag_worst) tag_worst = int'(bounded);
                if (request.lost > tag_lost_worst) tag_lost_worst = int'(request.lost);
                if (bounded > tag_bound) begin
                    violation($sformatf("port %0d tag %h decided %0d cycles after the input register, %0d of them bounded (limit %0d)",
                                        request.port, request.tag, raw, bounded, tag_bound));
                end
            end

            // the head of the input buffer
            if (input_valid && waiting.size() != 0) begin
                if (input_take) begin
                    taken_t request;
                    longint behind;
                    request.arrival = waiting[0].arrival;
                    request.tag     = waiting[0].tag;
                    request.port    = waiting[0].port;
                    request.take    = cycle;
                    // cycles behind the older request, then flow control at the head
                    behind          = (previous_take >= request.arrival + 1) ? previous_take - request.arrival : 0;
                    request.flow    = behind + head_flow + head_lost;
                    request.lost    = head_lost;
                    decided.push_back(request);
                    void'(waiting.pop_front());
                    previous_take = cycle;
                    head_flow     = 0;
                    head_lost     = 0;
                end else if (!link_ready || !resources_ok) begin
                    head_flow++;
                end else if (fill_take || (write_slot_hold && input_needs_write)) begin
                    head_lost++;
                end
            end else if (input_valid) begin
                violation("input buffer holds a request that the monitor did not see arrive");
            end

            if (in_valid) begin
                arrival_t request;
                request.arrival = cycle;
                request.tag     = in_tag;
                request.port    = in_port;
                waiting.push_back(request);
            end
        end
        cycle++;
    end

    // ========================================================================
    // Figures
    // ========================================================================

    final begin
        if (!reported) begin
            reported = 1'b1;
            $display("latency: %0d wakes (%0d with the head already in the pipeline), %0d tag-cache decisions",
                     wake_count, wake_in_flight, tag_count);
            if (wake_worst >= 0) begin
                if (wake_raw_where != "") $display("latency: longest wake in %s", wake_raw_where);
                $display("FIGURE wake_to_replay_cycles %0d", wake_worst);
                $display("FIGURE wake_to_replay_raw_cycles %0d", wake_raw_worst);
                $display("FIGURE wake_to_replay_in_budget_cycles %0d", wake_kept_worst);
            end
            if (tag_worst >= 0) begin
                $display("FIGURE tag_decision_cycles %0d", tag_worst);
                $display("FIGURE tag_decision_raw_cycles %0d", tag_raw_worst);
                $display("FIGURE tag_decision_lost_cycles %0d", tag_lost_worst);
            end
            if (violations != 0) $display("BENCH FAIL latency: %0d bounds exceeded", violations);
        end
    end

endmodule

// One monitor in every slice
bind femc_bank femc_tb_latency u_latency (
    .clk                (clk),
    .reset_n            (reset_n),
    .link_ready         (link_ready),
    .in_valid           (in_valid),
    .in_tag             (in_tag),
    .in_port            (in_port),
    .input_valid        (u_entry.input_valid),
    .input_take         (u_entry.input_take),
    .input_needs_read   (u_entry.input_needs_read),
    .input_needs_write  (u_entry.input_needs_write),
    .response_available (response_available),
    .read_available     (read_available),
    .tracker_available  (tracker_available),
    .write_available    (write_available),
    .write_slot_hold    (write_slot_hold),
    .fill_take          (fill_take),
    .replay_valid       (replay_valid),
    .replay_take        (replay_take),
    .replay_request     (replay_request),
    .s3_request         (s3_request),
    .s4_effect          (s4_effect)
);

// ============================================================================
// femc_tb_latency.sv : wake-to-replay and tag-decision latency monitor
// ============================================================================

`timescale 1ns/1ps

package femc_tb_latency_pkg;

    // worst figures over the four slices
    int     wake_worst      = -1;
    int     wake_raw_worst  = -1;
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

    initial begin
        if (!$value$plusargs("wake_replay_bound=%d", wake_bound)) wake_bound = 7;
        if (!$value$plusargs("tag_decision_bound=%d", tag_bound)) tag_bound = 5;
    end

    longint cycle = 0;

    function automatic void violation(string text);
        violations++;
        $display("ERROR cycle %0d: %m: %s", cycle, text);
        $error("latency bound exceeded");
    endfunction

    // ========================================================================
    // Wake to replay
    // ========================================================================

    // A flip is seen in S4, one cycle after its decision in S3. The bounded
    // count takes only the cycles in which no replay is at the entry mux.
    // A cycle in which a replay waits there belongs to the mux's priority
    // (new input and fill returns first in the base revision, then older
    // replays) and is left out.
    longint flip_cycle     [256][$];
    longint flip_held      [256][$];
    longint flip_ahead     [256][$];
    longint flip_empty     [256][$];
    longint last_take      [256];
    longint held_total     = 0;
    longint ahead_total    = 0;
    longint empty_total    = 0;
    bit     held_previous  = 1'b0;
    bit     ahead_previous = 1'b0;
    bit     empty_previous = 1'b0;
    bit     trace;

    initial trace = $test$plusargs("latency_trace");

    initial begin
        foreach (last_take[entry]) last_take[entry] = -10;
    end

    always @(posedge clk) begin
        if (reset_n !== 1'b1) begin
            foreach (flip_cycle[entry]) begin
                flip_cycle[entry].delete();
                flip_held[entry].delete();
                flip_ahead[entry].delete();
                flip_empty[entry].delete();
                last_take[entry] = -10;
            end
            held_previous  = 1'b0;
            ahead_previous = 1'b0;
            empty_previous = 1'b0;
        end else begin
            // flips decided in the cycle before
            if (s4_effect.valid && s4_effect.event_wake) begin
                int     entry;
                longint flip;
                entry = s4_effect.spec_wake ? int'(s4_effect.spec_entry) : int'(s4_effect.wake_entry);
                flip  = cycle - 1;
                wake_count++;
                if (last_take[entry] >= flip - 1) begin
                    // the head was already past the entry mux and is decided after the flip
                    wake_in_flight++;
                    if (wake_worst < 0) wake_worst = 0;
                    if (wake_raw_worst < 0) wake_raw_worst = 0;
                end else begin
                    flip_cycle[entry].push_back(flip);
                    flip_held[entry].push_back(held_total - (held_previous ? 1 : 0));
                    flip_ahead[entry].push_back(ahead_total - (ahead_previous ? 1 : 0));
                    flip_empty[entry].push_back(empty_total - (empty_previous ? 1 : 0));
                end
            end

            // the first replay of the entry ends every open wake of it
            if (replay_take) begin
                int entry;
                entry = int'(replay_request.entry);
                while (flip_cycle[entry].size() != 0) begin
                    longint raw;
                    longint held;
                    longint ahead;
                    longint bounded;
                    raw     = cycle - flip_cycle[entry].pop_front();
                    held    = held_total - flip_held[entry].pop_front();
                    ahead   = ahead_total - flip_ahead[entry].pop_front();
                    bounded = empty_total - flip_empty[entry].pop_front();
                    if (trace) begin
                        $display("LATENCY %m cycle %0d wake of entry %0d: %0d cycles, %0d held, %0d ahead, %0d bounded",
                                 cycle, entry, raw, held, ahead, bounded);
                    end
                    if (raw > wake_raw_worst) wake_raw_worst = int'(raw);
                    if (bounded > wake_worst) wake_worst = int'(bounded);
                    if (bounded > wake_bound) begin
                        violation($sformatf("entry %0d replayed %0d cycles after its flip, %0d of them bounded (limit %0d)",
                                            entry, raw, bounded, wake_bound));
                    end
                end
                last_take[entry] = cycle;
            end

            held_previous  = replay_valid && !replay_take;
            ahead_previous = replay_take;
            empty_previous = !replay_valid;
            if (held_previous) held_total++;
            if (ahead_previous) ahead_total++;
            if (empty_previous) empty_total++;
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
                $display("FIGURE wake_to_replay_cycles %0d", wake_worst);
                $display("FIGURE wake_to_replay_raw_cycles %0d", wake_raw_worst);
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

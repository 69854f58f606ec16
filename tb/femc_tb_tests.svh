// ============================================================================
// femc_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

    // ========================================================================
    // Run settings
    // ========================================================================

    // about twice the cycles that each run takes
    function automatic longint watchdog_cycles();
        case (test_name)
            "nack":         return 34000;
            "workload":     return 300000;
            "sync":         return 9000;
            "fetch_add":    return 16000;
            "replay":       return 7000;
            "fabric_reset": return 12000;
            "ecc":          return 34000;
            "hazards":      return 15000;
            "core_reset":   return 16000;
            "credits":      return 24000;
            "barrier_hotspot": return 42000;
            "replay_hold":  return 7000;
            default:        return 8000;
        endcase
    endfunction

    function automatic real watchdog_ns();
        return real'(watchdog_cycles()) * core_period_ns + 100.0;
    endfunction

    function automatic void set_latency(int cycles);
        dram_latency_min = cycles;
        dram_latency_max = cycles;
    endfunction

    // +dram_latency=N replaces the round trip chosen here. The random run
    // draws its own range later and keeps it.
    task automatic set_link_options();
        int latency;
        case (test_name)
            "opcodes", "fetch_add", "credits": set_latency(40);
            "core_reset":                       set_latency(60);
            "workload", "random":               set_latency(64);
            default:                            set_latency(24);
        endcase
        if ($value$plusargs("dram_latency=%d", latency)) begin
            set_latency(latency);
            $display("DRAM round trip %0d cycles from +dram_latency", latency);
        end
    endtask

    task automatic run_test();
        case (test_name)
            "opcodes":      test_opcodes();
            "sync":         test_sync();
            "fetch_add":    test_fetch_add();
            "hazards":      test_hazards();
            "nack":         test_nack();
            "ecc":          test_ecc();
            "credits":      test_credits();
            "core_reset":   test_core_reset();
            "fabric_reset": test_fabric_reset();
            "replay":       test_replay();
            "workload":     test_workload();
            "random":       test_random();
            "xcheck":       test_xcheck();
            "barrier_hotspot": test_barrier_hotspot();
            "replay_hold":  test_replay_hold();
            default:        fail($sformatf("unknown test '%s'", test_name));
        endcase
    endtask

    // ========================================================================
    // Common tasks
    // ========================================================================

    int data_serial = 0;

    function automatic bit [63:0] fresh_value();
        data_serial++;
        return {8'hA5, 24'(data_serial * 7919), 32'(data_serial)};
    endfunction

    // Seeded draws, the same in every simulator
    int unsigned draw_state = 32'h1;

    function automatic void seed_draws(int unsigned stream);
        draw_state = (32'(seed) * 32'h9E37_79B9) ^ stream;
        if (draw_state == 0) draw_state = 32'h1;
    endfunction

    function automatic int unsigned draw(int unsigned range);
        draw_state ^= draw_state << 13;
        draw_state ^= draw_state >> 17;
        draw_state ^= draw_state << 5;
        return draw_state % range;
    endfunction

    // Give a word that no request has used yet a value, in the DRAM model
    // and the scoreboard alike.
    function automatic void preload(bit [39:0] address, bit [63:0] value);
        corrupt_stored(bank_of(address), key_of(address), secded_encode(value));
    endfunction

    // Response credits one cycle after the flit and DRAM command credits one
    // cycle after the command, at the pins. Credits are spent as by default.
    task automatic fast_partners();
        router_spend_delay  = 2;
        router_credit_delay = 1;
        dram_credit_delay   = 0;
        dram_return_delay   = 2;
    endtask

    task automatic default_partners();
        router_spend_delay  = 2;
        router_credit_delay = 2;
        dram_credit_delay   = 3;
        dram_return_delay   = 2;
    endtask

    // every partner at its budget
    task automatic budget_partners();
        router_spend_delay  = 12;
        router_credit_delay = 13;
        dram_credit_delay   = 9;
        dram_return_delay   = 4;
    endtask

    // install a line with every word empty and zero
    function automatic void prewarm(int port, int bank, bit [31:0] line);
        void'(send(port, OP_STORE_EMPTY, word_address(bank, line, 0), 64'd0));
    endfunction

    function automatic void expect_value(int id, bit [3:0] status, bit [63:0] data, string what);
        if (sb.requests[id].state != ANSWERED) begin
            fail($sformatf("%s: port %0d tag %h %s not answered", what, sb.requests[id].port,
                           sb.requests[id].tag, opcode_name(sb.requests[id].opcode)));
        end else if (sb.requests[id].status != status || sb.requests[id].response_data != data) begin
            fail($sformatf("%s: port %0d tag %h %s answered status %0d data %h, expected status %0d data %h", what, sb.requests[id].port, sb.requests[id].tag,
                           opcode_name(sb.requests[id].opcode), sb.requests[id].status,
                           sb.requests[id].response_data, status, data));
        end
    endfunction

    task automatic drain(int limit = 6000);
        longint start;
        start = cycle;
        while (sb.unanswered() != 0 || !routers_empty()) begin
            wait_cycles(16);
            if (cycle - start > limit) begin
                fail($sformatf("%s: %0d requests unanswered after %0d cycles", phase_name,
                               sb.unanswered(), limit));
                break;
            end
        end
        quiesce(30);
    endtask

    function automatic longint sent_total();
        longint total;
        total = 0;
        for (int port = 0; port < PORTS; port++) total += router_sent[port];
        return total;
    endfunction

    // entry-mux passes of the four slices over the last measured stream
    longint window_entries [3];
    longint window_cycles;

    // Requests accepted per cycle while the queued stream drains, between
    // the first and last tenth of it so that ramp-up and tail are left out.
    task automatic measure_rate(longint queued, output real rate);
        longint base;
        longint low_mark;
        longint high_mark;
        longint start_cycle;
        longint end_cycle;
        longint limit;
        longint first_entries [3];
        base      = sent_total();
        low_mark  = base + queued / 10;
        high_mark = base + queued - queued / 10;
        limit     = cycle + 20 * queued + 2000;
        while (sent_total() < low_mark && cycle < limit) @(posedge core_clk);
        start_cycle   = cycle;
        low_mark      = sent_total();
        first_entries = entries_taken;
        while (sent_total() < high_mark && cycle < limit) @(posedge core_clk);
        end_cycle = cycle;
        foreach (window_entries[index]) window_entries[index] = entries_taken[index] - first_entries[index];
        window_cycles = end_cycle - start_cycle;
        if (cycle >= limit || end_cycle == start_cycle) begin
            fail($sformatf("%s: stream of %0d requests did not drain", phase_name, queued));
            rate = 0.0;
        end else begin
            rate = real'(sent_total() - low_mark) / real'(end_cycle - start_cycle);
        end
    endtask

    // Requests accepted per cycle over a window that begins after the
    // warm-up, counted from the call. Every router must still hold requests
    // at the end of the window, or the stream was too short.
    task automatic measure_window(int warmup, int window, output real rate);
        longint first;
        wait_cycles(warmup);
        first = sent_total();
        wait_cycles(window);
        rate = real'(sent_total() - first) / real'(window);
        for (int port = 0; port < PORTS; port++) begin
            if (router_waiting(port) == 0) begin
                fail($sformatf("%s: port %0d ran out of requests inside the window", phase_name, port));
            end
        end
    endtask

    // ========================================================================
    // opcodes
    // ========================================================================

    task automatic test_opcodes();
        bit [31:0] data;
        bit        response;
        bit [39:0] word [PORTS][BANKS];
        bit [11:0] unmapped [6] = '{12'h014, 12'h0F8, 12'h12C, 12'h1EC, 12'h200, 12'hFFC};

        phase("registers after reset");
        wait_cycles(40);
        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_CTRL, 32'd1);
        check_error_capture();
        check_counters("after reset", 11'b100_1000_0001);
        foreach (unmapped[index]) expect_register(unmapped[index], 32'd0);

        ahb_write(REG_ID, 32'h0, response);
        if (response) fail("write to ID answered ERROR");
        ahb_write(REG_ERR_STATUS, 32'hFFFF_FFFF, response);
        ahb_write(12'h104, 32'h1234_5678, response);
        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_ERR_STATUS, 32'd0);
        expect_register(12'h104, 32'd0);

        for (int size = 0; size < 4; size++) begin
            if (size == 2) continue;
            ahb_read(REG_ID, data, response, 3'(size));
            if (!response) fail($sformatf("read of size %0d not answered ERROR", size));
            ahb_write(REG_CTRL, 32'd0, response, 3'(size));
            if (!response) fail($sformatf("write of size %0d not answered ERROR", size));
        end
        expect_register(REG_CTRL, 32'd1);
        begin
            bit aborted;
            u_ahb.transfer(1'b1, REG_CTRL, 32'd0, 3'd2, data, response, aborted, 1'b0);
            if (aborted || response) fail("unselected transfer not answered OKAY");
            u_ahb.transfer(1'b1, REG_CTRL, 32'd0, 3'd2, data, response, aborted, 1'b1, 2'b01);
            if (aborted || response) fail("BUSY transfer not answered OKAY");
            u_ahb.transfer(1'b0, REG_ID, 32'd0, 3'd2, data, response, aborted, 1'b1, 2'b11);
            if (aborted || response || data != ID_VALUE) fail($sformatf("SEQ read of ID gave %h", data));
        end
        expect_register(REG_CTRL, 32'd1);

        phase("plain operations and fetch-and-add on every port and bank");
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                word[port][bank] = word_address(bank, line_at(fresh_set(bank), 1), (port + bank) % 8);
                prewarm(port, bank, word[port][bank][39:8]);
            end
        end
        settle();
        for (int step = 0; step < 7; step++) begin
            for (int port = 0; port < PORTS; port++) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                    case (step)
                        0, 2, 4, 6: void'(send(port, OP_LOAD, word[port][bank]));
                        1:          void'(send(port, OP_STORE, word[port][bank], fresh_value()));
                        3:          void'(send(port, OP_FETCH_ADD, word[port][bank], 64'h0000_0100_0000_0011));
                        default:    void'(send(port, OP_FETCH_ADD, word[port][bank], 64'hFFFF_FFFF_FFFF_FFFF));
                    endcase
                end
            end
        end
        settle();

        phase("synchronizing operations on every port and bank");
        for (int step = 0; step < 10; step++) begin
            for (int port = 0; port < PORTS; port++) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                    bit [39:0] address;
                    address = word[port][bank];
                    case (step)
                        0: void'(send(port, OP_STORE_FULL, address, fresh_value()));
                        1: void'(send(port, OP_LOAD_FE, address));
                        2: void'(send(port, OP_STORE_EF, address, fresh_value()));
                        3: void'(send(port, OP_LOAD_FE, address));
                        4: void'(send(port, OP_STORE_EMPTY, address, fresh_value()));
                        5: void'(send(port, OP_LOAD, address));
                        6: void'(send(port, OP_STORE_EF, address, fresh_value()));
                        7: void'(send(port, OP_STORE_FULL, address, fresh_value()));
                        8: void'(send(port, OP_LOAD_FE, address));
                        default: void'(send(port, OP_LOAD, address));
                    endcase
                end
            end
        end
        settle();

        phase("undefined opcodes and misaligned addresses");
        for (int opcode = 7; opcode < 16; opcode++) begin
            void'(send(opcode % 4, 4'(opcode), word[opcode % 4][opcode % 4], fresh_value()));
        end
        for (int opcode = 0; opcode < 7; opcode++) begin
            void'(send(opcode % 4, 4'(opcode), word[opcode % 4][(opcode + 1) % 4] | 40'(opcode + 1),
                       fresh_value()));
        end
        settle();

        phase("counter enable and clear");
        write_ctrl(32'd0);
        expect_register(REG_CTRL, 32'd0);
        for (int port = 0; port < PORTS; port++) begin
            void'(send(port, OP_LOAD, word[port][0]));
            void'(send(port, OP_STORE_FULL, word[port][1], fresh_value()));
            void'(send(port, OP_FETCH_ADD, word[port][2], 64'd5));
            void'(send(port, 4'd12, word[port][3]));
        end
        settle();
        check_counters("while counting is off", 11'b000_0000_1111);
        write_ctrl(32'd1);
        write_ctrl(32'd3);
        expect_register(REG_CTRL, 32'd1);
        check_counters("after clear", 11'b100_1000_0011);
        write_ctrl(32'd5);
        expect_register(REG_CTRL, 32'd1);
        for (int port = 0; port < PORTS; port++) begin
            void'(send(port, OP_LOAD_FE, word[port][1]));
            void'(send(port, OP_LOAD, word[port][2]));
        end
        settle();
    endtask

    // ========================================================================
    // sync
    // ========================================================================

    task automatic check_same_values(int readers [$], bit [63:0] written [$], string what);
        bit [63:0] seen [$];
        foreach (readers[index]) begin
            int id;
            id = readers[index];
            if (sb.requests[id].state != ANSWERED) begin
                fail($sformatf("%s: tag %h not answered", what, sb.requests[id].tag));
                return;
            end
            if (sb.requests[id].status != ST_OK) begin
                fail($sformatf("%s: tag %h status %0d", what, sb.requests[id].tag,
                               sb.requests[id].status));
            end
            seen.push_back(sb.requests[id].response_data);
        end
        seen.sort();
        written.sort();
        if (seen != written) fail($sformatf("%s: values read are not the values written", what));
    endtask

    task automatic test_sync();
        bit [39:0] fifo_word [BANKS];
        bit [39:0] full_word [BANKS];
        bit [39:0] hot_word  [BANKS];
        bit [39:0] lock_word [BANKS];
        bit [39:0] evict_word[BANKS];
        bit [39:0] twice_word[BANKS];
        bit [39:0] append_word[BANKS];
        bit [39:0] filler    [BANKS];
        int        waiter    [BANKS][2];
        int        readers   [$];
        bit [63:0] written   [$];

        phase("parking and waking of both kinds, FIFO across ports");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            line = line_at(fresh_set(bank), 1);
            fifo_word[bank]   = word_address(bank, line, 2);
            full_word[bank]   = word_address(bank, line, 5);
            hot_word[bank]    = word_address(bank, line, 7);
            append_word[bank] = word_address(bank, line, 1);
            filler[bank]      = word_address(bank, line_at(fresh_set(bank), 1), 0);
            prewarm(bank, bank, line);
            void'(send(bank, OP_STORE_FULL, full_word[bank], fresh_value()));
        end
        settle();
        for (int round = 0; round < 3; round++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                void'(send((bank + round) % 4, OP_LOAD_FE, fifo_word[bank]));
                void'(send((bank + round) % 4, OP_STORE_EF, full_word[bank], fresh_value()));
            end
            wait_cycles(24);
        end
        for (int round = 0; round < 4; round++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                if (round < 3) void'(send((bank + 3) % 4, OP_STORE_EF, fifo_word[bank], fresh_value()));
                void'(send((bank + 3) % 4, OP_LOAD_FE, full_word[bank]));
            end
            wait_cycles(24);
        end
        settle();

        phase("16 LOAD_FE then 16 STORE_EF on one word, one port");
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int index = 0; index < 16; index++) void'(send(bank, OP_LOAD_FE, hot_word[bank]));
            for (int index = 0; index < 16; index++) begin
                void'(send(bank, OP_STORE_EF, hot_word[bank], fresh_value()));
            end
        end
        settle();

        phase("16 LOAD_FE then 16 STORE_EF on one word from every port");
        for (int pass = 0; pass < 2; pass++) begin
            bit [39:0] shared;
            int        bank;
            bank = pass + 1;
            readers.delete();
            written.delete();
            // the second pass starts on a line that is not cached
            shared = word_address(bank, line_at(fresh_set(bank), 1), 3);
            if (pass == 0) begin
                prewarm(0, bank, shared[39:8]);
                settle();
            end
            for (int index = 0; index < 4; index++) begin
                for (int port = 0; port < PORTS; port++) begin
                    readers.push_back(send(port, OP_LOAD_FE, shared, 64'd0, FREE));
                end
            end
            wait_cycles(40);
            for (int index = 0; index < 4; index++) begin
                for (int port = 0; port < PORTS; port++) begin
                    bit [63:0] value;
                    value = fresh_value();
                    written.push_back(value);
                    void'(send(port, OP_STORE_EF, shared, value, FREE));
                end
            end
            drain();
            check_same_values(readers, written, "LOAD_FE from every port");
        end

        phase("appends in every cycle between wake and proceed");
        for (int bank = 0; bank < BANKS; bank++) begin
            void'(send(bank, OP_LOAD_FE, append_word[bank]));
        end
        wait_cycles(30);
        for (int bank = 0; bank < BANKS; bank++) begin
            void'(send((bank + 1) % 4, OP_STORE_EF, append_word[bank], fresh_value()));
            for (int index = 0; index < 8; index++) begin
                void'(send((bank + 2) % 4, OP_LOAD_FE, append_word[bank]));
            end
        end
        wait_cycles(60);
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int index = 0; index < 8; index++) begin
                void'(send((bank + 1) % 4, OP_STORE_EF, append_word[bank], fresh_value()));
            end
        end
        settle();

        phase("woken waiter meets a fetch-and-add lock");
        for (int bank = 0; bank < BANKS; bank++) begin
            lock_word[bank] = word_address(bank, line_at(fresh_set(bank), 1), 4);
            prewarm(bank, bank, lock_word[bank][39:8]);
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            waiter[bank][0] = send(bank, OP_LOAD_FE, lock_word[bank], 64'd0, FREE);
        end
        wait_cycles(20);
        for (int bank = 0; bank < BANKS; bank++) begin
            waiter[bank][1] = send(bank, OP_LOAD_FE, lock_word[bank], 64'd0, FREE);
        end
        wait_cycles(30);
        begin
            int        store_id [BANKS];
            int        add_id   [BANKS];
            bit [63:0] stored   [BANKS];
            for (int bank = 0; bank < BANKS; bank++) begin
                stored[bank]   = fresh_value();
                store_id[bank] = send((bank + 1) % 4, OP_STORE_FULL, lock_word[bank], stored[bank], FREE);
                add_id[bank]   = send((bank + 1) % 4, OP_FETCH_ADD, lock_word[bank], 64'd1000, FREE);
            end
            quiesce(60);
            for (int bank = 0; bank < BANKS; bank++) begin
                expect_value(store_id[bank], ST_OK, 64'd0, "STORE_FULL ahead of the lock");
                expect_value(add_id[bank], ST_OK, stored[bank], "FETCH_ADD that takes the lock");
                expect_value(waiter[bank][0], ST_OK, stored[bank] + 64'd1000,
                             "head waiter woken before the lock");
                if (sb.requests[waiter[bank][1]].state == ANSWERED) begin
                    fail("second waiter answered with no second flip");
                end
            end
            for (int bank = 0; bank < BANKS; bank++) begin
                stored[bank] = fresh_value();
                void'(send(bank, OP_STORE_EF, lock_word[bank], stored[bank], FREE));
            end
            drain();
            for (int bank = 0; bank < BANKS; bank++) begin
                expect_value(waiter[bank][1], ST_OK, stored[bank], "second waiter");
            end
        end

        phase("woken waiter meets an eviction");
        for (int bank = 0; bank < BANKS; bank++) begin
            evict_word[bank] = word_address(bank, line_at(fresh_set(bank), 1), 6);
            prewarm(bank, bank, evict_word[bank][39:8]);
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            void'(send(bank, OP_LOAD_FE, evict_word[bank]));
            void'(send(bank, OP_LOAD_FE, evict_word[bank]));
        end
        wait_cycles(30);
        for (int bank = 0; bank < BANKS; bank++) begin
            int port;
            port = (bank + 1) % 4;
            void'(send(port, OP_STORE_FULL, evict_word[bank], fresh_value()));
            for (int tag = 2; tag < 10; tag++) begin
                void'(send(port, OP_STORE_EMPTY,
                           word_address(bank, line_at(evict_word[bank][14:8], tag), 0), 64'd0));
            end
            for (int index = 0; index < 150; index++) begin
                void'(send(port, OP_LOAD, word_address(bank, line_at(64 + index % 32, 30), index % 8)));
            end
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            void'(send(bank, OP_STORE_EF, evict_word[bank], fresh_value()));
        end
        settle();

        phase("second flip while the head is in replay");
        for (int bank = 0; bank < BANKS; bank++) begin
            twice_word[bank] = word_address(bank, line_at(fresh_set(bank), 1), 0);
            prewarm(bank, bank, twice_word[bank][39:8]);
        end
        settle();
        begin
            bit [63:0] full_values [BANKS][$];
            for (int bank = 0; bank < BANKS; bank++) begin
                waiter[bank][0] = send(bank, OP_LOAD_FE, twice_word[bank], 64'd0, FREE);
            end
            wait_cycles(10);
            for (int bank = 0; bank < BANKS; bank++) begin
                waiter[bank][1] = send(bank, OP_LOAD_FE, twice_word[bank], 64'd0, FREE);
            end
            wait_cycles(30);
            for (int bank = 0; bank < BANKS; bank++) begin
                int port;
                port = (bank + 1) % 4;
                full_values[bank].push_back(fresh_value());
                void'(send(port, OP_STORE_FULL, twice_word[bank], full_values[bank][$], FREE));
                void'(send(port, OP_STORE_EMPTY, twice_word[bank], fresh_value(), FREE));
                full_values[bank].push_back(fresh_value());
                void'(send(port, OP_STORE_FULL, twice_word[bank], full_values[bank][$], FREE));
                for (int index = 0; index < 20; index++) begin
                    void'(send(port, OP_LOAD, word_address(bank, filler[bank][39:8], index % 8)));
                end
            end
            wait_cycles(40);
            for (int bank = 0; bank < BANKS; bank++) begin
                int port;
                port = (bank + 1) % 4;
                full_values[bank].push_back(fresh_value());
                void'(send(port, OP_STORE_FULL, twice_word[bank], full_values[bank][$], FREE));
                for (int index = 0; index < 20; index++) begin
                    void'(send(port, OP_LOAD, word_address(bank, filler[bank][39:8], index % 8)));
                end
            end
            quiesce(60);
            for (int attempt = 0; attempt < 4; attempt++) begin
                bit waiting;
                waiting = 1'b0;
                for (int bank = 0; bank < BANKS; bank++) begin
                    if (sb.requests[waiter[bank][0]].state != ANSWERED ||
                        sb.requests[waiter[bank][1]].state != ANSWERED) begin
                        waiting = 1'b1;
                        full_values[bank].push_back(fresh_value());
                        void'(send((bank + 1) % 4, OP_STORE_EMPTY, twice_word[bank], 64'd0, FREE));
                        void'(send((bank + 1) % 4, OP_STORE_FULL, twice_word[bank],
                                   full_values[bank][$], FREE));
                    end
                end
                if (!waiting) break;
                quiesce(60);
            end
            for (int bank = 0; bank < BANKS; bank++) begin
                bit [63:0] first;
                bit [63:0] second;
                if (sb.requests[waiter[bank][0]].state != ANSWERED ||
                    sb.requests[waiter[bank][1]].state != ANSWERED) begin
                    fail($sformatf("bank %0d: a waiter is left after repeated flips", bank));
                    continue;
                end
                first  = sb.requests[waiter[bank][0]].response_data;
                second = sb.requests[waiter[bank][1]].response_data;
                if (!(first inside {full_values[bank]}) || !(second inside {full_values[bank]}) ||
                    first == second) begin
                    fail($sformatf("bank %0d: waiters read %h and %h", bank, first, second));
                end
            end
        end
        settle();

        // The STORE_EMPTY passes the entry mux the cycle after the STORE_FULL,
        // before the woken head can, so the head finds its bit wrong and stays.
        phase("woken waiter finds its bit wrong again");
        begin
            bit [39:0] word   [BANKS];
            bit [63:0] second [BANKS];
            int        head   [BANKS];
            for (int bank = 0; bank < BANKS; bank++) begin
                word[bank] = word_address(bank, line_at(fresh_set(bank), 1), 5);
                prewarm(bank, bank, word[bank][39:8]);
            end
            settle();
            for (int bank = 0; bank < BANKS; bank++) begin
                head[bank] = send(bank, OP_LOAD_FE, word[bank], 64'd0, FREE);
            end
            wait_cycles(30);
            for (int bank = 0; bank < BANKS; bank++) begin
                int port;
                port = (bank + 1) % 4;
                void'(send(port, OP_STORE_FULL, word[bank], fresh_value(), FREE));
                void'(send(port, OP_STORE_EMPTY, word[bank], fresh_value(), FREE));
            end
            quiesce(60);
            for (int bank = 0; bank < BANKS; bank++) begin
                if (sb.requests[head[bank]].state == ANSWERED) begin
                    fail($sformatf("bank %0d: head answered although its word was emptied first", bank));
                end
                second[bank] = fresh_value();
                void'(send((bank + 1) % 4, OP_STORE_FULL, word[bank], second[bank], FREE));
            end
            settle();
            for (int bank = 0; bank < BANKS; bank++) begin
                expect_value(head[bank], ST_OK, second[bank], "head woken twice");
            end
        end
    endtask

    // ========================================================================
    // fetch_add
    // ========================================================================

    task automatic test_fetch_add();
        localparam bit [63:0] STEP = 64'h0000_0001_0000_0003;
        bit [39:0] counter_word;
        bit [39:0] parked [$];
        int        adds [$];
        bit [63:0] old_values [$];
        bit [39:0] words [$];
        real       rate;

        phase("hot counter of 64 threads");
        counter_word = word_address(0, line_at(fresh_set(0), 1), 1);
        for (int thread = 0; thread < 16; thread++) begin
            for (int port = 0; port < PORTS; port++) begin
                adds.push_back(send(port, OP_FETCH_ADD, counter_word, STEP, FREE));
            end
        end
        drain();
        foreach (adds[index]) begin
            if (sb.requests[adds[index]].status != ST_OK) fail("hot counter: status not OK");
            old_values.push_back(sb.requests[adds[index]].response_data);
        end
        old_values.sort();
        foreach (old_values[index]) begin
            if (old_values[index] != STEP * 64'(index)) begin
                fail($sformatf("hot counter: old value %0d is %h, expected %h", index,
                               old_values[index], STEP * 64'(index)));
                break;
            end
        end
        begin
            int final_id;
            final_id = send(1, OP_LOAD, counter_word, 64'd0, FREE);
            drain();
            expect_value(final_id, ST_OK, STEP * 64, "hot counter total");
        end
        $display("hot counter: %0d DRAM reads for 64 FETCH_ADD", dram_reads_of(0, key_of(counter_word)));
        if (dram_reads_of(0, key_of(counter_word)) > 9) begin
            fail($sformatf("hot counter: %0d DRAM reads, so FETCH_ADDs were not combined",
                           dram_reads_of(0, key_of(counter_word))));
        end

        phase("requests parked on a lock");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [39:0] plain_word;
            bit [39:0] sync_word;
            plain_word = word_address(bank, line_at(fresh_set(bank), 1), 2);
            sync_word  = word_address(bank, line_at(fresh_set(bank), 1), 3);
            prewarm(bank, bank, sync_word[39:8]);
            void'(send(bank, OP_STORE, plain_word, fresh_value()));
            void'(send(bank, OP_FETCH_ADD, plain_word, 64'd5));
            void'(send(bank, OP_LOAD, plain_word));
            void'(send(bank, OP_STORE, plain_word, fresh_value()));
            void'(send(bank, OP_FETCH_ADD, plain_word, 64'd1));
            void'(send(bank, OP_FETCH_ADD, plain_word, 64'd2));
            void'(send(bank, OP_LOAD, plain_word));
            void'(send(bank, OP_FETCH_ADD, sync_word, 64'd7));
            void'(send(bank, OP_LOAD_FE, sync_word));
            void'(send(bank, OP_STORE_EF, sync_word, fresh_value()));
        end
        settle();

        phase("100 parked addresses in every bank and sustained FETCH_ADD");
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int line = 0; line < 13; line++) begin
                bit [31:0] line_number;
                line_number = line_at(fresh_set(bank), 1);
                prewarm(bank, bank, line_number);
                for (int word = 0; word < 8; word++) begin
                    if (line * 8 + word < 100) parked.push_back(word_address(bank, line_number, word));
                end
            end
        end
        settle();
        foreach (parked[index]) void'(send(bank_of(parked[index]), OP_LOAD_FE, parked[index]));
        quiesce(40);
        for (int index = 0; index < 250; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                int bank;
                bank = (port + index) % 4;
                void'(send(port, OP_FETCH_ADD,
                           word_address(bank, 32'h0010_0000 + 32'(index), port * 2), 64'(index + 1)));
            end
        end
        measure_rate(1000, rate);
        $display("FIGURE fetch_add_parked_requests_per_cycle %0.3f", rate);
        if (rate < 3.2) fail($sformatf("sustained FETCH_ADD at %0.3f requests per cycle", rate));
        settle();
        foreach (parked[index]) void'(send((bank_of(parked[index]) + 2) % PORTS, OP_STORE_EF, parked[index], fresh_value()));
        settle();

        // Combining walks over lock lists that hold LOADs and STOREs
        // between the FETCH_ADDs, in every bank.
        phase("hot counters with parked LOAD and STORE in every bank");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [39:0] hot_word;
            int        hot_adds [$];
            int        hot_loads [$];
            hot_word = word_address(bank, line_at(fresh_set(bank), 1), 5);
            void'(send(bank, OP_STORE, hot_word, 64'd0, FREE));
            drain();
            for (int thread = 0; thread < 6; thread++) begin
                for (int port = 0; port < PORTS; port++) begin
                    if ((thread + port) % 3 == 2) hot_loads.push_back(send(port, OP_LOAD, hot_word, 64'd0, FREE));
                    else hot_adds.push_back(send(port, OP_FETCH_ADD, hot_word, STEP, FREE));
                end
            end
            drain();
            old_values.delete();
            foreach (hot_adds[index]) begin
                if (sb.requests[hot_adds[index]].status != ST_OK) fail("hot counter with loads: status not OK");
                old_values.push_back(sb.requests[hot_adds[index]].response_data);
            end
            old_values.sort();
            foreach (old_values[index]) begin
                if (old_values[index] != STEP * 64'(index)) begin
                    fail($sformatf("hot counter of bank %0d: old value %0d is %h, expected %h", bank,
                                   index, old_values[index], STEP * 64'(index)));
                    break;
                end
            end
            foreach (hot_loads[index]) begin
                bit [63:0] seen;
                seen = sb.requests[hot_loads[index]].response_data;
                if (sb.requests[hot_loads[index]].status != ST_OK || seen % STEP != 0 ||
                    seen > STEP * 64'(hot_adds.size())) begin
                    fail($sformatf("hot counter of bank %0d: LOAD saw %h", bank, seen));
                end
            end
            begin
                int final_id;
                final_id = send((bank + 1) % PORTS, OP_LOAD, hot_word, 64'd0, FREE);
                drain();
                expect_value(final_id, ST_OK, STEP * 64'(hot_adds.size()), "hot counter with loads");
            end
        end

        phase("a request meets the release of a lock");
        fork
            release_sweep(0);
            release_sweep(1);
            release_sweep(2);
            release_sweep(3);
        join
        settle();

        // The answers back up behind the late response credits, so the unit
        // holds returns while earlier sums are written and their locks
        // released. Every sum and every release must happen once.
        phase("FETCH_ADD stream to one bank, response credits 20 cycles after the flit");
        set_latency(64);
        router_credit_delay = 20;
        for (int index = 0; index < 400; index++) begin
            bit [39:0] address;
            address = word_address(0, 32'h0040_0000 + 32'(index / 8), index % 8);
            preload(address, fresh_value());
            words.push_back(address);
            void'(send(0, OP_FETCH_ADD, address, 64'h0000_0001_0000_0000 + 64'(index + 1)));
        end
        drain();
        default_partners();
        read_back(words);

        // Within every budget, STOREs answered ahead of the FETCH_ADDs of
        // other ports fill the response path in the same way.
        phase("STORE and FETCH_ADD drawn at random, one per bank per cycle");
        fast_partners();
        seed_draws(32'h0000_F0AD);
        words.delete();
        for (int index = 0; index < 600; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                bit [39:0] address;
                address = word_address((port + index) % 4, 32'h0041_0000 + 32'(index), port);
                words.push_back(address);
                if (draw(2) == 0) begin
                    void'(send(port, OP_STORE, address, fresh_value()));
                end else begin
                    preload(address, fresh_value());
                    void'(send(port, OP_FETCH_ADD, address, 64'(index * PORTS + port + 1)));
                end
            end
        end
        drain();
        default_partners();
        read_back(words);
        set_latency(40);
    endtask

    // A LOAD of every word, from the port that the index names. A long list
    // takes more cycles than a settle allows.
    task automatic read_back(bit [39:0] words [$]);
        foreach (words[index]) void'(send(index % PORTS, OP_LOAD, words[index]));
        quiesce(40, 6000 + words.size());
        settle();
    endtask

    // FETCH_ADD then LOAD or STORE to the same word, the second one placed at
    // every distance around the return of the read.  Trials overlap, each on
    // its own word.
    task automatic release_sweep(int port);
        bit [39:0] words [$];
        for (int distance = 32 + port; distance <= 64; distance += 4) begin
            bit [39:0] address;
            address = word_address(port, 32'h0020_0000 + 32'(distance), 5);
            words.push_back(address);
            void'(send(port, OP_FETCH_ADD, address, 64'd3));
            wait_cycles(distance);
            if (distance % 8 < 4) void'(send(port, OP_LOAD, address));
            else void'(send(port, OP_STORE, address, fresh_value()));
            wait_cycles(8);
        end
        wait_cycles(120);
        foreach (words[index]) void'(send(port, OP_LOAD, words[index]));
    endtask

    // ========================================================================
    // hazards
    // ========================================================================

    task automatic test_hazards();
        bit [39:0] first_word [PORTS];

        phase("requests in the first cycle after reset");
        for (int port = 0; port < PORTS; port++) begin
            first_word[port] = word_address(port, line_at(fresh_set(port), 1), port);
        end
        void'(send(0, OP_LOAD_FE, first_word[0]));
        void'(send(1, OP_STORE_FULL, first_word[1], fresh_value()));
        void'(send(1, OP_LOAD_FE, first_word[1]));
        void'(send(2, OP_STORE, first_word[2], fresh_value()));
        void'(send(2, OP_LOAD, first_word[2]));
        void'(send(3, OP_FETCH_ADD, first_word[3], 64'd4));
        void'(send(3, OP_LOAD, first_word[3]));
        settle();
        void'(send(3, OP_STORE_EF, first_word[0], fresh_value()));
        settle();

        phase("pairs on one word, line and set at distances 1 to 4");
        fork
            distance_pairs(0);
            distance_pairs(1);
            distance_pairs(2);
            distance_pairs(3);
        join
        settle();

        phase("fill that replaces a line against requests to the resident lines");
        fork
            fill_sweep(0);
            fill_sweep(1);
            fill_sweep(2);
            fill_sweep(3);
        join
        settle();

        phase("requests meeting a fill's install");
        fork
            install_sweep(0);
            install_sweep(1);
            install_sweep(2);
            install_sweep(3);
        join
        settle();
        check_install_sweep();

        phase("wait-table changes two requests apart");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            bit [39:0] unrelated;
            line      = line_at(fresh_set(bank), 1);
            unrelated = word_address(bank, line_at(fresh_set(bank), 1), 0);
            prewarm(bank, bank, line);
            void'(send(bank, OP_STORE, unrelated, fresh_value()));
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            bit [39:0] unrelated;
            line      = line_at(next_set[bank] - 2, 1);
            unrelated = word_address(bank, line_at(next_set[bank] - 1, 1), 0);
            void'(send(bank, OP_LOAD_FE, word_address(bank, line, 0)));
            void'(send(bank, OP_LOAD, unrelated));
            void'(send(bank, OP_STORE_EF, word_address(bank, line, 0), fresh_value()));
            void'(send(bank, OP_LOAD_FE, word_address(bank, line, 1)));
            void'(send(bank, OP_LOAD, unrelated));
            void'(send(bank, OP_LOAD, unrelated));
            void'(send(bank, OP_STORE_EF, word_address(bank, line, 1), fresh_value()));
            void'(send(bank, OP_LOAD_FE, word_address(bank, line, 2)));
            void'(send(bank, OP_LOAD, unrelated));
            void'(send(bank, OP_LOAD_FE, word_address(bank, line, 3)));
            void'(send(bank, OP_STORE_EF, word_address(bank, line, 4), fresh_value()));
            void'(send(bank, OP_LOAD_FE, word_address(bank, line, 5)));
            void'(send(bank, OP_LOAD_FE, word_address(bank, line, 6)));
        end
        wait_cycles(40);
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            line = line_at(next_set[bank] - 2, 1);
            void'(send(bank, OP_STORE_EF, word_address(bank, line, 3), fresh_value()));
            void'(send(bank, OP_STORE_EF, word_address(bank, line, 2), fresh_value()));
            void'(send(bank, OP_STORE_EF, word_address(bank, line, 6), fresh_value()));
            void'(send(bank, OP_STORE_EF, word_address(bank, line, 5), fresh_value()));
        end
        settle();

        // Eight lines of one set each get a FULL and an EMPTY word, so the
        // first four are written back dirty when the last four replace them.
        // The first set stays below 64 and its partner set 64 higher is
        // unused. The second pass takes one of the top four sets in each
        // bank, so that dirty bits are written back from both halves.
        phase("dirty lines replaced and their bits read back");
        for (int bank = 0; bank < BANKS; bank++) begin
            if (next_set[bank] >= 64) fail($sformatf("bank %0d has no set below 64 left", bank));
        end
        for (int pass = 0; pass < 2; pass++) begin
            int dirty_set [BANKS];
            for (int bank = 0; bank < BANKS; bank++) begin
                dirty_set[bank] = (pass == 0) ? next_set[bank] : 124 + bank;
            end
            for (int tag = 1; tag <= 8; tag++) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                    bit [31:0] line;
                    line = line_at(dirty_set[bank], tag);
                    void'(send(bank, OP_STORE_FULL, word_address(bank, line, (tag + bank) % 8), fresh_value()));
                    void'(send(bank, OP_STORE_EMPTY, word_address(bank, line, (tag + bank + 1) % 8), fresh_value()));
                end
                settle();
            end
            for (int tag = 1; tag <= 8; tag++) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                    bit [31:0] line;
                    line = line_at(dirty_set[bank], tag);
                    void'(send((bank + tag) % PORTS, OP_LOAD_FE, word_address(bank, line, (tag + bank) % 8)));
                    void'(send((bank + tag) % PORTS, OP_STORE_EF, word_address(bank, line, (tag + bank + 1) % 8),
                               fresh_value()));
                end
                settle();
            end
        end
        for (int bank = 0; bank < BANKS; bank++) void'(fresh_set(bank));
    endtask

    // Send two requests with distance - 1 idle cycles between them.
    task automatic send_pair(int port, bit [3:0] first_opcode, bit [39:0] first_address,
                             bit [3:0] second_opcode, bit [39:0] second_address, int distance);
        void'(send(port, first_opcode, first_address, fresh_value()));
        wait_cycles(distance);
        void'(send(port, second_opcode, second_address, fresh_value()));
        wait_cycles(12);
    endtask

    task automatic distance_pairs(int port);
        int        bank;
        bit [31:0] lines [8][4];
        bit [31:0] second_lines [8][4];
        bank = port;
        for (int distance = 1; distance <= 4; distance++) begin
            for (int variant = 0; variant < 8; variant++) begin
                int set;
                set = fresh_set(bank);
                lines[variant][distance - 1]        = line_at(set, 1);
                second_lines[variant][distance - 1] = line_at(set, 2);
                // variants 5 and 6 start with the first line not cached
                if (variant != 5 && variant != 6) prewarm(port, bank, lines[variant][distance - 1]);
                if (variant == 4 || variant == 6) prewarm(port, bank, second_lines[variant][distance - 1]);
            end
        end
        wait_cycles(200);
        for (int distance = 1; distance <= 4; distance++) begin
            bit [39:0] x;
            bit [39:0] y;
            for (int variant = 0; variant < 8; variant++) begin
                x = word_address(bank, lines[variant][distance - 1], 0);
                y = word_address(bank, second_lines[variant][distance - 1], 0);
                case (variant)
                    0, 5: send_pair(port, OP_STORE_EF, x, OP_STORE_EF, x, distance);
                    1:    send_pair(port, OP_LOAD_FE, x, OP_STORE_EF, x, distance);
                    2:    send_pair(port, OP_STORE_FULL, x, OP_LOAD_FE, x, distance);
                    3:    send_pair(port, OP_STORE_FULL, x, OP_STORE_FULL, x + 40'd8, distance);
                    4, 6: send_pair(port, OP_STORE_FULL, x, OP_STORE_FULL, y, distance);
                    default: send_pair(port, OP_LOAD_FE, x, OP_LOAD_FE, x, distance);
                endcase
            end
        end
        wait_cycles(150);
        for (int distance = 1; distance <= 4; distance++) begin
            for (int variant = 0; variant < 8; variant++) begin
                bit [39:0] x;
                bit [39:0] y;
                x = word_address(bank, lines[variant][distance - 1], 0);
                y = word_address(bank, second_lines[variant][distance - 1], 0);
                case (variant)
                    0, 5: begin
                        void'(send(port, OP_LOAD_FE, x));
                        void'(send(port, OP_LOAD_FE, x));
                    end
                    3: begin
                        void'(send(port, OP_LOAD_FE, x));
                        void'(send(port, OP_LOAD_FE, x + 40'd8));
                    end
                    4, 6: begin
                        void'(send(port, OP_LOAD_FE, x));
                        void'(send(port, OP_LOAD_FE, y));
                    end
                    7: begin
                        void'(send(port, OP_STORE_EF, x, fresh_value()));
                        void'(send(port, OP_STORE_EF, x, fresh_value()));
                    end
                    default: void'(send(port, OP_LOAD, x));
                endcase
            end
        end
    endtask

    // Cases from the protocol models, placed around a fill's install: a
    // FETCH_ADD that takes the lock of a word whose STORE_FULL waits on the
    // fill (the STORE_FULL must be woken again by the release), and a
    // STORE_FULL to a line three or so behind its own fill (one fill only).
    bit [39:0] race_word    [4][6];
    bit [39:0] race_line    [4][6];
    bit [63:0] race_value   [4][6];
    int        race_add     [4][6];

    task automatic install_sweep(int port);
        int bank;
        bank = port;
        for (int trial = 0; trial < 6; trial++) begin
            int distance;
            distance = 20 + 4 * trial + port;
            race_word[port][trial]  = word_address(bank, line_at(fresh_set(bank), 1), 1);
            race_line[port][trial]  = word_address(bank, line_at(fresh_set(bank), 1), 0);
            race_value[port][trial] = fresh_value();
            void'(send(port, OP_STORE_FULL, race_word[port][trial], race_value[port][trial], FREE));
            void'(send(port, OP_LOAD_FE, race_line[port][trial] + 40'd8));
            wait_cycles(distance);
            race_add[port][trial] = send(port, OP_FETCH_ADD, race_word[port][trial], 64'd7, FREE);
            void'(send(port, OP_STORE_FULL, race_line[port][trial], fresh_value()));
            wait_cycles(60 - distance);
        end
    endtask

    task automatic check_install_sweep();
        int loads [4][6];
        int first;
        first = 0;
        for (int port = 0; port < PORTS; port++) begin
            for (int trial = 0; trial < 6; trial++) begin
                loads[port][trial] = send(port, OP_LOAD, race_word[port][trial], 64'd0, FREE);
                void'(send(port, OP_STORE_EF, race_line[port][trial] + 40'd8, fresh_value()));
                void'(send(port, OP_LOAD_FE, race_line[port][trial]));
            end
        end
        settle();
        for (int port = 0; port < PORTS; port++) begin
            for (int trial = 0; trial < 6; trial++) begin
                bit [63:0] old;
                bit [63:0] stored;
                old    = sb.requests[race_add[port][trial]].response_data;
                stored = race_value[port][trial];
                // the FETCH_ADD goes first or second, and the word shows which
                if (old == 64'd0) first++;
                if (old == 64'd0) expect_value(loads[port][trial], ST_OK, stored, "STORE_FULL after the lock");
                else if (old == stored) expect_value(loads[port][trial], ST_OK, stored + 64'd7, "STORE_FULL before the lock");
                else fail($sformatf("port %0d trial %0d: FETCH_ADD read %h", port, trial, old));
                if (dram_fills_of(port, race_line[port][trial][39:8]) != 1) begin
                    fail($sformatf("bank %0d line %h filled %0d times", port, race_line[port][trial][39:8],
                                   dram_fills_of(port, race_line[port][trial][39:8])));
                end
            end
        end
        $display("install sweep: %0d of 24 FETCH_ADDs took the lock ahead of the STORE_FULL", first);
    endtask

    // Four resident lines of one set are full.  A fifth line's fill is
    // started, and the resident lines are read at a swept distance so that
    // one of them meets the victim's replacement.
    task automatic fill_sweep(int port);
        int        bank;
        bit [31:0] sets [$];
        bank = port;
        for (int trial = 0; trial < 8; trial++) begin
            int set;
            set = fresh_set(bank);
            sets.push_back(line_at(set, 0));
            for (int way = 1; way <= 4; way++) begin
                void'(send(port, OP_STORE_FULL, word_address(bank, line_at(set, way), 0), fresh_value()));
            end
        end
        wait_cycles(150);
        foreach (sets[trial]) begin
            int offset;
            offset = 20 + 2 * trial + port % 2;
            void'(send(port, OP_STORE_EMPTY, word_address(bank, sets[trial] | 32'(5 << 7), 0),
                       fresh_value()));
            wait_cycles(offset);
            for (int way = 1; way <= 4; way++) begin
                void'(send(port, OP_LOAD_FE, word_address(bank, sets[trial] | 32'(way << 7), 0)));
            end
            wait_cycles(70 - offset);
        end
        wait_cycles(100);
        foreach (sets[trial]) begin
            for (int way = 1; way <= 5; way++) begin
                void'(send(port, OP_STORE_EF, word_address(bank, sets[trial] | 32'(way << 7), 0),
                           fresh_value()));
                void'(send(port, OP_LOAD_FE, word_address(bank, sets[trial] | 32'(way << 7), 0)));
            end
        end
    endtask

    // ========================================================================
    // nack
    // ========================================================================

    task automatic test_nack();
        bit [39:0] table_words [$];
        bit [39:0] spare;
        int        released;

        // a short round trip keeps the fills of this run quick
        set_latency(12);

        // Every entry but the reserved one holds a FULL list, and the waiter
        // slots beyond them hold second waiters, so that both limits are met.
        phase("wait table full of cached FULL waiters");
        if (WAIT_ENTRIES > WAITER_SLOTS) fail("the nack run needs WAIT_ENTRIES <= 128");
        for (int line = 0; line < (WAIT_ENTRIES + 7) / 8; line++) begin
            bit [31:0] line_number;
            line_number = line_at(fresh_set(2), 1);
            prewarm(2, 2, line_number);
            for (int word = 0; word < 8; word++) table_words.push_back(word_address(2, line_number, word));
        end
        settle();
        for (int index = 0; index < WAIT_ENTRIES - 1; index++) begin
            void'(send(2, OP_LOAD_FE, table_words[index]));
        end
        settle();

        // A LOCK list would take the last free entry, so a LOAD that meets
        // the lock of the FETCH_ADD just ahead of it is NACKed.
        begin
            bit [39:0] locked;
            bit [63:0] value;
            int        add;
            int        load;
            locked = word_address(2, line_at(fresh_set(2), 1), 4);
            value  = fresh_value();
            void'(send(2, OP_STORE, locked, value));
            settle();
            add  = send(2, OP_FETCH_ADD, locked, 64'd3, FREE);
            load = send(2, OP_LOAD, locked, 64'd0, FREE);
            sb.requests[load].allow_nack = 1'b1;
            settle();
            expect_value(add, ST_OK, value, "FETCH_ADD with one free entry");
            expect_value(load, ST_NACK, 64'd0, "LOAD on a lock with one free entry");
            load = send(2, OP_LOAD, locked, 64'd0, FREE);
            settle();
            expect_value(load, ST_OK, value + 64'd3, "LOAD retried after the lock");
        end
        spare = table_words[WAIT_ENTRIES - 1];
        void'(send(2, OP_LOAD_FE, spare));
        for (int index = 0; index < WAITER_SLOTS - WAIT_ENTRIES; index++) begin
            void'(send(2, OP_LOAD_FE, table_words[index]));
        end
        settle();
        void'(send(2, OP_LOAD_FE, table_words[WAITER_SLOTS - WAIT_ENTRIES]));
        settle();
        for (int retry = 0; retry < 2; retry++) begin
            void'(send(2, OP_LOAD_FE, spare));
            settle();
        end
        released = WAITER_SLOTS - WAIT_ENTRIES + 1;
        void'(send(0, OP_STORE_EF, table_words[released], fresh_value()));
        settle();
        void'(send(2, OP_LOAD_FE, spare));
        void'(send(2, OP_LOAD_FE, table_words[0]));
        settle();
        for (int index = 0; index < WAIT_ENTRIES; index++) begin
            if (index != released) void'(send(1, OP_STORE_EF, table_words[index], fresh_value()));
        end
        settle();
        for (int index = 0; index < WAITER_SLOTS - WAIT_ENTRIES; index++) begin
            void'(send(1, OP_STORE_EF, table_words[index], fresh_value()));
        end
        settle();

        phase("64 LOAD_FE misses fill the read tracker ahead of plain loads");
        set_latency(64);
        begin
            bit [39:0] misses [$];
            bit [39:0] plain  [$];
            for (int index = 0; index < 64; index++) begin
                int set;
                set = fresh_set(1);
                misses.push_back(word_address(1, line_at(set, 1), index % 8));
                plain.push_back(word_address(1, line_at(set, 9), (index + 3) % 8));
                void'(send(1, OP_STORE, plain[$], fresh_value()));
            end
            settle();
            foreach (misses[index]) void'(send(1, OP_LOAD_FE, misses[index]));
            foreach (plain[index]) void'(send(1, OP_LOAD, plain[index]));
            settle();
            foreach (misses[index]) void'(send(1, OP_STORE_EF, misses[index], fresh_value()));
            settle();
        end
        set_latency(12);

        // Lines are parked two at a time and the last two alone.  Whether a
        // fill's entry still counts while its last waiter moves off it is
        // free, so the last park and the NACK after it go to a cached line.
        // Waiters replayed from a fill move to their words without touching
        // a pin, several cycles each, so the quiet window covers all sixteen.
        phase("every entry held by FULL waiters of one set");
        begin
            int        set;
            int        lines;
            bit [39:0] waiting [$];
            set = fresh_set(3);
            lines = (WAIT_ENTRIES + 7) / 8;
            for (int tag = 1; tag <= lines; tag++) begin
                for (int word = 0; word < 8; word++) begin
                    int index;
                    index = (tag - 1) * 8 + word;
                    waiting.push_back(word_address(3, line_at(set, tag), word));
                    if (index < WAIT_ENTRIES - 2) void'(send(3, OP_LOAD_FE, waiting[$]));
                end
                if (tag % 2 == 0 || tag >= lines - 1) settle(150);
            end
            void'(send(3, OP_LOAD_FE, waiting[WAIT_ENTRIES - 2]));
            void'(send(3, OP_LOAD_FE, waiting[WAIT_ENTRIES - 1]));
            settle();

            // a store to a line that is not cached still gets its fill
            void'(send(0, OP_STORE_EF, waiting[3], fresh_value()));
            settle();
            for (int index = 8; index < 18; index++) begin
                void'(send(0, OP_STORE_EF, waiting[index], fresh_value()));
                settle();
            end
            void'(send(3, OP_LOAD_FE, waiting[WAIT_ENTRIES - 1]));
            settle();
            for (int tag = 3; tag <= lines; tag++) begin
                for (int word = 0; word < 8; word++) begin
                    int index;
                    index = (tag - 1) * 8 + word;
                    if (index >= 18 && index < WAIT_ENTRIES) begin
                        void'(send(0, OP_STORE_EF, waiting[index], fresh_value()));
                    end
                end
                // each release parks on a fill, so the first batch must fit the free slots
                if (tag % 2 == 1 || tag == lines) settle();
            end
            for (int word = 0; word < 8; word++) begin
                if (word != 3) void'(send(0, OP_STORE_EF, waiting[word], fresh_value()));
            end
            settle();
        end

        // Entries 0 to 71 stay held while the rounds run, so the woken head
        // that meets the miss sits in entry 72. The fill it starts has an
        // empty list, and its entry must be freed at the install or the
        // table runs out of entries well before the last round.
        phase("fills started by blocked heads, 60 rounds in every bank");
        set_latency(24);
        begin
            bit [39:0] held [$];
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int line = 0; line < 9; line++) begin
                    bit [31:0] line_number;
                    line_number = line_at(fresh_set(bank), 1);
                    prewarm(bank, bank, line_number);
                    for (int word = 0; word < 8; word++) held.push_back(word_address(bank, line_number, word));
                end
            end
            settle();
            foreach (held[index]) void'(send(bank_of(held[index]), OP_LOAD_FE, held[index]));
            settle();
            fork
                blocked_rounds(0);
                blocked_rounds(1);
                blocked_rounds(2);
                blocked_rounds(3);
            join
            settle();
            foreach (held[index]) void'(send((bank_of(held[index]) + 1) % PORTS, OP_STORE_EF, held[index], fresh_value()));
            settle();
        end

        // Each bank parks waiters until its lowest free entry is the one
        // that a case needs, then runs the case there: a head that replays
        // and stays (entry 38), a LOCK list that the walk empties (85), a
        // head blocked on a lock and then on a miss (72), whose own fill has
        // an empty list in bank 3 (85), and a fill whose line gets more
        // misses while it is in flight (96). Bank 3 then parks up to the
        // reserved entry and parks a miss on it, which needs that entry to
        // be free as counted.
        phase("cases at chosen wait-table entries");
        fork
            begin
                bit [39:0] held [$];
                bit [39:0] spare [$];
                hold_entries(0, 38, held, spare);
                stay_at_head(0);
                hold_entries(0, 85 - 38, held, spare);
                emptied_lock_list(0);
                release_entries(held);
            end
            begin
                bit [39:0] held [$];
                bit [39:0] spare [$];
                hold_entries(1, 72, held, spare);
                lock_then_miss(1, 1'b1);
                release_entries(held);
            end
            begin
                bit [39:0] held [$];
                bit [39:0] spare [$];
                hold_entries(2, 96, held, spare);
                misses_during_fill(2);
                release_entries(held);
            end
            begin
                bit [39:0] held [$];
                bit [39:0] spare [$];
                hold_entries(3, 84, held, spare);
                lock_then_miss(3, 1'b0);
                hold_entries(3, WAIT_ENTRIES - 1 - 84, held, spare);
                void'(send(3, OP_LOAD_FE, spare[0]));
                wait_cycles(40);
                void'(send(3, OP_STORE_EMPTY, word_address(3, line_at(fresh_set(3), 1), 0), fresh_value()));
                wait_cycles(80);
                release_entries(held);
            end
        join
        settle();

        // FULL waiters leave two slots, which two misses on one line take.
        // The fill's first waiter finds its word empty and has only its own
        // slot, so it is NACKed, the second moves to the FULL list, and a
        // store to another uncached line still parks on its fill (rule 6).
        // The scoreboard parks in arrival order and cannot tell the two
        // waiters apart, so they and the store are checked here.
        phase("waiter moved off a fill at the slot reservation");
        begin
            bit [39:0] held [$];
            bit [39:0] spare [$];
            bit [39:0] moved;
            bit [63:0] value;
            int        lists;
            int        first;
            int        second;
            int        store;
            lists = WAITER_SLOTS / 2 - 1;
            if (lists > WAIT_ENTRIES - 3) fail("the slot reservation case needs more wait-table entries");
            hold_entries(1, lists, held, spare);
            for (int index = 0; index < WAITER_SLOTS - 2 - lists; index++) begin
                void'(send(1, OP_LOAD_FE, held[index]));
            end
            settle();

            moved  = word_address(1, line_at(fresh_set(1), 1), 2);
            first  = send(1, OP_LOAD_FE, moved, 64'd0, FREE);
            second = send(1, OP_LOAD_FE, moved, 64'd0, FREE);
            sb.requests[first].allow_nack = 1'b1;
            wait_cycles(120);
            store = send(1, OP_STORE_FULL, word_address(1, line_at(fresh_set(1), 1), 5),
                         fresh_value(), FREE);
            settle();
            expect_value(first, ST_NACK, 64'd0, "waiter moved off a fill with no other slot free");
            expect_value(store, ST_OK, 64'd0, "store to an uncached line after the move");

            value = fresh_value();
            void'(send(1, OP_STORE_FULL, moved, value, FREE));
            settle();
            expect_value(second, ST_OK, value, "second waiter of the fill, on the FULL list");
            release_entries(held);
            settle();
            for (int index = 0; index < WAITER_SLOTS - 2 - lists; index++) begin
                void'(send(1, OP_STORE_EF, held[index], fresh_value()));
            end
            settle();
        end
    endtask

    // Parks FULL waiters on cached words of the bank, three cycles apart, so
    // that each takes the lowest free entry. Back-to-back parks would take
    // the highest free entry every second time.
    task automatic hold_entries(int bank, int count, ref bit [39:0] held [$], ref bit [39:0] spare [$]);
        bit [39:0] words [$];
        for (int line = 0; line < (count + 8) / 8; line++) begin
            bit [31:0] line_number;
            line_number = line_at(fresh_set(bank), 1);
            prewarm(bank, bank, line_number);
            for (int word = 0; word < 8; word++) words.push_back(word_address(bank, line_number, word));
        end
        wait_cycles(120);
        for (int index = 0; index < count; index++) begin
            void'(send(bank, OP_LOAD_FE, words[index]));
            held.push_back(words[index]);
            wait_cycles(3);
        end
        for (int index = count; index < words.size(); index++) spare.push_back(words[index]);
        wait_cycles(40);
    endtask

    task automatic release_entries(ref bit [39:0] held [$]);
        foreach (held[index]) void'(send(bank_of(held[index]), OP_STORE_EF, held[index], fresh_value()));
    endtask

    // The STORE_EMPTY passes the entry mux before the woken head, which
    // stays at the head of its list behind a second waiter.
    task automatic stay_at_head(int bank);
        bit [39:0] word;
        bit [63:0] value [2];
        int        waiter [2];
        word = word_address(bank, line_at(fresh_set(bank), 1), 3);
        prewarm(bank, bank, word[39:8]);
        wait_cycles(80);
        waiter[0] = send(bank, OP_LOAD_FE, word, 64'd0, FREE);
        wait_cycles(3);
        waiter[1] = send(bank, OP_LOAD_FE, word, 64'd0, FREE);
        wait_cycles(30);
        void'(send(bank, OP_STORE_FULL, word, fresh_value(), FREE));
        void'(send(bank, OP_STORE_EMPTY, word, fresh_value(), FREE));
        wait_cycles(40);
        for (int index = 0; index < 2; index++) begin
            value[index] = fresh_value();
            void'(send(bank, OP_STORE_FULL, word, value[index], FREE));
            wait_cycles(80);
        end
        for (int index = 0; index < 2; index++) begin
            expect_value(waiter[index], ST_OK, value[index], "waiter that stayed at the head");
        end
    endtask

    // Two FETCH_ADDs park on the lock and are both combined at its return,
    // which frees their LOCK list. A LOAD afterwards must find no list.
    task automatic emptied_lock_list(int bank);
        bit [39:0] word;
        bit [63:0] value;
        int        load;
        word  = word_address(bank, line_at(fresh_set(bank), 1), 5);
        value = fresh_value();
        void'(send(bank, OP_STORE, word, value));
        wait_cycles(40);
        void'(send(bank, OP_FETCH_ADD, word, 64'd1));
        void'(send(bank, OP_FETCH_ADD, word, 64'd2));
        void'(send(bank, OP_FETCH_ADD, word, 64'd4));
        wait_cycles(120);
        load = send(bank, OP_LOAD, word);
        void'(send(bank, OP_FETCH_ADD, word, 64'd8));
        wait_answered(load, 400);
        expect_value(load, ST_OK, value + 64'd7, "LOAD after a combined LOCK list");
    endtask

    // The woken head meets the lock of the FETCH_ADD that follows the flip.
    // Fills of four other lines of the full set replace its line while the
    // lock is held, so the head misses when the release wakes it, and only
    // the install of its own fill can wake it again.
    task automatic lock_then_miss(int bank, bit with_pair);
        int        set;
        bit [39:0] word;
        bit [63:0] value;
        int        head;
        int        add;
        set  = fresh_set(bank);
        word = word_address(bank, line_at(set, 1), 2);
        for (int tag = 1; tag <= 4; tag++) prewarm(bank, bank, line_at(set, tag));
        wait_cycles(80);
        head = send(bank, OP_LOAD_FE, word, 64'd0, FREE);
        wait_cycles(6);
        // Installs in consecutive cycles take the same rotating way, so the
        // misses go two cycles apart and replace all four resident lines.
        for (int tag = 5; tag <= 8; tag++) begin
            void'(send(bank, OP_STORE_EMPTY, word_address(bank, line_at(set, tag), 1), fresh_value()));
            wait_cycles(2);
        end
        wait_cycles(4);
        value = fresh_value();
        void'(send(bank, OP_STORE_FULL, word, value, FREE));
        add = send(bank, OP_FETCH_ADD, word, 64'd7, FREE);
        // about when the head's own fill is in flight with an empty list
        if (with_pair) begin
            wait_cycles(52);
            void'(send(bank, OP_STORE_FULL, word_address(bank, line_at(set, 1), 6), fresh_value()));
            void'(send(bank, OP_STORE_EMPTY, word_address(bank, line_at(set, 1), 7), fresh_value()));
        end
        wait_answered(head, 600);
        expect_value(add, ST_OK, value, "FETCH_ADD behind the flip");
        expect_value(head, ST_OK, value + 64'd7, "head woken after a lock and a miss");
    endtask

    // Eight misses on one line in consecutive cycles park on one fill, which
    // must be the line's only metadata read. Every word is then read back
    // through its full/empty bit.
    task automatic misses_during_fill(int bank);
        bit [31:0] line;
        line = line_at(fresh_set(bank), 1);
        for (int word = 0; word < 8; word++) begin
            void'(send(bank, OP_STORE_FULL, word_address(bank, line, word), fresh_value()));
        end
        wait_cycles(150);
        if (dram_fills_of(bank, line) != 1) begin
            fail($sformatf("bank %0d line %h: %0d metadata reads for eight misses during one fill",
                           bank, line, dram_fills_of(bank, line)));
        end
        for (int word = 0; word < 8; word++) begin
            void'(send(bank, OP_LOAD_FE, word_address(bank, line, word)));
        end
        wait_cycles(60);
        for (int word = 0; word < 8; word++) begin
            void'(send(bank, OP_STORE_EF, word_address(bank, line, word), fresh_value()));
            void'(send(bank, OP_LOAD_FE, word_address(bank, line, word)));
        end
        wait_cycles(100);
    endtask

    // A LOAD_FE head is woken while a FETCH_ADD holds its word, and four
    // fills to its set replace the line before the lock is released, so the
    // head meets a miss when it replays.
    task automatic blocked_rounds(int bank);
        int        set;
        bit [39:0] head_word;
        set       = fresh_set(bank);
        head_word = word_address(bank, line_at(set, 1), 0);
        for (int tag = 1; tag <= 4; tag++) prewarm(bank, bank, line_at(set, tag));
        void'(send(bank, OP_STORE_EMPTY, head_word, 64'd0, FREE));
        wait_cycles(120);
        for (int round = 0; round < 60; round++) begin
            void'(send(bank, OP_LOAD_FE, head_word, 64'd0, FREE));
            wait_cycles(20);
            for (int tag = 0; tag < 4; tag++) begin
                void'(send(bank, OP_STORE_EMPTY, word_address(bank, line_at(set, 8 + round * 4 + tag), 1),
                           fresh_value()));
            end
            wait_cycles(8);
            void'(send(bank, OP_STORE_FULL, head_word, fresh_value(), FREE));
            void'(send(bank, OP_FETCH_ADD, head_word, 64'd1, FREE));
            wait_cycles(110);
        end
    endtask

    // ========================================================================
    // ecc
    // ========================================================================

    task automatic test_ecc();
        bit [39:0] words [BANKS];
        bit [63:0] values [BANKS];
        localparam bit [71:0] SINGLE      = 72'd1 << 17;
        localparam bit [71:0] CHECK_BIT   = 72'd1 << 66;
        localparam bit [71:0] DOUBLE      = (72'd1 << 3) | (72'd1 << 40);
        localparam bit [71:0] CHECK_PAIR  = (72'd1 << 64) | (72'd1 << 65);

        phase("words for error injection");
        for (int bank = 0; bank < BANKS; bank++) begin
            words[bank]  = word_address(bank, line_at(fresh_set(bank), 1), 2);
            values[bank] = fresh_value();
            void'(send(bank, OP_STORE, words[bank], values[bank]));
        end
        settle();

        phase("single error on a LOAD and the error capture");
        inject_return(2, key_of(words[2]), SINGLE);
        void'(send(2, OP_LOAD, words[2]));
        settle();
        check_error_capture();
        void'(send(2, OP_LOAD, words[2]));
        inject_return(0, key_of(words[0]), DOUBLE);
        void'(send(0, OP_LOAD, words[0]));
        settle();
        check_error_capture();
        void'(send(0, OP_LOAD, words[0]));
        settle();

        // The capture takes the first event that the port unit checks.
        // Port 0's response credits are withheld, so bank 2's event is
        // checked first but leaves after bank 3's, which port 1 sends at once.
        phase("capture of the first event checked, which leaves last");
        write_ctrl(32'd5);
        capture_placed  = 1'b1;
        hold_credits[0] = 1'b1;
        for (int index = 0; index < 20; index++) begin
            void'(send(0, OP_STORE, private_word(0, index % BANKS, index % 8), fresh_value()));
        end
        wait_cycles(100);
        inject_return(2, key_of(words[2]), SINGLE);
        void'(send(0, OP_LOAD, words[2]));
        wait_cycles(100);
        inject_return(3, key_of(words[3]), DOUBLE);
        void'(send(1, OP_LOAD, words[3]));
        wait_cycles(100);
        hold_credits[0] = 1'b0;
        settle();
        capture_placed        = 1'b0;
        capture_valid         = 1'b1;
        capture_bank          = 2;
        capture_address       = words[2];
        capture_uncorrectable = 1'b0;
        check_error_capture();
        void'(send(2, OP_LOAD, words[2]));
        void'(send(3, OP_LOAD, words[3]));
        settle();

        phase("capture released, check-bit errors");
        write_ctrl(32'd5);
        check_error_capture();
        inject_return(1, key_of(words[1]), CHECK_BIT);
        void'(send(1, OP_LOAD, words[1]));
        settle();
        check_error_capture();
        inject_return(3, key_of(words[3]), CHECK_PAIR);
        void'(send(3, OP_LOAD, words[3]));
        settle();
        write_ctrl(32'd5);

        // every bit of the codeword, one LOAD each
        phase("single errors on each of the 72 bits");
        for (int bit_index = 0; bit_index < 72; bit_index++) begin
            int bank;
            bank = bit_index % 4;
            inject_return(bank, key_of(words[bank]), 72'd1 << bit_index);
            void'(send(bank, OP_LOAD, words[bank]));
            if (bank == 3) wait_cycles(2);
        end
        for (int pair = 0; pair < 8; pair++) begin
            int bank;
            bank = pair % 4;
            inject_return(bank, key_of(words[bank]), (72'd1 << (pair * 9)) | (72'd1 << (pair * 9 + 4)));
            void'(send(bank, OP_LOAD, words[bank]));
        end
        settle();
        write_ctrl(32'd5);

        phase("errors on LOAD_FE");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [39:0] address;
            address = word_address(bank, line_at(fresh_set(bank), 1), 5);
            void'(send(bank, OP_STORE_FULL, address, fresh_value()));
            void'(send(bank, OP_STORE_FULL, address + 40'd8, fresh_value()));
            inject_return(bank, key_of(address), SINGLE << bank);
            inject_return(bank, key_of(address + 40'd8), DOUBLE << bank);
            void'(send(bank, OP_LOAD_FE, address));
            void'(send(bank, OP_LOAD_FE, address + 40'd8));
        end
        settle();

        phase("errors on FETCH_ADD returns and the LOAD after them");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [39:0] corrected;
            bit [39:0] uncorrectable;
            corrected     = word_address(bank, line_at(fresh_set(bank), 1), 1);
            uncorrectable = word_address(bank, line_at(fresh_set(bank), 1), 6);
            void'(send(bank, OP_STORE, corrected, fresh_value()));
            void'(send(bank, OP_STORE, uncorrectable, fresh_value()));
            inject_return(bank, key_of(corrected), SINGLE << (bank * 9));
            inject_return(bank, key_of(uncorrectable), DOUBLE << bank);
            void'(send(bank, OP_FETCH_ADD, corrected, 64'd77));
            void'(send(bank, OP_FETCH_ADD, uncorrectable, 64'd77));
            void'(send(bank, OP_LOAD, corrected));
            void'(send(bank, OP_LOAD, uncorrectable));
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [39:0] uncorrectable;
            uncorrectable = word_address(bank, line_at(next_set[bank] - 1, 1), 6);
            void'(send(bank, OP_LOAD, uncorrectable));
            void'(send(bank, OP_STORE, uncorrectable, fresh_value()));
            void'(send(bank, OP_LOAD, uncorrectable));
        end
        settle();

        phase("error stored in memory");
        for (int bank = 0; bank < BANKS; bank++) begin
            corrupt_stored(bank, key_of(words[bank]), 72'd1 << (60 - bank));
            void'(send(bank, OP_LOAD, words[bank]));
            void'(send(bank, OP_LOAD, words[bank]));
        end
        settle();

        phase("uncorrectable return shared by combined FETCH_ADDs");
        begin
            bit [39:0] shared;
            bit [63:0] value;
            int        adds [$];
            shared = word_address(3, line_at(fresh_set(3), 1), 4);
            value  = fresh_value();
            void'(send(0, OP_STORE, shared, value));
            settle();
            inject_return(3, key_of(shared), DOUBLE);
            for (int index = 0; index < 3; index++) begin
                for (int port = 0; port < PORTS; port++) begin
                    adds.push_back(send(port, OP_FETCH_ADD, shared, 64'd1, FREE));
                end
            end
            adds.push_back(send(1, OP_LOAD, shared, 64'd0, FREE));
            drain();
            foreach (adds[index]) begin
                expect_value(adds[index], ST_ECC_UNCORRECTABLE, value ^ DOUBLE[63:0],
                             "combined FETCH_ADD on an uncorrectable word");
            end
        end

        // The ECC event carries its bank through the response crossbar of
        // the requesting port, so every port must see errors of every bank.
        phase("ECC events from every port to every bank");
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                bit        uncorrectable;
                bit [71:0] mask;
                uncorrectable = ((port + bank) % 2) == 1;
                mask = uncorrectable ? (72'd1 << (port * 16 + bank)) | (72'd1 << (64 + port * 2 + bank % 2))
                                     : 72'd1 << (port * 16 + bank * 4 + 2);
                write_ctrl(32'd5);
                inject_return(bank, key_of(words[bank]), mask);
                void'(send(port, OP_LOAD, words[bank]));
                settle();
                check_error_capture();
            end
            check_counters($sformatf("ECC events on port %0d", port), 11'b011_1100_1111);
        end

        phase("uncorrectable FETCH_ADD returns with every syndrome bit");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            line = line_at(fresh_set(bank), 1);
            for (int word = 0; word < 8; word++) begin
                void'(send(word % PORTS, OP_STORE, word_address(bank, line, word), fresh_value()));
            end
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            line = line_at(next_set[bank] - 1, 1);
            for (int word = 0; word < 8; word++) begin
                inject_return(bank, key_of(word_address(bank, line, word)),
                              (72'd1 << (64 + word)) | (72'd1 << (64 + (word + 1) % 8)));
                void'(send((word + bank) % PORTS, OP_FETCH_ADD, word_address(bank, line, word),
                           64'd3));
            end
        end
        settle();
        check_counters("uncorrectable FETCH_ADD returns", 11'b011_1100_1111);

        // A data bit and two check bits outside its column give a syndrome
        // of weight five that matches no column.
        phase("triple errors on FETCH_ADD returns");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            line = line_at(fresh_set(bank), 1);
            for (int word = 0; word < 8; word++) begin
                void'(send(word % PORTS, OP_STORE, word_address(bank, line, word), fresh_value()));
            end
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            line = line_at(next_set[bank] - 1, 1);
            for (int word = 0; word < 8; word++) begin
                bit [71:0] mask;
                bit [63:0] data;
                bit [3:0]  status;
                status = ST_OK;
                for (int first = 0; first < 8 && status != ST_ECC_UNCORRECTABLE; first++) begin
                    for (int second = first + 1; second < 8 && status != ST_ECC_UNCORRECTABLE; second++) begin
                        mask = (72'd1 << (bank * 8 + word)) | (72'd1 << (64 + first)) |
                               (72'd1 << (64 + second));
                        secded_decode(secded_encode(64'd0) ^ mask, data, status);
                        if ($countones(secded_check(data) ^ mask[71:64] ^ secded_check(64'd0)) != 5) begin
                            status = ST_OK;
                        end
                    end
                end
                if (status != ST_ECC_UNCORRECTABLE) fail("no triple error of syndrome weight five found");
                inject_return(bank, key_of(word_address(bank, line, word)), mask);
                void'(send((word + bank) % PORTS, OP_FETCH_ADD, word_address(bank, line, word),
                           64'd9));
            end
        end
        settle();
        check_counters("triple errors on FETCH_ADD returns", 11'b011_1100_1111);

        // Syndromes of weight five with one half byte all ones, so that a
        // partial count of four in the decoder's weight is needed. Only
        // 0x1F, 0x2F and 0x4F of them are data columns.
        phase("FETCH_ADD returns whose syndrome has a full half byte");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            line = line_at(fresh_set(bank), 1);
            for (int word = 0; word < 8; word++) begin
                void'(send(word % PORTS, OP_STORE, word_address(bank, line, word), fresh_value()));
            end
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            line = line_at(next_set[bank] - 1, 1);
            for (int word = 0; word < 8; word++) begin
                bit [7:0] syndrome;
                syndrome = (word < 4) ? (8'hF0 | (8'd1 << word)) : (8'h0F | (8'd1 << word));
                inject_return(bank, key_of(word_address(bank, line, word)), {syndrome, 64'd0});
                void'(send((word + bank) % PORTS, OP_FETCH_ADD, word_address(bank, line, word),
                           64'd5));
                void'(send((word + bank) % PORTS, OP_LOAD, word_address(bank, line, word)));
            end
        end
        settle();
        check_counters("FETCH_ADD returns with a full half byte", 11'b011_1100_1111);

        // Old values and sums with each data bit set, so every row of the
        // check code is used on both paths of the fetch-and-add unit.
        phase("FETCH_ADD old values and sums on every data bit");
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int line = 0; line < 2; line++) begin
                bit [31:0] line_number;
                line_number = line_at(fresh_set(bank), 1);
                for (int word = 0; word < 8; word++) begin
                    int bit_index;
                    bit_index = bank * 16 + line * 8 + word;
                    void'(send(word % PORTS, OP_STORE, word_address(bank, line_number, word),
                               64'd1 << bit_index));
                end
            end
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int line = 0; line < 2; line++) begin
                bit [31:0] line_number;
                line_number = line_at(next_set[bank] - 2 + line, 1);
                for (int word = 0; word < 8; word++) begin
                    int        bit_index;
                    bit [39:0] address;
                    bit_index = bank * 16 + line * 8 + word;
                    address   = word_address(bank, line_number, word);
                    void'(send((word + 1) % PORTS, OP_FETCH_ADD, address, 64'd1 << ((bit_index + 32) % 64)));
                    void'(send((word + 1) % PORTS, OP_FETCH_ADD, address, 64'd0));
                end
            end
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int line = 0; line < 2; line++) begin
                for (int word = 0; word < 8; word++) begin
                    void'(send((word + 3) % PORTS, OP_LOAD,
                               word_address(bank, line_at(next_set[bank] - 2 + line, 1), word)));
                end
            end
        end
        settle();
        check_counters("FETCH_ADD on every data bit", 11'b011_1100_1111);

        // Response credits come back 20 cycles after the flit, beyond the
        // router's budget, so that the buffers back up and both read ports
        // of a crowded buffer send in one cycle. With fast partners the
        // buffers stay short and no such cycle was seen.
        phase("a data bit flipped on every LOAD return, response credits 20 cycles after the flit");
        write_ctrl(32'd3);
        fast_partners();
        router_credit_delay = 20;
        seed_draws(32'h0000_EC01);
        ecc_load_stream(1500, 1'b0);
        check_counters("LOADs with a corrected error", 11'b011_0000_0000);

        phase("two data bits flipped on every LOAD return, response credits 20 cycles after the flit");
        write_ctrl(32'd3);
        seed_draws(32'h0000_EC02);
        ecc_load_stream(500, 1'b1);
        check_counters("LOADs with an uncorrectable error", 11'b011_0000_0000);
        default_partners();

        phase("last capture");
        write_ctrl(32'd5);
        inject_return(1, key_of(words[1]), DOUBLE << 7);
        void'(send(1, OP_LOAD, words[1]));
        settle();
    endtask

    int ecc_serial [BANKS] = '{0, 0, 0, 0};

    // LOADs to new words of banks drawn at random, each return with one or
    // two data bits flipped
    task automatic ecc_load_stream(int per_port, bit uncorrectable);
        longint pairs;
        int     kind;
        kind  = uncorrectable ? 1 : 0;
        pairs = ecc_pair_cycles[kind];
        for (int index = 0; index < per_port; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                int        bank;
                int        flipped;
                bit [39:0] address;
                bit [71:0] mask;
                bank    = int'(draw(4));
                address = word_address(bank, 32'h0010_0000 + 32'(ecc_serial[bank] / 8), ecc_serial[bank] % 8);
                ecc_serial[bank]++;
                flipped = int'(draw(64));
                mask    = 72'd1 << flipped;
                if (uncorrectable) mask |= 72'd1 << ((flipped + 1 + int'(draw(63))) % 64);
                preload(address, fresh_value());
                inject_return(bank, key_of(address), mask);
                void'(send(port, OP_LOAD, address));
            end
        end
        settle();
        pairs = ecc_pair_cycles[kind] - pairs;
        $display("%s: %0d cycles with two %s events of one bank", phase_name, pairs,
                 uncorrectable ? "uncorrectable" : "corrected");
        if (pairs == 0) begin
            fail($sformatf("%s: no cycle with two %s events of one bank", phase_name,
                           uncorrectable ? "uncorrectable" : "corrected"));
        end
    endtask

    // ========================================================================
    // credits
    // ========================================================================

    function automatic bit [39:0] private_word(int port, int bank, int index);
        return word_address(bank, line_at(96 + port * 4 + index / 8, 3), index % 8);
    endfunction

    // a negative edge at the given cycle modulo 4
    task automatic align_to(int offset);
        @(negedge core_clk);
        while (cycle % 4 != offset) @(negedge core_clk);
    endtask

    // The phase of the allocator is not visible at the pins, so the orders
    // seen at four consecutive offsets must match the rule at four
    // consecutive phases from some start.
    function automatic void check_rotation(string what, string names [2], string seen [4][2],
                                           string rule [4][2]);
        string seen_text;
        string rule_text;
        for (int start = 0; start < 4; start++) begin
            bit match;
            match = 1'b1;
            for (int offset = 0; offset < 4; offset++) begin
                for (int watched = 0; watched < 2; watched++) begin
                    if (seen[offset][watched] != rule[(start + offset) % 4][watched]) match = 1'b0;
                end
            end
            if (match) return;
        end
        seen_text = "";
        rule_text = "";
        for (int offset = 0; offset < 4; offset++) begin
            seen_text = {seen_text, $sformatf(" %s/%s", seen[offset][0], seen[offset][1])};
            rule_text = {rule_text, $sformatf(" %s/%s", rule[offset][0], rule[offset][1])};
        end
        fail($sformatf("%s: %s and %s took%s at offsets 0 to 3, but the rule gives%s at phases 0 to 3",
                       what, names[0], names[1], seen_text, rule_text));
    endfunction

    // A source that waits is granted within four transfers of its target.
    function automatic void check_waits(string what, string names [2], string seen [4][2]);
        for (int offset = 0; offset < 4; offset++) begin
            for (int watched = 0; watched < 2; watched++) begin
                int last [4];
                foreach (last[source]) last[source] = -1;
                for (int place = 0; place < seen[offset][watched].len(); place++) begin
                    int source;
                    source = seen[offset][watched].getc(place) - 8'h30;
                    if (place - last[source] > 4) begin
                        fail($sformatf("%s: %s took %s at offset %0d, so %0d waited %0d transfers",
                                       what, names[watched], seen[offset][watched], offset, source,
                                       place - last[source] - 1));
                    end
                    last[source] = place;
                end
            end
        end
    endfunction

    // Each port spends its credits on responses of one bank, so its pointer
    // rests on the bank after it. Responses for all four ports then queue in
    // every bank and the ports open on one edge. From the first pick on, every
    // port must take the banks that the pick rule gives, cycle by cycle, with
    // the pairs' leads counted from the port unit's first cycle out of reset.
    task automatic response_picks_case(int offset, int drain_of [PORTS], int queued [BANKS]);
        int     drains [$];
        int     ids [$];
        int     waiting [BANKS][PORTS];
        int     pointer [PORTS];
        longint last_seen [PORTS];
        int     bank_at [PORTS][64];
        int     unfinished;
        longint first;
        longint opened;
        bit     odd_first;
        bit     match;
        string  seen [PORTS];
        string  rule [PORTS];
        string  seen_text;
        string  rule_text;

        // credits spent
        foreach (hold_credits[port]) hold_credits[port] = 1'b1;
        for (int index = 0; index < 16; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                drains.push_back(send(port, OP_LOAD, private_word(port, drain_of[port], index % 8)));
            end
        end
        unfinished = drains.size();
        for (int waited = 0; waited < 400 && unfinished > 0; waited++) begin
            wait_cycles(1);
            unfinished = 0;
            foreach (drains[index]) begin
                if (sb.requests[drains[index]].state != ANSWERED) unfinished++;
            end
        end
        if (unfinished > 0) fail($sformatf("%s: %0d responses that spend the credits not answered", phase_name, unfinished));

        // pointers after the last pick
        foreach (pointer[port]) begin
            pointer[port]   = port;
            last_seen[port] = -1;
        end
        foreach (drains[index]) begin
            int port;
            port = sb.requests[drains[index]].port;
            if (sb.requests[drains[index]].response_cycle > last_seen[port]) begin
                last_seen[port] = sb.requests[drains[index]].response_cycle;
                pointer[port]   = (sb.requests[drains[index]].bank + 1) % BANKS;
            end
        end

        // queued responses
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int port = 0; port < PORTS; port++) waiting[bank][port] = queued[bank];
        end
        for (int index = 0; index < 6; index++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int port = 0; port < PORTS; port++) begin
                    if (index < queued[bank]) ids.push_back(send(port, OP_LOAD, private_word(port, bank, index)));
                end
            end
        end
        wait_cycles(80);
        align_to(offset);
        opened = cycle;
        foreach (hold_credits[port]) hold_credits[port] = 1'b0;
        settle();

        first = -1;
        foreach (ids[index]) begin
            if (sb.requests[ids[index]].state != ANSWERED) continue;
            if (first < 0 || sb.requests[ids[index]].response_cycle < first) begin
                first = sb.requests[ids[index]].response_cycle;
            end
        end
        for (int port = 0; port < PORTS; port++) begin
            for (int slot = 0; slot < 64; slot++) bank_at[port][slot] = -1;
        end
        foreach (ids[index]) begin
            longint slot;
            slot = sb.requests[ids[index]].response_cycle - first;
            if (sb.requests[ids[index]].state != ANSWERED || slot >= 64 ||
                sb.requests[ids[index]].response_cycle <= opened) begin
                fail($sformatf("%s: port %0d response from bank %0d outside the 64 cycles after the open at cycle %0d",
                               phase_name, sb.requests[ids[index]].port, sb.requests[ids[index]].bank,
                               opened));
                continue;
            end
            bank_at[sb.requests[ids[index]].port][slot] = sb.requests[ids[index]].bank;
        end

        // A pick is on the pins two cycles later.
        odd_first = (first - 2 - port_start) % 2 != 0;
        match     = 1'b1;
        seen_text = "";
        rule_text = "";
        for (int port = 0; port < PORTS; port++) begin
            string idle;
            seen[port] = "";
            idle       = "";
            for (int slot = 0; slot < 64; slot++) begin
                if (bank_at[port][slot] < 0) begin
                    idle = {idle, "."};
                end else begin
                    seen[port] = {seen[port], idle, $sformatf("%0d", bank_at[port][slot])};
                    idle       = "";
                end
            end
            rule[port] = response_picks(port, waiting, pointer, odd_first);
            if (seen[port] != rule[port]) match = 1'b0;
            seen_text  = {seen_text, " ", seen[port]};
            rule_text  = {rule_text, " ", rule[port]};
        end
        if (!match) begin
            fail($sformatf("%s: from cycle %0d, with pointers at %0d %0d %0d %0d and ports %s leading first, ports 0 to 3 took%s, but the rule gives%s",
                           phase_name, first - 2, pointer[0], pointer[1], pointer[2], pointer[3],
                           odd_first ? "1 and 3" : "0 and 2", seen_text, rule_text));
        end
    endtask

    // Ports send FETCH_ADDs to one word of their bank on the same edges.
    // Each adds its own bit, so the value it returns names the adds that
    // the bank took before it.
    task automatic request_order(int offset, int bank_of_port [4], int entries [4],
                                 bit [39:0] words [BANKS], output string seen [BANKS]);
        int        ids [$];
        int        slots [BANKS];
        int        port_at [BANKS][8];
        bit [63:0] prior [BANKS][8];
        bit [63:0] added [BANKS][8];

        foreach (slots[bank]) slots[bank] = 0;
        align_to(offset);
        for (int index = 0; index < 8; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                int bank;
                bank = bank_of_port[port];
                if (index >= entries[port]) continue;
                ids.push_back(send(port, OP_FETCH_ADD, words[bank], 64'd1 << slots[bank],
                                   FREE));
                slots[bank]++;
            end
        end
        settle();

        for (int bank = 0; bank < BANKS; bank++) begin
            for (int slot = 0; slot < 8; slot++) port_at[bank][slot] = -1;
        end
        foreach (ids[index]) begin
            int        bank;
            int        place;
            bit [63:0] value;
            bank  = sb.requests[ids[index]].bank;
            value = sb.requests[ids[index]].response_data;
            place = $countones(value);
            if (sb.requests[ids[index]].state != ANSWERED ||
                sb.requests[ids[index]].status != ST_OK || place >= slots[bank] ||
                port_at[bank][place] >= 0) begin
                fail($sformatf("%s: port %0d FETCH_ADD to bank %0d answered status %0d data %h",
                               phase_name, sb.requests[ids[index]].port, bank,
                               sb.requests[ids[index]].status, value));
                continue;
            end
            port_at[bank][place] = sb.requests[ids[index]].port;
            prior[bank][place]   = value;
            added[bank][place]   = sb.requests[ids[index]].data;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [63:0] sum;
            seen[bank] = "";
            sum = 64'd0;
            for (int place = 0; place < slots[bank]; place++) begin
                if (port_at[bank][place] < 0) break;
                if (prior[bank][place] != sum) begin
                    fail($sformatf("%s: bank %0d add %0d returned %h after adds %h", phase_name,
                                   bank, place, prior[bank][place], sum));
                end
                sum |= added[bank][place];
                seen[bank] = {seen[bank], $sformatf("%0d", port_at[bank][place])};
            end
        end
    endtask

    task automatic test_credits();
        real rate;
        real slowest;

        phase("private words");
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int index = 0; index < 8; index++) begin
                    void'(send(port, OP_STORE, private_word(port, bank, index), fresh_value()));
                end
            end
        end
        settle();

        phase("response credits withheld on port 0 at full load");
        hold_credits[0] = 1'b1;
        for (int index = 0; index < 300; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                int bank;
                bank = (port + index) % 4;
                if (index % 3 == 2) void'(send(port, OP_STORE, private_word(port, bank, index % 8), fresh_value()));
                else void'(send(port, OP_LOAD, private_word(port, bank, index % 8)));
            end
        end
        wait_cycles(300);
        hold_credits[0] = 1'b0;
        settle();

        phase("response credits withheld on every port");
        foreach (hold_credits[port]) hold_credits[port] = 1'b1;
        for (int index = 0; index < 200; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                void'(send(port, OP_LOAD, private_word(port, (port + index) % 4, index % 8)));
            end
        end
        wait_cycles(200);
        foreach (hold_credits[port]) hold_credits[port] = 1'b0;
        settle();

        // STORE acknowledgements need no DRAM return, so with every port
        // stopped they fill each bank's own response queue.
        phase("response credits withheld on every port, STOREs only");
        foreach (hold_credits[port]) hold_credits[port] = 1'b1;
        for (int index = 0; index < 60; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                void'(send(port, OP_STORE, private_word(port, (port + index) % 4, index % 8),
                           fresh_value()));
            end
        end
        wait_cycles(200);
        foreach (hold_credits[port]) hold_credits[port] = 1'b0;
        settle();

        // Responses of one bank queue for two ports, and both ports open
        // together or one cycle apart. Two ports of one pair share the bank's
        // read port and take turns, and ports of different pairs are read in
        // the same cycle, with no other bank competing.
        for (int bank = 0; bank < BANKS; bank++) begin
            phase($sformatf("bank %0d responses for two ports released together", bank));
            for (int first = 0; first < PORTS; first++) begin
                for (int second = first + 1; second < PORTS; second++) begin
                    for (int offset = 0; offset < 2; offset++) begin
                        foreach (hold_credits[port]) hold_credits[port] = 1'b1;
                        for (int index = 0; index < 24; index++) begin
                            void'(send(first, OP_LOAD, private_word(first, bank, index % 8)));
                            void'(send(second, OP_LOAD, private_word(second, bank, index % 8)));
                        end
                        wait_cycles(80);
                        hold_credits[first] = 1'b0;
                        wait_cycles(offset);
                        foreach (hold_credits[port]) hold_credits[port] = 1'b0;
                        settle();
                    end
                end
            end
        end

        // In each case two banks start crowded and two not, and both ports of
        // a pair start at the same bank, so that the lead's pick turns its
        // partner away. Each case opens on an even and on an odd cycle, so
        // that either port of a pair leads first.
        phase("responses for every port in every bank, picked against the rule");
        begin
            int queued [BANKS];
            int drain_of [PORTS];

            queued   = '{1, 2, 5, 6};
            drain_of = '{3, 3, 1, 1};
            for (int offset = 0; offset < 2; offset++) response_picks_case(offset, drain_of, queued);
            queued   = '{5, 1, 6, 2};
            drain_of = '{0, 0, 2, 2};
            for (int offset = 0; offset < 2; offset++) response_picks_case(offset, drain_of, queued);
        end

        // Two pairs of ports meet at banks 0 and 1, then three ports at
        // bank 2 while port 3 has bank 3 to itself.
        phase("requests of two port pairs and a port triple at each phase");
        begin
            bit [39:0] words [4][BANKS];
            string     names [2];
            string     seen [BANKS];
            string     pairs_seen [4][2];
            string     pairs_rule [4][2];
            string     triple_seen [4][2];
            string     triple_rule [4][2];
            int        pairs [4];
            int        triple [4];
            int        pair_entries [4];
            int        triple_entries [4];

            pairs          = '{0, 1, 0, 1};
            triple         = '{2, 2, 2, 3};
            pair_entries   = '{4, 4, 4, 4};
            triple_entries = '{2, 2, 2, 2};
            for (int phase = 0; phase < 4; phase++) begin
                pairs_rule[phase][0]  = rule_order(phase, 0, pairs, pair_entries, 1'b1);
                pairs_rule[phase][1]  = rule_order(phase, 1, pairs, pair_entries, 1'b1);
                triple_rule[phase][0] = rule_order(phase, 2, triple, triple_entries, 1'b1);
                triple_rule[phase][1] = rule_order(phase, 3, triple, triple_entries, 1'b1);
            end

            for (int bank = 0; bank < BANKS; bank++) begin
                bit [31:0] line;
                line = line_at(fresh_set(bank), 2);
                for (int offset = 0; offset < 4; offset++) begin
                    words[offset][bank] = word_address(bank, line, offset);
                    void'(send(bank, OP_STORE, words[offset][bank], 64'd0));
                end
            end
            settle();

            for (int offset = 0; offset < 4; offset++) begin
                request_order(offset, pairs, pair_entries, words[offset], seen);
                pairs_seen[offset][0] = seen[0];
                pairs_seen[offset][1] = seen[1];
                request_order(offset, triple, triple_entries, words[offset], seen);
                triple_seen[offset][0] = seen[2];
                triple_seen[offset][1] = seen[3];
            end

            names = '{"bank 0", "bank 1"};
            check_rotation("request allocator, two pairs", names, pairs_seen, pairs_rule);
            check_waits("request allocator, two pairs", names, pairs_seen);
            names = '{"bank 2", "bank 3"};
            check_rotation("request allocator, three ports", names, triple_seen, triple_rule);
            check_waits("request allocator, three ports", names, triple_seen);
        end

        // Write commands wait for their credits, so STOREs back up behind
        // the DRAM queue instead of being taken without a write credit.
        phase("DRAM write credits returned late");
        dram_credit_delay = 300;
        for (int index = 0; index < 40; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                void'(send(port, OP_STORE, private_word(port, (port + index / 10) % 4, index % 8),
                           fresh_value()));
            end
        end
        wait_cycles(100);
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                void'(send(port, OP_LOAD, private_word(port, bank, port)));
            end
        end
        drain();
        settle();
        dram_credit_delay = 3;

        phase("port p to bank p at full rate with a fill every 20 requests");
        for (int index = 0; index < 600; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                if (index % 20 == 19) begin
                    void'(send(port, OP_STORE_EMPTY,
                               word_address(port, line_at(fresh_set(port), 1), 0), fresh_value()));
                end else if (index % 2 == 0) begin
                    void'(send(port, OP_LOAD, private_word(port, port, index % 8)));
                end else begin
                    void'(send(port, OP_STORE, private_word(port, port, (index + 3) % 8), fresh_value()));
                end
            end
        end
        measure_rate(2400, rate);
        slowest = rate / 4.0;
        $display("FIGURE port_to_bank_requests_per_cycle %0.3f", slowest);
        if (slowest < 0.9) fail($sformatf("port to bank rate %0.3f per port", slowest));
        settle();
    endtask

    // ========================================================================
    // core_reset
    // ========================================================================

    task automatic core_reset_round(int round, bit [39:0] known [PORTS][BANKS]);
        bit [31:0] register_value;
        bit        response;
        bit        aborted;

        phase($sformatf("traffic before core reset %0d", round));
        hold_credits[round == 0 ? 1 : 3] = 1'b1;
        for (int index = 0; index < 200; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                int        bank;
                bit [39:0] address;
                bank    = (port + index) % 4;
                address = word_address(bank, line_at(110 + port, 4 + round), index % 8);
                case (index % 5)
                    0: void'(send(port, OP_STORE, address, fresh_value(), FREE));
                    1: void'(send(port, OP_LOAD, address, 64'd0, FREE));
                    2: void'(send(port, OP_STORE_EF, address, fresh_value(), FREE));
                    3: void'(send(port, OP_FETCH_ADD, address, 64'd1, FREE));
                    default: void'(send(port, OP_LOAD_FE, address, 64'd0, FREE));
                endcase
            end
        end
        wait_cycles(120);

        phase($sformatf("core reset %0d", round));
        if (round == 0) begin
            router_offset = '{0, 4, 8, 10};
            dram_offset   = '{10, 7, 3, 0};
        end else begin
            router_offset = '{10, 6, 0, 3};
            dram_offset   = '{0, 2, 9, 10};
        end
        fork
            pulse_core_reset(24);
            begin
                wait_cycles(4);
                u_ahb.transfer(1'b0, 12'h100, 32'd0, 3'd2, register_value, response, aborted);
                if (aborted || response || register_value != 32'd0) begin
                    fail($sformatf("counter read during the core reset: aborted %b, response %b, data %h",
                                   aborted, response, register_value));
                end
            end
        join

        phase($sformatf("first accesses after core reset %0d", round));
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                void'(send(port, OP_LOAD, known[port][bank]));
            end
            void'(send(port, OP_STORE_EF, word_address(port, line_at(fresh_set(port), 1), 1), fresh_value()));
            void'(send(port, OP_FETCH_ADD, known[port][port], 64'd10));
            void'(send(port, OP_LOAD, known[port][port]));
        end
        settle(80);
        check_links($sformatf("after core reset %0d", round));
        check_counters($sformatf("after core reset %0d", round), 11'b000_1000_0111);
        check_error_capture();
    endtask

    task automatic test_core_reset();
        bit [39:0] known [PORTS][BANKS];
        int        outcomes [2];

        phase("words written before any reset");
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                known[port][bank] = word_address(bank, line_at(fresh_set(bank), 1), port);
                void'(send(port, OP_STORE, known[port][bank], fresh_value()));
            end
        end
        settle();
        core_reset_round(0, known);
        core_reset_round(1, known);

        // Responses leave on every port in the cycle in which the reset
        // reaches the port registers, and the monitor of idle fields checks
        // every flit of those cycles.
        phase("core resets under LOAD and STORE traffic on every response port");
        for (int round = 0; round < 3; round++) begin
            for (int index = 0; index < 400; index++) begin
                for (int port = 0; port < PORTS; port++) begin
                    bit [39:0] address;
                    address = word_address((port + index) % 4, line_at(120 + port, 8 + round), index % 8);
                    if ((index + port) % 2 == 0) void'(send(port, OP_LOAD, address, 64'd0, FREE));
                    else void'(send(port, OP_STORE, address, fresh_value(), FREE));
                end
            end
            wait_cycles(150 + round);
            pulse_core_reset(30);
            settle(40);
        end
        check_links("after the resets under traffic");

        // The core reset clears the counter while the fabric side may be
        // taking the acknowledge, so the read gives the count from before
        // the reset or 0, with OKAY in every case.
        phase("core resets of 16 cycles across a counter read");
        outcomes = '{0, 0};
        for (int delay = 0; delay < 24; delay++) begin
            bit [31:0] value;
            bit        response;
            bit        aborted;
            longint    previous;
            int        id;
            id = send(delay % PORTS, OP_STORE, word_address(0, line_at(124, 1), delay % 8),
                      fresh_value(), FREE);
            wait_answered(id);
            previous = sb.requests_by_class[0][CNT_PLAIN];
            fork
                u_ahb.transfer(1'b0, 12'h100, 32'd0, 3'd2, value, response, aborted);
                begin
                    wait_cycles(delay);
                    pulse_core_reset(16);
                end
            join
            if (aborted || response || (value != 32'(previous) && value != 32'd0)) begin
                fail($sformatf("counter read across a core reset %0d cycles in: aborted %b, response %b, data %h, expected %h or 0",
                               delay, aborted, response, value, 32'(previous)));
            end
            outcomes[value == 32'd0]++;
        end
        $display("counter reads across a core reset: %0d with the count, %0d with 0", outcomes[0],
                 outcomes[1]);
        settle();

        // A core reset of one to three cycles, placed at every core cycle of
        // a register read, so that the fabric side sees the core leave and
        // come back at every point of the handshake. The register reads 0
        // before and after the resets.
        phase("short core resets across a register read");
        for (int width = 1; width <= 3; width++) begin
            for (int delay = 0; delay < 15; delay++) begin
                bit [31:0] value;
                bit        response;
                bit        aborted;
                fork
                    begin
                        u_ahb.transfer(1'b0, REG_ERR_STATUS, 32'd0, 3'd2, value, response, aborted);
                        if (aborted || response || value != 32'd0) begin
                            fail($sformatf("ERR_STATUS read across a %0d-cycle core reset %0d cycles in: aborted %b, response %b, data %h",
                                           width, delay, aborted, response, value));
                        end
                    end
                    begin
                        wait_cycles(delay);
                        pulse_core_reset(width);
                    end
                join
                wait_cycles(30);
            end
        end
        settle();
    endtask

    // ========================================================================
    // fabric_reset
    // ========================================================================

    task automatic fabric_traffic(int port);
        for (int index = 0; index < 400; index++) begin
            int        bank;
            bit [39:0] address;
            bank    = (port + index) % 4;
            address = word_address(bank, line_at(100 + port, 1), (index / 16) % 8);
            case ((index / 4) % 4)
                0: void'(send(port, OP_STORE, address, fresh_value()));
                1: void'(send(port, OP_LOAD, address));
                2: void'(send(port, OP_FETCH_ADD, address, 64'd3));
                default: void'(send(port, OP_LOAD, address));
            endcase
            wait_cycles(2);
        end
    endtask

    task automatic test_fabric_reset();
        bit [31:0] data;
        bit        response;
        bit        aborted;
        int        outcomes [2];

        phase("fabric reset in mid-traffic");
        fork
            fabric_traffic(0);
            fabric_traffic(1);
            fabric_traffic(2);
            fabric_traffic(3);
            begin
                for (int index = 0; index < 6; index++) begin
                    u_ahb.transfer(1'b0, 12'h100 + 12'(index * 4), 32'd0, 3'd2, data, response, aborted);
                end
                fork
                    u_ahb.transfer(1'b0, 12'h144, 32'd0, 3'd2, data, response, aborted);
                    begin
                        @(posedge fabric_clk);
                        @(posedge fabric_clk);
                        pulse_fabric_reset(20);
                    end
                join
                phase("register access in the first cycle after the fabric reset");
                expect_register(REG_ID, ID_VALUE);
                expect_register(REG_CTRL, 32'd1);
                check_error_capture();
                for (int index = 0; index < 4; index++) begin
                    u_ahb.transfer(1'b0, 12'h180 + 12'(index * 4), 32'd0, 3'd2, data, response, aborted);
                    if (aborted || response) fail("register read after the fabric reset failed");
                end
            end
        join
        settle();

        // the core keeps its own copy of COUNT_EN through a fabric reset
        phase("fabric reset while counting is off");
        write_ctrl(32'd0);
        pulse_fabric_reset(20);
        expect_register(REG_CTRL, 32'd1);
        for (int port = 0; port < PORTS; port++) begin
            void'(send(port, OP_LOAD, word_address(port, line_at(100 + port, 1), 0)));
        end
        settle();
        check_counters("after a fabric reset with counting off", 11'b000_0000_0001);
        write_ctrl(32'd1);

        // A CTRL write of 0x3 that a fabric reset cuts either reaches the
        // core side whole or is lost. Bank 0's PLAIN counter then reads its
        // count from before, or 0 and counts the next request. The reset pin
        // falls only after the slave has taken the write data, one fabric
        // cycle after the address phase, because the master drops the data
        // phase at the pin.
        phase("fabric resets across a CTRL write of 0x3");
        void'(send(0, OP_STORE, word_address(0, line_at(104, 2), 1), fresh_value()));
        settle();
        outcomes = '{0, 0};
        for (int delay = 0; delay < 12; delay++) begin
            bit [31:0] value;
            bit        response;
            bit        aborted;
            longint    previous;
            bit [31:0] count;
            previous = sb.requests_by_class[0][CNT_PLAIN];
            fork
                u_ahb.transfer(1'b1, REG_CTRL, 32'h3, 3'd2, value, response, aborted);
                begin
                    @(negedge fabric_clk);
                    repeat (2 + delay) @(posedge fabric_clk);
                    pulse_fabric_reset(16);
                end
            join
            expect_register(REG_CTRL, 32'd1);
            u_ahb.transfer(1'b0, 12'h100, 32'd0, 3'd2, count, response, aborted);
            if (aborted || response || (count != 32'(previous) && count != 32'd0)) begin
                fail($sformatf("CTRL write cut by a fabric reset %0d cycles in: PLAIN counter of bank 0 reads %0d, aborted %b, response %b, expected %0d or 0",
                               delay, count, aborted, response, previous));
            end
            // the write took effect, which the transcript records as a write
            if (count == 32'd0) begin
                if (transcript) $display("TX WRITE %0d 0x%03h 0x%08h", cycle, REG_CTRL, 32'h3);
                sb.clear_counters();
                dram_clear_fills();
            end
            outcomes[count == 32'd0]++;
            void'(send(delay % PORTS, OP_STORE, word_address(0, line_at(104, 2), delay % 8), fresh_value()));
            settle();
            check_counters($sformatf("after the CTRL write cut %0d cycles in", delay), 11'b000_0000_0001);
        end
        $display("CTRL writes cut by a fabric reset: %0d lost, %0d taking effect", outcomes[0], outcomes[1]);
    endtask

    // ========================================================================
    // replay
    // ========================================================================

    task automatic test_replay();
        bit [39:0] flip_words [BANKS][4];
        bit [39:0] filler     [BANKS];
        int        worst;

        phase("flips on four words in consecutive cycles under continuous input");
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int index = 0; index < 4; index++) begin
                flip_words[bank][index] = word_address(bank, line_at(fresh_set(bank), 1), index);
                prewarm(bank, bank, flip_words[bank][index][39:8]);
            end
            filler[bank] = word_address(bank, line_at(fresh_set(bank), 1), 0);
        end
        settle();
        for (int round = 0; round < 2; round++) begin
            for (int index = 0; index < 4; index++) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                    void'(send((bank + 1) % 4, OP_LOAD_FE, flip_words[bank][index]));
                end
            end
        end
        quiesce(30);
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int index = 0; index < 4; index++) begin
                void'(send(bank, OP_STORE_EF, flip_words[bank][index], fresh_value()));
            end
            for (int index = 0; index < 100; index++) begin
                void'(send(bank, OP_LOAD, filler[bank] + 40'(8 * (index % 8))));
            end
        end
        settle();
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int index = 0; index < 4; index++) begin
                void'(send(bank, OP_STORE_EF, flip_words[bank][index], fresh_value()));
            end
        end
        settle();

        phase("wake to response with no competing input");
        worst = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
            int waiter;
            int store;
            int gap;
            waiter = send(bank, OP_LOAD_FE, flip_words[bank][1]);
            quiesce(20);
            store = send(bank, OP_STORE_EF, flip_words[bank][1], fresh_value());
            settle();
            gap = int'(sb.requests[waiter].response_cycle - sb.requests[store].response_cycle);
            if (gap > worst) worst = gap;
        end
        $display("FIGURE wake_to_response_cycles %0d", worst);
        if (worst > dram_latency_max + 16) begin
            fail($sformatf("waiter answered %0d cycles after the flip's store, more than %0d", worst,
                           dram_latency_max + 16));
        end
    endtask

    // ========================================================================
    // workload
    // ========================================================================

    // Word roles of one port and bank: four plain words, two fetch-and-add
    // counters, two STORE_EF/LOAD_FE pairs and one STORE_FULL cycle, each
    // used so that its results do not depend on timing.
    function automatic bit [39:0] role_word(int port, int bank, int role);
        bit [31:0] sync_line;
        sync_line = line_at(port * 8, 1);
        case (role)
            0, 1, 2, 3: return word_address(bank, line_at(port * 8 + 1, 2), role);
            4, 5:       return word_address(bank, line_at(port * 8 + 2, 2), role);
            6:          return word_address(bank, sync_line, 0);
            7:          return word_address(bank, sync_line, 1);
            default:    return word_address(bank, sync_line, 2);
        endcase
    endfunction

    function automatic void workload_step(int port, int bank, int step);
        case (step % 16)
            0:  void'(send(port, OP_STORE, role_word(port, bank, (step / 16) % 4), fresh_value()));
            1:  void'(send(port, OP_LOAD, role_word(port, bank, (step / 16 + 1) % 4)));
            2:  void'(send(port, OP_FETCH_ADD, role_word(port, bank, 4), 64'(step)));
            3:  void'(send(port, OP_STORE_EF, role_word(port, bank, 6), fresh_value()));
            4:  void'(send(port, OP_LOAD, role_word(port, bank, (step / 16 + 2) % 4)));
            5:  void'(send(port, OP_LOAD_FE, role_word(port, bank, 6)));
            6:  void'(send(port, OP_FETCH_ADD, role_word(port, bank, 5), 64'h1_0000_0001));
            7:  void'(send(port, OP_STORE_FULL, role_word(port, bank, 8), fresh_value()));
            8:  void'(send(port, OP_STORE, role_word(port, bank, (step / 16 + 3) % 4), fresh_value()));
            9:  void'(send(port, OP_LOAD_FE, role_word(port, bank, 8)));
            10: begin
                if ((step / 16) % 4 == 3) void'(send(port, 4'd9, role_word(port, bank, 0)));
                else void'(send(port, OP_LOAD, role_word(port, bank, (step / 16) % 4)));
            end
            11: void'(send(port, OP_STORE_EMPTY, role_word(port, bank, 8), fresh_value()));
            12: void'(send(port, OP_FETCH_ADD, role_word(port, bank, 4), 64'd1));
            13: void'(send(port, OP_STORE_EF, role_word(port, bank, 7), fresh_value()));
            14: void'(send(port, OP_LOAD, role_word(port, bank, 8)));
            default: void'(send(port, OP_LOAD_FE, role_word(port, bank, 7)));
        endcase
    endfunction

    localparam int STREAM_WARMUP = 600;
    localparam int STREAM_WINDOW = 2400;
    // requests of each port, for the warm-up and window with a margin
    localparam int STREAM_LENGTH = STREAM_WARMUP + STREAM_WINDOW + 100;

    // On mixed traffic the answers for each port come back unevenly, and
    // the backlog that the response path must hold grows for a few thousand
    // cycles before it settles, so mixed streams are counted late.
    localparam int SETTLED_START  = 6000;
    localparam int SETTLED_WINDOW = 4800;
    localparam int SETTLED_LENGTH = SETTLED_START + SETTLED_WINDOW + 100;

    // Port p's i-th request of a stream goes to bank (p + i) mod 4, each to
    // a word of its own.
    function automatic bit [39:0] stream_word(int port, int index, bit [31:0] base);
        return word_address((port + index) % 4, base + 32'(index), port);
    endfunction

    // Synchronizing words of the all-opcode stream: one cached line for
    // each port and bank, whose eight bits the test follows.
    bit [31:0] sync_line [PORTS][BANKS];
    bit        sync_full [PORTS][BANKS][8];
    int        sync_next [PORTS][BANKS];

    // A word of the port's line in the bank whose bit is as given, taken in
    // turn, or -1 when there is none.
    function automatic int sync_pick(int port, int bank, bit full);
        for (int step = 0; step < 8; step++) begin
            int word;
            word = (sync_next[port][bank] + step) % 8;
            if (sync_full[port][bank][word] == full) begin
                sync_next[port][bank] = (word + 1) % 8;
                return word;
            end
        end
        return -1;
    endfunction

    // One request of the all-opcode stream. LOAD_FE goes to a full word and
    // STORE_EF to an empty one, so that none parks; when the port's line
    // has no such word the other of the two is sent instead.
    function automatic void all_opcode_step(int port, int index, bit [31:0] base);
        int        bank;
        int        word;
        bit [3:0]  opcode;
        bit [39:0] address;
        bank   = (port + index) % 4;
        opcode = 4'(draw(7));
        if (opcode inside {OP_LOAD, OP_STORE, OP_FETCH_ADD}) begin
            void'(send(port, opcode, stream_word(port, index, base),
                       opcode == OP_LOAD ? 64'd0 : fresh_value()));
            return;
        end
        if (opcode inside {OP_LOAD_FE, OP_STORE_EF}) begin
            word = sync_pick(port, bank, opcode == OP_LOAD_FE);
            if (word < 0) begin
                opcode = opcode == OP_LOAD_FE ? OP_STORE_EF : OP_LOAD_FE;
                word   = sync_pick(port, bank, opcode == OP_LOAD_FE);
            end
        end else begin
            word = int'(draw(8));
        end
        sync_full[port][bank][word] = opcode inside {OP_STORE_EF, OP_STORE_FULL};
        address = word_address(bank, sync_line[port][bank], word);
        void'(send(port, opcode, address, opcode == OP_LOAD_FE ? 64'd0 : fresh_value()));
    endfunction

    // new cached lines for the synchronizing words, every bit empty
    task automatic prepare_sync_lines(int first_set);
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                sync_line[port][bank] = line_at(first_set + port, 3);
                sync_next[port][bank] = 0;
                for (int word = 0; word < 8; word++) sync_full[port][bank][word] = 1'b0;
                prewarm(port, bank, sync_line[port][bank]);
            end
        end
        settle();
    endtask

    // FETCH_ADD words of the mixed streams, for the read-back
    bit [39:0] added_words [$];

    // One request of a mixed stream, its opcode drawn from the list with
    // equal chance. Every word that is read is given a value first, so that
    // a LOAD and the old value of a FETCH_ADD show where the data came from.
    function automatic void mixed_step(int port, int index, bit [31:0] base, bit [3:0] opcodes [$]);
        bit [39:0] address;
        bit [3:0]  opcode;
        address = stream_word(port, index, base);
        opcode  = opcodes[draw(opcodes.size())];
        if (opcode != OP_STORE) preload(address, fresh_value());
        if (opcode == OP_FETCH_ADD) begin
            added_words.push_back(address);
            void'(send(port, OP_FETCH_ADD, address, 64'(index * PORTS + port + 1)));
        end else begin
            void'(send(port, opcode, address, opcode == OP_LOAD ? 64'd0 : fresh_value()));
        end
    endfunction

    // Queue a mixed stream, count it once the backlog has settled, and read
    // every FETCH_ADD word back with the default partners.
    task automatic mixed_stream(string name, string what, bit [31:0] base, bit [3:0] opcodes [$],
                                int unsigned draws);
        real rate;
        seed_draws(draws);
        added_words.delete();
        for (int index = 0; index < SETTLED_LENGTH; index++) begin
            for (int port = 0; port < PORTS; port++) mixed_step(port, index, base, opcodes);
        end
        measure_window(SETTLED_START, SETTLED_WINDOW, rate);
        if (rate < 4.0) fail($sformatf("%s at %0.3f requests per cycle", what, rate));
        stream_rate(name, rate);
        settle();
        default_partners();
        read_back(added_words);
    endtask

    task automatic all_opcode_stream(string name, string what, bit [31:0] base, int unsigned draws);
        real rate;
        seed_draws(draws);
        for (int index = 0; index < SETTLED_LENGTH; index++) begin
            for (int port = 0; port < PORTS; port++) all_opcode_step(port, index, base);
        end
        measure_window(SETTLED_START, SETTLED_WINDOW, rate);
        if (rate < 4.0) fail($sformatf("%s at %0.3f requests per cycle", what, rate));
        stream_rate(name, rate);
        settle();
        default_partners();
    endtask

    // Each stream prints its rate, and the run's figure is the lowest.
    real   lowest_rate   = 0.0;
    string lowest_stream = "";

    function automatic void stream_rate(string name, real rate);
        $display("FIGURE %s_requests_per_cycle %0.3f", name, rate);
        if (lowest_stream == "" || rate < lowest_rate) begin
            lowest_rate   = rate;
            lowest_stream = name;
        end
    endfunction


    task automatic test_workload();
        real rate;
        int  steps [PORTS][BANKS];

        phase("workload lines");
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                prewarm(port, bank, role_word(port, bank, 6) >> 8);
                steps[port][bank] = 0;
            end
        end
        settle();

        phase("sustained workload, every port every cycle, one request per bank");
        for (int index = 0; index < 2000; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                int bank;
                bank = (port + index) % 4;
                workload_step(port, bank, steps[port][bank]);
                steps[port][bank]++;
            end
        end
        measure_rate(8000, rate);
        if (rate < 4.0) fail($sformatf("sustained workload at %0.3f requests per cycle", rate));
        stream_rate("lockstep", rate);
        settle();

        // Answers to STOREs come about five cycles after the request and
        // answers to LOADs and FETCH_ADDs after the round trip, so they
        // leave each slice out of request order and meet at the response
        // ports. Each mix runs with fast partners and with every partner at
        // its budget.
        phase("LOAD and STORE drawn at random, fast partners");
        fast_partners();
        mixed_stream("load_store", "LOAD and STORE stream", 32'h0040_0000, '{OP_LOAD, OP_STORE},
                     32'h0000_1057);

        phase("LOAD and STORE drawn at random, every partner at its budget");
        budget_partners();
        mixed_stream("load_store_budget", "LOAD and STORE stream at the budgets", 32'h0077_0000,
                     '{OP_LOAD, OP_STORE}, 32'h0000_1058);

        // Each sum also takes a write slot and a write credit.
        phase("STORE and FETCH_ADD drawn at random, fast partners");
        fast_partners();
        mixed_stream("store_fetch_add", "STORE and FETCH_ADD stream", 32'h0070_0000,
                     '{OP_STORE, OP_FETCH_ADD}, 32'h0000_5FAD);

        phase("STORE and FETCH_ADD drawn at random, every partner at its budget");
        budget_partners();
        mixed_stream("store_fetch_add_budget", "STORE and FETCH_ADD stream at the budgets",
                     32'h0071_0000, '{OP_STORE, OP_FETCH_ADD}, 32'h0000_5FAE);

        // Every request reads the DRAM, and the FETCH_ADD returns and the
        // LOAD returns share the eight return credits of each bank.
        phase("LOAD and FETCH_ADD drawn at random, return credits spent 4 cycles after the pulse");
        fast_partners();
        dram_return_delay = 4;
        mixed_stream("load_fetch_add", "LOAD and FETCH_ADD stream", 32'h0072_0000,
                     '{OP_LOAD, OP_FETCH_ADD}, 32'h0000_1FAD);

        phase("LOAD and FETCH_ADD drawn at random, every partner at its budget");
        budget_partners();
        mixed_stream("load_fetch_add_budget", "LOAD and FETCH_ADD stream at the budgets",
                     32'h0073_0000, '{OP_LOAD, OP_FETCH_ADD}, 32'h0000_1FAE);

        phase("LOAD, STORE and FETCH_ADD drawn at random, fast partners");
        fast_partners();
        mixed_stream("load_store_fetch_add", "LOAD, STORE and FETCH_ADD stream", 32'h0075_0000,
                     '{OP_LOAD, OP_STORE, OP_FETCH_ADD}, 32'h0000_3FAD);

        phase("LOAD, STORE and FETCH_ADD drawn at random, every partner at its budget");
        budget_partners();
        mixed_stream("load_store_fetch_add_budget", "LOAD, STORE and FETCH_ADD stream at the budgets",
                     32'h0076_0000, '{OP_LOAD, OP_STORE, OP_FETCH_ADD}, 32'h0000_3FAE);

        phase("all seven opcodes drawn at random, synchronizing ones on cached words, fast partners");
        prepare_sync_lines(40);
        fast_partners();
        all_opcode_stream("all_opcode", "all-opcode stream", 32'h0050_0000, 32'h0000_A110);

        phase("all seven opcodes drawn at random, every partner at its budget");
        prepare_sync_lines(48);
        budget_partners();
        all_opcode_stream("all_opcode_budget", "all-opcode stream at the budgets", 32'h0074_0000,
                          32'h0000_A111);

        phase("LOAD stream, one per bank per cycle");
        for (int index = 0; index < 300; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                void'(send(port, OP_LOAD, role_word(port, (port + index) % 4, index % 4)));
            end
        end
        measure_rate(1200, rate);
        if (rate < 4.0) fail($sformatf("LOAD stream at %0.3f requests per cycle", rate));
        stream_rate("load", rate);
        settle();

        // Each FETCH_ADD adds its own operand, and every word is read back
        // after the stream. At this round trip a slice holds more than 64
        // reads, so the operands of read-tracker entries 64 and up pass
        // through the store-data buffer's flop rows (specification 10.4),
        // and a sum built from another entry's operand shows in the LOAD.
        phase("FETCH_ADD stream, one per bank per cycle");
        for (int index = 0; index < 300; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                void'(send(port, OP_FETCH_ADD,
                           word_address((port + index) % 4, 32'h0030_0000 + 32'(index), port),
                           64'(index * PORTS + port + 1)));
            end
        end
        measure_rate(1200, rate);
        if (rate < 4.0) fail($sformatf("FETCH_ADD stream at %0.3f requests per cycle", rate));
        stream_rate("fetch_add", rate);
        settle();

        phase("FETCH_ADD stream read back");
        for (int index = 0; index < 300; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                void'(send(port, OP_LOAD, word_address((port + index) % 4, 32'h0030_0000 + 32'(index), port)));
            end
        end
        settle();

        // A sum takes its write credit in F0 and the credit comes back 16
        // cycles later, so each slice needs all 16 write credits. The model's
        // credit reaches the pins one cycle after its delay, so 9 gives the
        // budget of 10 cycles from command to credit.
        phase("FETCH_ADD stream, DRAM command credits 10 cycles after the command");
        dram_credit_delay = 9;
        for (int index = 0; index < STREAM_LENGTH; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                void'(send(port, OP_FETCH_ADD, stream_word(port, index, 32'h0060_0000),
                           64'(index * PORTS + port + 1)));
            end
        end
        measure_window(STREAM_WARMUP, STREAM_WINDOW, rate);
        if (rate < 4.0) fail($sformatf("FETCH_ADD stream at the DRAM credit budget at %0.3f requests per cycle", rate));
        stream_rate("fetch_add_budget", rate);
        settle();
        default_partners();

        $display("FIGURE requests_per_cycle %0.3f", lowest_rate);
        if (lowest_rate < 4.0) begin
            fail($sformatf("%s stream at %0.3f requests per cycle, the lowest of the run", lowest_stream,
                           lowest_rate));
        end
    endtask

    // ========================================================================
    // xcheck
    // ========================================================================

    // For the four-state simulator: the register files start unknown, and
    // no output may be unknown from the end of reset on.
    task automatic test_xcheck();
        bit [39:0] words [PORTS];
        xcheck_armed = 1'b1;

        phase("LOAD_FE in the first cycle after reset");
        for (int port = 0; port < PORTS; port++) begin
            words[port] = word_address(port, line_at(fresh_set(port), 1), port);
        end
        void'(send(0, OP_LOAD_FE, words[0]));
        void'(send(1, OP_STORE_FULL, words[1], fresh_value()));
        void'(send(1, OP_LOAD_FE, words[1]));
        void'(send(2, OP_STORE, words[2], fresh_value()));
        void'(send(2, OP_LOAD, words[2]));
        void'(send(3, OP_FETCH_ADD, words[3], 64'd6));
        void'(send(3, OP_LOAD, words[3]));
        settle();
        void'(send(2, OP_STORE_EF, words[0], fresh_value()));
        for (int port = 0; port < PORTS; port++) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                void'(send(port, OP_LOAD, word_address(bank, line_at(fresh_set(bank), 2), port)));
            end
        end
        settle();
    endtask

    // ========================================================================
    // random
    // ========================================================================

    // A synchronizing request that misses parks on its fill, and with new
    // input in every cycle the fill's replays lose the entry mux until the
    // stream stops (base revision), so the table fills and NACKs are allowed.
    // They are retried once the stream has stopped.
    function automatic int send_sync(int port, bit [3:0] opcode, bit [39:0] address,
                                     bit [63:0] data);
        int id;
        id = send(port, opcode, address, data, FREE);
        sb.requests[id].allow_nack = 1'b1;
        return id;
    endfunction

    task automatic test_random();
        real       rate;
        bit [39:0] pairs [PORTS][$];
        bit [63:0] pair_value [bit [39:0]];
        int        sync_ids [$];
        int        loads [$];
        int        count;

        // returns come back out of order within the budget
        phase("uniformly random addresses");
        dram_latency_min = 40;
        dram_latency_max = 64;
        void'($urandom(seed));
        count = 0;
        for (int index = 0; index < 2000; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                bit [39:0] address;
                bit [63:0] value;
                int        pick;
                address = {$urandom(), $urandom()} & 40'hFF_FFFF_FFF8;
                value   = fresh_value();
                pick    = $urandom_range(99, 0);
                if (pick < 15 && pairs[port].size() > 8) begin
                    loads.push_back(send_sync(port, OP_LOAD_FE, pairs[port].pop_front(), 64'd0));
                    sync_ids.push_back(loads[$]);
                end else if (pick < 40) begin
                    void'(send(port, OP_LOAD, address));
                end else if (pick < 58) begin
                    void'(send(port, OP_STORE, address, value));
                end else if (pick < 72) begin
                    void'(send(port, OP_FETCH_ADD, address, value));
                end else if (pick < 86) begin
                    sync_ids.push_back(send_sync(port, OP_STORE_EF, address, value));
                    pairs[port].push_back(address);
                    pair_value[address] = value;
                end else if (pick < 92) begin
                    sync_ids.push_back(send_sync(port, OP_STORE_FULL, address, value));
                end else if (pick < 99) begin
                    sync_ids.push_back(send_sync(port, OP_STORE_EMPTY, address, value));
                end else begin
                    void'(send(port, 4'(7 + pick % 9), address));
                end
                count++;
            end
        end
        measure_rate(count, rate);
        $display("FIGURE random_requests_per_cycle %0.3f", rate);
        if (slice_monitors && window_cycles > 0) begin
            $display("pipeline entries per cycle: %0.3f new input, %0.3f replays, %0.3f fill returns",
                     real'(window_entries[0]) / real'(window_cycles),
                     real'(window_entries[1]) / real'(window_cycles),
                     real'(window_entries[2]) / real'(window_cycles));
            $display("FIGURE random_pipeline_entries_per_cycle %0.3f",
                     real'(window_entries[0] + window_entries[1] + window_entries[2]) /
                     real'(window_cycles));
        end
        if (rate < 2.8) fail($sformatf("random addresses at %0.3f requests per cycle", rate));
        for (int port = 0; port < PORTS; port++) begin
            while (pairs[port].size() > 0) begin
                loads.push_back(send_sync(port, OP_LOAD_FE, pairs[port].pop_front(), 64'd0));
                sync_ids.push_back(loads[$]);
            end
        end
        quiesce(80);

        phase("retries of NACKed requests");
        for (int round = 0; round < 6; round++) begin
            int retried;
            retried = 0;
            foreach (sync_ids[index]) begin
                int id;
                id = sync_ids[index];
                if (sb.requests[id].state == ANSWERED && sb.requests[id].status == ST_NACK) begin
                    sync_ids[index] = send_sync(sb.requests[id].port, sb.requests[id].opcode,
                                                sb.requests[id].address, sb.requests[id].data);
                    foreach (loads[load]) begin
                        if (loads[load] == id) loads[load] = sync_ids[index];
                    end
                    retried++;
                end
            end
            $display("retry round %0d: %0d requests", round, retried);
            if (retried == 0) break;
            quiesce(80);
        end
        settle(80);
        foreach (sync_ids[index]) begin
            if (sb.requests[sync_ids[index]].status != ST_OK) begin
                fail($sformatf("%s to %h still answered status %0d after retries",
                               opcode_name(sb.requests[sync_ids[index]].opcode),
                               sb.requests[sync_ids[index]].address,
                               sb.requests[sync_ids[index]].status));
                break;
            end
        end
        foreach (loads[index]) begin
            expect_value(loads[index], ST_OK, pair_value[sb.requests[loads[index]].address],
                         "LOAD_FE after its STORE_EF");
        end
    endtask

    // ========================================================================
    // barrier_hotspot
    // ========================================================================

    localparam int HOTSPOT_ROUNDS  = 4;
    localparam int HOTSPOT_PERIODS = 5;
    localparam int MISS_SETS       = 8;

    bit [31:0] barrier_line   [BANKS];
    int        miss_set       [BANKS][MISS_SETS];
    int        miss_serial    [BANKS];
    int        shared_readers [BANKS][$];
    bit [63:0] shared_written [BANKS][$];

    // Each port waits on its own word of the bank's barrier line, so the
    // model predicts it. Word 4 is shared: ports 0 and 1 wait on it for
    // full and ports 2 and 3 for empty, and its values are checked as a
    // multiset.
    function automatic bit [39:0] barrier_word(int port, int bank);
        return word_address(bank, barrier_line[bank], port);
    endfunction

    function automatic bit [39:0] shared_word(int bank);
        return word_address(bank, barrier_line[bank], 4);
    endfunction

    function automatic bit [39:0] counter_word(int port, int bank);
        return word_address(bank, 32'h0040_0000 + 32'(port), 0);
    endfunction

    // A STORE_FULL to a line never used before, so it parks on a fill and
    // the line is dirty when a later miss of the set replaces it.
    function automatic void send_miss(int port, int bank);
        int        serial;
        bit [31:0] line;
        serial = miss_serial[bank];
        miss_serial[bank]++;
        line = line_at(miss_set[bank][serial % MISS_SETS], 2 + serial / MISS_SETS);
        void'(send(port, OP_STORE_FULL, word_address(bank, line, port), fresh_value()));
    endfunction

    // A bank sees one step from all four ports in four consecutive cycles.
    // The sums of the FETCH_ADDs of step 2 come back during the STOREs of
    // steps 10 to 12, so they wait for the write slot.
    function automatic void hotspot_step(int port, int bank, int step);
        case (step % 16)
            1:  void'(send(port, OP_LOAD_FE, barrier_word(port, bank)));
            2:  void'(send(port, OP_FETCH_ADD, counter_word(port, bank), 64'(step)));
            4:  void'(send(port, OP_LOAD, private_word(port, bank, 0)));
            5:  send_miss(port, bank);
            7: begin
                if (port < 2) begin
                    shared_readers[bank].push_back(send(port, OP_LOAD_FE, shared_word(bank), 64'd0, FREE));
                end else begin
                    bit [63:0] value;
                    value = fresh_value();
                    void'(send(port, OP_STORE_EF, shared_word(bank), value, FREE));
                    shared_written[bank].push_back(value);
                end
            end
            9:  void'(send(port, OP_STORE_EF, barrier_word(port, bank), fresh_value()));
            13: void'(send(port, OP_LOAD, private_word(port, bank, 1)));
            14: void'(send(port, OP_FETCH_ADD, counter_word(port, bank), 64'd1));
            default: void'(send(port, OP_STORE, private_word(port, bank, step % 4), fresh_value()));
        endcase
    endfunction

    // In the base revision the waiters of each round starve until its
    // stream stops, so a round parks at most about 80 waiters in a bank,
    // well inside the table, and every barrier word ends empty.
    task automatic test_barrier_hotspot();
        int  steps [PORTS][BANKS];
        real rate;
        real rate_sum;

        phase("barrier lines");
        for (int bank = 0; bank < BANKS; bank++) begin
            barrier_line[bank] = line_at(fresh_set(bank), 1);
            prewarm(bank, bank, barrier_line[bank]);
            for (int port = 0; port < PORTS; port++) pin_watch(bank, barrier_word(port, bank));
            foreach (miss_set[bank][index]) miss_set[bank][index] = fresh_set(bank);
            miss_serial[bank] = 0;
            for (int port = 0; port < PORTS; port++) steps[port][bank] = 0;
        end
        settle();

        rate_sum = 0.0;
        for (int round = 0; round < HOTSPOT_ROUNDS; round++) begin
            phase($sformatf("barrier hot spot, round %0d: every port every cycle, one request per bank", round));
            for (int index = 0; index < HOTSPOT_PERIODS * 64; index++) begin
                for (int port = 0; port < PORTS; port++) begin
                    int bank;
                    bank = (port + index) % 4;
                    hotspot_step(port, bank, steps[port][bank]);
                    steps[port][bank]++;
                end
            end
            measure_rate(HOTSPOT_PERIODS * 256, rate);
            $display("round %0d: %0.3f requests per cycle", round, rate);
            rate_sum += rate;
            settle();
        end
        $display("FIGURE barrier_requests_per_cycle %0.3f", rate_sum / HOTSPOT_ROUNDS);

        for (int bank = 0; bank < BANKS; bank++) begin
            check_same_values(shared_readers[bank], shared_written[bank],
                              $sformatf("shared barrier word of bank %0d", bank));
        end
        check_pin_wakes("barrier words", "wake_to_replay");

        phase("waiters woken during a LOAD and STORE stream, fast partners");
        fast_partners();
        stream_wakes(32'h0078_0000, 32'h0000_7A11);
        check_pin_wakes("waiters woken during a fast stream", "stream_wake");

        phase("waiters woken during a LOAD and STORE stream, every partner at its budget");
        budget_partners();
        stream_wakes(32'h0079_0000, 32'h0000_7A12);
        default_partners();
        check_pin_wakes("waiters woken during a stream at the budgets", "stream_wake_budget");
    endtask

    // LOAD_FEs park on the empty words of five cached lines in every bank.
    // A LOAD and STORE stream then runs on every bank, and once its backlog
    // has settled a STORE_EF in the stream flips one waited word every 15
    // cycles, each bank in turn, so that a bank sees a flip every 60 cycles.
    // Plain requests leave the tag cache alone, so every waiter's line
    // stays cached.
    localparam int STREAM_WAKES = 40;
    localparam int WAKE_SPACING = 15;

    task automatic stream_wakes(bit [31:0] base, int unsigned draws);
        bit [39:0] waited [BANKS][$];
        int        length;
        int        round_trip;

        for (int bank = 0; bank < BANKS; bank++) begin
            for (int index = 0; index < STREAM_WAKES / 8; index++) begin
                bit [31:0] line;
                line = line_at(fresh_set(bank), 1);
                prewarm(index % PORTS, bank, line);
                for (int word = 0; word < 8; word++) waited[bank].push_back(word_address(bank, line, word));
            end
        end
        settle();

        pin_wakes.delete();
        for (int bank = 0; bank < BANKS; bank++) begin
            foreach (waited[bank][index]) begin
                pin_watch(bank, waited[bank][index]);
                void'(send(index % PORTS, OP_LOAD_FE, waited[bank][index]));
            end
        end
        wait_cycles(100);

        // the workload run's round trip
        round_trip = dram_latency_max;
        set_latency(64);
        seed_draws(draws);
        length = SETTLED_START + BANKS * STREAM_WAKES * WAKE_SPACING + 100;
        for (int index = 0; index < length; index++) begin
            int flip;
            int bank;
            flip = (index - SETTLED_START) / WAKE_SPACING;
            bank = flip % BANKS;
            for (int port = 0; port < PORTS; port++) begin
                if (index >= SETTLED_START && (index - SETTLED_START) % WAKE_SPACING == 0 &&
                    flip < BANKS * STREAM_WAKES && (port + index) % 4 == bank) begin
                    void'(send(port, OP_STORE_EF, waited[bank][flip / BANKS], fresh_value()));
                end else begin
                    mixed_step(port, index, base, '{OP_LOAD, OP_STORE});
                end
            end
        end
        quiesce(40, length + 6000);
        settle();
        set_latency(round_trip);
    endtask

    // The sign-off bench has no latency monitor, so it takes the raw figure
    // from the wakes of the ports' own barrier words at the DRAM pins. With
    // the monitor compiled, each of those wakes must be one that the
    // monitor ended with the same flip cycle and raw count.
    int pin_worst;

    task automatic check_pin_wakes(string what, string figure);
        int unmatched;
        pin_worst = -1;
        foreach (pin_wakes[index]) begin
            if (pin_wakes[index].raw > pin_worst) pin_worst = pin_wakes[index].raw;
        end
        $display("%s: %0d wakes seen at the DRAM pins, raw worst %0d cycles", what,
                 pin_wakes.size(), pin_worst);
        if (pin_wakes.size() == 0) begin
            fail($sformatf("%s: no wake seen at the DRAM pins", what));
            return;
        end
        if (!slice_monitors) begin
            $display("FIGURE %s_raw_cycles %0d", figure, pin_worst);
            return;
        end
        $display("FIGURE %s_pin_cycles %0d", figure, pin_worst);
        unmatched = 0;
        foreach (pin_wakes[index]) begin
            bit found;
            found = 1'b0;
            foreach (monitor_wakes[other]) begin
                if (monitor_wakes[other].bank == pin_wakes[index].bank &&
                    monitor_wakes[other].flip == pin_wakes[index].flip &&
                    monitor_wakes[other].raw == pin_wakes[index].raw) found = 1'b1;
            end
            if (!found) begin
                unmatched++;
                if (unmatched <= 5) begin
                    fail($sformatf("wake in bank %0d after the flip of cycle %0d, %0d cycles at the DRAM pins, not counted so by the latency monitor",
                                   pin_wakes[index].bank, pin_wakes[index].flip, pin_wakes[index].raw));
                end
            end
        end
    endtask

    // ========================================================================
    // replay_hold
    // ========================================================================

    // Each port streams one request a cycle into its own bank around a
    // flip, so that the woken waiter reaches the entry mux with new input
    // behind it and, after its fourth loss, meets a held write slot or a
    // resource that has run out. Each case is swept over the number of
    // requests ahead of the flip, one count per bank. The resources run out
    // only because the testbench's partners are held beyond their budgets,
    // and the latency monitor counts the cycles that this costs a wake as
    // late.
    bit [39:0] held_word [BANKS];

    function automatic void hold_filler(int bank, bit [3:0] opcode, int index);
        if (opcode == OP_LOAD) void'(send(bank, OP_LOAD, private_word(bank, bank, index % 8)));
        else void'(send(bank, OP_STORE, private_word(bank, bank, index % 8), fresh_value()));
    endfunction

    task automatic hold_round(string what, int first, bit [3:0] opcode, int after,
                              bit fetch_add_first, int release_after = 0);
        phase($sformatf("%s, flip after %0d to %0d requests", what, first, first + BANKS - 1));
        for (int bank = 0; bank < BANKS; bank++) begin
            void'(send(bank, OP_LOAD_FE, held_word[bank]));
        end
        quiesce(20);
        if (release_after > 0) foreach (hold_credits[port]) hold_credits[port] = 1'b1;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (fetch_add_first) void'(send(bank, OP_FETCH_ADD, counter_word(bank, bank), 64'd3));
            for (int index = 0; index < first + bank; index++) hold_filler(bank, opcode, index);
            void'(send(bank, OP_STORE_EF, held_word[bank], fresh_value()));
            for (int index = 0; index < after; index++) hold_filler(bank, opcode, index);
        end
        if (release_after > 0) begin
            wait_cycles(release_after);
            foreach (hold_credits[port]) hold_credits[port] = 1'b0;
        end
        // late credits leave the pins quiet for longer than a settle waits
        drain();
        settle();
    endtask

    task automatic test_replay_hold();
        phase("waited words");
        for (int bank = 0; bank < BANKS; bank++) begin
            bit [31:0] line;
            line = line_at(fresh_set(bank), 1);
            held_word[bank] = word_address(bank, line, 0);
            prewarm(bank, bank, line);
        end
        settle();

        // The sum waits three cycles for S4 without a write and then holds
        // the slot for up to three more, so it is swept across the cycles
        // around the waiter's fourth loss.
        for (int first = 24; first < 32; first += BANKS) begin
            hold_round("sum write slot held", first, OP_STORE, 24, 1'b1);
        end

        // With every port's response credits withheld a slice takes about
        // 40 STOREs before its response slots run out.
        hold_round("response slots short, the routers withhold credits 150 cycles against a budget of 13",
                   30, OP_STORE, 40, 1'b0, 150);

        dram_credit_delay = 80;
        hold_round("read credits short, the DRAM returns credits after 80 cycles against a budget of 10",
                   8, OP_LOAD, 24, 1'b0);
        hold_round("write credits short, the DRAM returns credits after 80 cycles against a budget of 10",
                   5, OP_STORE, 24, 1'b0);
        dram_credit_delay = 3;

        set_latency(200);
        hold_round("tracker entries short, DRAM round trip of 200 cycles against a budget of 64",
                   70, OP_LOAD, 24, 1'b0);
        set_latency(24);
    endtask

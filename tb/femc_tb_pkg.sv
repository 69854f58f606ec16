// ============================================================================
// femc_tb_pkg.sv : testbench types, code, hash and scoreboard
// ============================================================================

`timescale 1ns/1ps

package femc_tb_pkg;

    // ========================================================================
    // Codes and sizes
    // ========================================================================

    localparam int PORTS        = 4;
    localparam int BANKS        = 4;
    // must equal the default of femc_bank's WAIT_ENTRIES, which the
    // testbench may not read from the design
    localparam int WAIT_ENTRIES = 119;
    localparam int WAITER_SLOTS = 128;
    // DRAM read ID at the pins, wide enough for the 80 read-tracker entries
    localparam int DRAM_ID_BITS = 7;
    localparam int COUNTERS     = 11;
    localparam int MAX_REQUESTS = 1 << 20;

    localparam bit [3:0] OP_LOAD        = 4'd0;
    localparam bit [3:0] OP_STORE       = 4'd1;
    localparam bit [3:0] OP_FETCH_ADD   = 4'd2;
    localparam bit [3:0] OP_LOAD_FE     = 4'd3;
    localparam bit [3:0] OP_STORE_EF    = 4'd4;
    localparam bit [3:0] OP_STORE_FULL  = 4'd5;
    localparam bit [3:0] OP_STORE_EMPTY = 4'd6;

    localparam bit [3:0] ST_OK                = 4'd0;
    localparam bit [3:0] ST_NACK              = 4'd1;
    localparam bit [3:0] ST_ERROR             = 4'd2;
    localparam bit [3:0] ST_ECC_CORRECTED     = 4'd3;
    localparam bit [3:0] ST_ECC_UNCORRECTABLE = 4'd4;

    localparam int CNT_PLAIN     = 0;
    localparam int CNT_SYNC      = 1;
    localparam int CNT_FETCH_ADD = 2;
    localparam int CNT_ERROR     = 3;
    localparam int CNT_PARK      = 4;
    localparam int CNT_WAKE      = 5;
    localparam int CNT_NACK      = 6;
    localparam int CNT_FILL      = 7;
    localparam int CNT_ECC_C     = 8;
    localparam int CNT_ECC_U     = 9;
    localparam int CNT_WAIT_HIGH = 10;

    localparam bit [11:0] REG_ID          = 12'h000;
    localparam bit [11:0] REG_CTRL        = 12'h004;
    localparam bit [11:0] REG_ERR_STATUS  = 12'h008;
    localparam bit [11:0] REG_ERR_ADDR_LO = 12'h00C;
    localparam bit [11:0] REG_ERR_ADDR_HI = 12'h010;
    localparam bit [31:0] ID_VALUE        = 32'h4645_4D43;

    // ========================================================================
    // Figures of the slice monitors
    // ========================================================================

    // The monitors read signals inside the slices and are compiled only for
    // the project's own runs. Tests use these figures only when a monitor
    // has set slice_monitors.
    typedef struct {
        int     bank;
        longint flip;
        int     raw;
    } wake_record_t;

    bit           slice_monitors = 1'b0;
    // entry-mux passes of the four slices: new input, replays, fill returns
    longint       entries_taken [3] = '{0, 0, 0};
    wake_record_t monitor_wakes [$];

    // scoreboard modes: predicted by the model, or checked by the test
    typedef enum int {EXACT, FREE} mode_t;

    typedef enum int {SENT, PARKED, DECIDED, ANSWERED, LOST} state_t;

    typedef struct {
        int          port;
        bit [15:0]   tag;
        bit [3:0]    opcode;
        bit [39:0]   address;
        bit [63:0]   data;
        int          bank;
        bit [34:0]   key;
        mode_t       mode;
        state_t      state;
        bit          model_answered;
        bit [3:0]    expected_status;
        bit [63:0]   expected_data;
        bit          allow_nack;
        bit [3:0]    status;
        bit [63:0]   response_data;
        longint      sent_cycle;
        longint      response_cycle;
    } request_t;

    function automatic string opcode_name(bit [3:0] opcode);
        case (opcode)
            OP_LOAD:        return "LOAD";
            OP_STORE:       return "STORE";
            OP_FETCH_ADD:   return "FETCH_ADD";
            OP_LOAD_FE:     return "LOAD_FE";
            OP_STORE_EF:    return "STORE_EF";
            OP_STORE_FULL:  return "STORE_FULL";
            OP_STORE_EMPTY: return "STORE_EMPTY";
            default:        return $sformatf("OP%0d", opcode);
        endcase
    endfunction

    // ========================================================================
    // SEC-DED (72,64)
    // ========================================================================

    function automatic bit [511:0] make_columns();
        bit [511:0] table_bits;
        int seen3;
        int seen5;
        seen3 = 0;
        seen5 = 0;
        table_bits = '0;
        for (int value = 0; value < 256; value++) begin
            bit [7:0] byte_value;
            byte_value = value[7:0];
            if ($countones(byte_value) == 3 && seen3 < 56) begin
                table_bits[seen3 * 8 +: 8] = byte_value;
                seen3++;
            end
        end
        for (int value = 0; value < 256; value++) begin
            bit [7:0] byte_value;
            byte_value = value[7:0];
            if ($countones(byte_value) == 5 && seen5 < 8) begin
                table_bits[(56 + seen5) * 8 +: 8] = byte_value;
                seen5++;
            end
        end
        return table_bits;
    endfunction

    localparam bit [511:0] COLUMNS = make_columns();

    function automatic bit [7:0] secded_check(bit [63:0] data);
        bit [7:0] check;
        check = '0;
        for (int index = 0; index < 64; index++) begin
            if (data[index]) check ^= COLUMNS[index * 8 +: 8];
        end
        return check;
    endfunction

    function automatic bit [71:0] secded_encode(bit [63:0] data);
        return {secded_check(data), data};
    endfunction

    function automatic void secded_decode(input bit [71:0] word, output bit [63:0] data,
                                          output bit [3:0] status);
        bit [7:0] syndrome;
        data     = word[63:0];
        syndrome = word[71:64] ^ secded_check(word[63:0]);
        status   = ST_OK;
        if (syndrome == 8'd0) return;
        for (int index = 0; index < 64; index++) begin
            if (COLUMNS[index * 8 +: 8] == syndrome) begin
                data[index] = ~data[index];
                status      = ST_ECC_CORRECTED;
                return;
            end
        end
        status = ($countones(syndrome) == 1) ? ST_ECC_CORRECTED : ST_ECC_UNCORRECTABLE;
    endfunction

    // ========================================================================
    // Address hash
    // ========================================================================

    function automatic bit fold(bit [39:0] address, int first);
        bit value;
        value = 1'b0;
        for (int index = first; index < 40; index += 2) value ^= address[index];
        return value;
    endfunction

    function automatic int bank_of(bit [39:0] address);
        return int'({fold(address, 7), fold(address, 6)});
    endfunction

    function automatic bit [34:0] key_of(bit [39:0] address);
        return {address[39:8], address[5:3]};
    endfunction

    function automatic bit [39:0] address_of(int bank, bit [31:0] line, int word);
        bit [39:0] address;
        bit [1:0]  bank_bits;
        bank_bits = bank[1:0];
        address   = {line, 2'b00, word[2:0], 3'b000};
        address[6] = bank_bits[0] ^ fold(address, 8);
        address[7] = bank_bits[1] ^ fold(address, 9);
        return address;
    endfunction

    function automatic bit is_bad(bit [3:0] opcode, bit [39:0] address);
        return opcode > OP_STORE_EMPTY || address[2:0] != 3'd0;
    endfunction

    function automatic bit [127:0] request_flit(bit [3:0] opcode, bit [15:0] tag,
                                                bit [39:0] address, bit [63:0] data);
        return {4'd0, opcode, tag, address, data};
    endfunction

    // ========================================================================
    // Allocator rule
    // ========================================================================

    function automatic int round_robin_pick(bit [3:0] request, int first);
        for (int step = 0; step < 4; step++) begin
            if (request[(first + step) & 3]) return (first + step) & 3;
        end
        return -1;
    endfunction

    // One iteration at a phase, request and grant indexed [source][target].
    function automatic bit [3:0][3:0] allocate(bit [3:0][3:0] request, int phase);
        bit [3:0][3:0] chosen;
        bit [3:0][3:0] grant;
        chosen = '0;
        grant  = '0;
        for (int source = 0; source < 4; source++) begin
            int target;
            target = round_robin_pick(request[source], source + phase);
            if (target >= 0) chosen[target][source] = 1'b1;
        end
        for (int target = 0; target < 4; target++) begin
            int source;
            source = round_robin_pick(chosen[target], target - phase);
            if (source >= 0) grant[source][target] = 1'b1;
        end
        return grant;
    endfunction

    // Sources granted by one target in turn, as a string of source digits,
    // for sources that each queue for one target (-1 for none). Every target
    // takes a transfer in every cycle. A streamed source gains one entry in
    // each cycle, else all its entries wait from the start.
    function automatic string rule_order(int phase, int target, int target_of [4],
                                         int entries [4], bit streamed);
        string order;
        int    granted [4];
        order = "";
        foreach (granted[source]) granted[source] = 0;
        for (int step = 0; step < 64; step++) begin
            bit [3:0][3:0] request;
            bit [3:0][3:0] grant;
            request = '0;
            for (int source = 0; source < 4; source++) begin
                int ready;
                ready = entries[source];
                if (streamed && step + 1 < ready) ready = step + 1;
                if (target_of[source] >= 0 && granted[source] < ready) begin
                    request[source][target_of[source]] = 1'b1;
                end
            end
            grant = allocate(request, phase + step);
            for (int source = 0; source < 4; source++) begin
                if (grant[source] != 4'b0) granted[source]++;
                if (grant[source][target]) order = {order, $sformatf("%0d", source)};
            end
        end
        return order;
    endfunction

    // ========================================================================
    // Response pick rule
    // ========================================================================

    // A port picks by its round-robin arbiter among the banks that hold a
    // response for it, crowded buffers first.
    function automatic int response_pick(bit [3:0] waiting, bit [3:0] crowded, int first);
        return round_robin_pick((waiting & crowded) != 4'b0 ? waiting & crowded : waiting, first);
    endfunction

    // Banks picked by one port in the cycles after all four ports open
    // together, one digit a cycle and '.' for none, with waiting[bank][port]
    // responses queued, none arriving and a credit at every port in every
    // cycle. Odd ports lead their pairs in the first cycle when odd_first is
    // set. An entry stays in use until it is read, in the cycle after its
    // pick, so a buffer is crowded on what it held two cycles before.
    function automatic string response_picks(int port, int waiting [4][4], int pointer [4],
                                             bit odd_first);
        string picks;
        string idle;
        int    left [4][4];
        int    first [4];
        int    in_use [4];
        int    reading [4];
        left  = waiting;
        first = pointer;
        picks = "";
        idle  = "";
        for (int bank = 0; bank < 4; bank++) begin
            in_use[bank]  = 0;
            reading[bank] = 0;
            for (int source = 0; source < 4; source++) in_use[bank] += left[bank][source];
        end

        for (int step = 0; step < 64; step++) begin
            bit [3:0] crowded;
            int       picked [4];
            for (int bank = 0; bank < 4; bank++) crowded[bank] = in_use[bank] > 16;

            for (int pair = 0; pair < 2; pair++) begin
                int       lead;
                int       partner;
                bit [3:0] lead_waiting;
                bit [3:0] partner_waiting;
                lead    = 2 * pair + ((odd_first ^ (step % 2 == 1)) ? 1 : 0);
                partner = lead ^ 1;
                for (int bank = 0; bank < 4; bank++) begin
                    lead_waiting[bank]    = left[bank][lead] > 0;
                    partner_waiting[bank] = left[bank][partner] > 0;
                end
                picked[lead] = response_pick(lead_waiting, crowded, first[lead]);
                if (picked[lead] >= 0) partner_waiting[picked[lead]] = 1'b0;
                picked[partner] = response_pick(partner_waiting, crowded, first[partner]);
            end

            // entries picked in the cycle before are freed
            for (int bank = 0; bank < 4; bank++) begin
                in_use[bank] -= reading[bank];
                reading[bank] = 0;
            end
            for (int source = 0; source < 4; source++) begin
                if (picked[source] < 0) continue;
                left[picked[source]][source]--;
                reading[picked[source]]++;
                first[source] = (picked[source] + 1) % 4;
            end

            if (picked[port] < 0) begin
                idle = {idle, "."};
            end else begin
                picks = {picks, idle, $sformatf("%0d", picked[port])};
                idle  = "";
            end
        end
        return picks;
    endfunction

    // ========================================================================
    // Scoreboard and reference model
    // ========================================================================

    class femc_scoreboard;

        request_t  requests [];
        int        request_count;
        int        outstanding [bit [17:0]];
        bit [15:0] next_tag [PORTS];
        int        errors;
        int        error_limit;
        longint    now;
        string     first_message;
        longint    first_cycle;

        // model state: memory, full/empty bits, waiter lists
        bit [71:0] memory     [bit [36:0]];
        bit        full_bit   [bit [36:0]];
        bit [71:0] return_flip[bit [36:0]][$];
        bit        tainted    [bit [36:0]];
        int        list_head  [bit [37:0]];
        int        list_tail  [bit [37:0]];
        int        list_count [bit [37:0]];
        bit        list_woken [bit [37:0]];
        int        next_waiter[int];
        int        entries_used [BANKS];
        int        slots_used   [BANKS];
        int        wake_queue [$];

        // event counters: predicted from requests, observed from responses
        longint    requests_by_class [BANKS][4];
        longint    nacks_seen        [BANKS];
        longint    ecc_seen          [BANKS][2];
        longint    model_parks       [BANKS];
        longint    model_wakes       [BANKS];
        longint    model_nacks       [BANKS];
        int        model_wait_high   [BANKS];
        bit        count_enable;

        function new();
            requests      = new[MAX_REQUESTS];
            request_count = 0;
            errors        = 0;
            now           = 0;
            first_message = "";
            first_cycle   = 0;
            error_limit   = 30;
            count_enable  = 1'b1;
            foreach (next_tag[port]) next_tag[port] = 16'h0001;
            foreach (entries_used[bank]) begin
                entries_used[bank] = 0;
                slots_used[bank]   = 0;
            end
            clear_counters();
        endfunction

        function void fail(string text);
            errors++;
            if (first_message == "") begin
                first_message = text;
                first_cycle   = now;
            end
            if (errors <= error_limit) $display("ERROR scoreboard: %s", text);
        endfunction

        function void clear_counters();
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int index = 0; index < 4; index++) requests_by_class[bank][index] = 0;
                nacks_seen[bank]      = 0;
                ecc_seen[bank][0]     = 0;
                ecc_seen[bank][1]     = 0;
                model_parks[bank]     = 0;
                model_wakes[bank]     = 0;
                model_nacks[bank]     = 0;
                model_wait_high[bank] = 0;
            end
        endfunction

        // ---- model keys ----------------------------------------------------

        function bit [36:0] word_index(int bank, bit [34:0] key);
            return {bank[1:0], key};
        endfunction

        function bit [37:0] list_index(int bank, bit [34:0] key, bit kind_empty);
            return {kind_empty, bank[1:0], key};
        endfunction

        function bit [71:0] peek_memory(int bank, bit [34:0] key);
            bit [36:0] index;
            index = word_index(bank, key);
            return memory.exists(index) ? memory[index] : 72'd0;
        endfunction

        function bit peek_full(int bank, bit [34:0] key);
            bit [36:0] index;
            index = word_index(bank, key);
            return full_bit.exists(index) ? full_bit[index] : 1'b0;
        endfunction

        function bit is_tainted(int bank, bit [34:0] key);
            return tainted.exists(word_index(bank, key));
        endfunction

        function void taint(int bank, bit [34:0] key);
            tainted[word_index(bank, key)] = 1'b1;
        endfunction

        function void set_full(int bank, bit [34:0] key, bit value);
            full_bit[word_index(bank, key)] = value;
        endfunction

        function void inject_return(int bank, bit [34:0] key, bit [71:0] mask);
            return_flip[word_index(bank, key)].push_back(mask);
        endfunction

        function void corrupt_stored(int bank, bit [34:0] key, bit [71:0] mask);
            memory[word_index(bank, key)] = peek_memory(bank, key) ^ mask;
        endfunction

        function bit [71:0] read_word(int bank, bit [34:0] key);
            bit [36:0] index;
            bit [71:0] word;
            index = word_index(bank, key);
            word  = peek_memory(bank, key);
            if (return_flip.exists(index) && return_flip[index].size() > 0) begin
                word ^= return_flip[index].pop_front();
                if (return_flip[index].size() == 0) return_flip.delete(index);
            end
            return word;
        endfunction

        // ---- tags and requests ----------------------------------------------

        function bit [15:0] allocate_tag(int port);
            bit [15:0] tag;
            for (int attempt = 0; attempt < 65536; attempt++) begin
                tag = next_tag[port];
                next_tag[port] = next_tag[port] + 16'd1;
                if (!outstanding.exists({port[1:0], tag})) return tag;
            end
            fail($sformatf("port %0d has no free tag", port));
            return 16'd0;
        endfunction

        // A request enters the scoreboard when it is queued at its router, in
        // the order in which its port will send it.
        function int add(int port, bit [3:0] opcode, bit [39:0] address, bit [63:0] data,
                         mode_t mode, longint cycle);
            int id;
            bit [15:0] tag;
            if (request_count >= MAX_REQUESTS) begin
                fail("request table full");
                return 0;
            end
            tag = allocate_tag(port);
            id  = request_count;
            request_count++;
            requests[id].port           = port;
            requests[id].tag            = tag;
            requests[id].opcode         = opcode;
            requests[id].address        = address;
            requests[id].data           = data;
            requests[id].bank           = bank_of(address);
            requests[id].key            = key_of(address);
            requests[id].mode           = mode;
            requests[id].state          = SENT;
            requests[id].model_answered = 1'b0;
            requests[id].allow_nack     = 1'b0;
            requests[id].sent_cycle     = cycle;
            requests[id].status         = 4'hF;
            outstanding[{port[1:0], tag}] = id;
            if (mode == EXACT && is_tainted(requests[id].bank, requests[id].key)) begin
                requests[id].mode = FREE;
            end
            if (mode != EXACT) taint(requests[id].bank, requests[id].key);
            count_request(id);
            if (requests[id].mode == EXACT) begin
                decide(id, -1);
                settle();
            end
            return id;
        endfunction

        function void count_request(int id);
            int bank;
            int cls;
            bank = requests[id].bank;
            if (!count_enable) return;
            if (is_bad(requests[id].opcode, requests[id].address)) cls = CNT_ERROR;
            else if (requests[id].opcode == OP_LOAD || requests[id].opcode == OP_STORE) cls = CNT_PLAIN;
            else if (requests[id].opcode == OP_FETCH_ADD) cls = CNT_FETCH_ADD;
            else cls = CNT_SYNC;
            requests_by_class[bank][cls]++;
        endfunction

        function void model_answer(int id, bit [3:0] status, bit [63:0] data);
            requests[id].model_answered  = 1'b1;
            requests[id].expected_status = status;
            requests[id].expected_data   = data;
            if (status == ST_NACK && count_enable) model_nacks[requests[id].bank]++;
        endfunction

        // ---- waiter lists -----------------------------------------------------

        function bit has_list(bit [37:0] index);
            return list_count.exists(index) && list_count[index] > 0;
        endfunction

        function bit park(int id, bit kind_empty);
            int bank;
            bit [37:0] index;
            bit needs_entry;
            bank        = requests[id].bank;
            index       = list_index(bank, requests[id].key, kind_empty);
            needs_entry = !has_list(index);
            // one entry and one slot stay free for parks on a fill
            if ((needs_entry && WAIT_ENTRIES - entries_used[bank] <= 1) ||
                WAITER_SLOTS - slots_used[bank] <= 1) begin
                return 1'b0;
            end
            if (needs_entry) begin
                entries_used[bank]++;
                list_head[index]  = id;
                list_count[index] = 0;
                list_woken[index] = 1'b0;
                if (count_enable && entries_used[bank] > model_wait_high[bank]) begin
                    model_wait_high[bank] = entries_used[bank];
                end
            end else begin
                next_waiter[list_tail[index]] = id;
            end
            list_tail[index] = id;
            list_count[index]++;
            slots_used[bank]++;
            requests[id].state = PARKED;
            if (count_enable) model_parks[bank]++;
            return 1'b1;
        endfunction

        function void remove_head(bit [37:0] index, int bank);
            int head;
            head = list_head[index];
            list_count[index]--;
            list_woken[index] = 1'b0;
            slots_used[bank]--;
            if (list_count[index] == 0) begin
                list_count.delete(index);
                list_head.delete(index);
                list_tail.delete(index);
                list_woken.delete(index);
                entries_used[bank]--;
            end else begin
                list_head[index] = next_waiter[head];
            end
            next_waiter.delete(head);
        endfunction

        function void wake(int bank, bit [34:0] key, bit kind_empty);
            bit [37:0] index;
            index = list_index(bank, key, kind_empty);
            if (!has_list(index) || list_woken[index]) return;
            list_woken[index] = 1'b1;
            wake_queue.push_back(list_head[index]);
            if (count_enable) model_wakes[bank]++;
        endfunction

        function void settle();
            while (wake_queue.size() > 0) begin
                int id;
                id = wake_queue.pop_front();
                decide(id, requests[id].opcode == OP_STORE_EF ? 1 : 0);
            end
        endfunction

        // ---- decision -----------------------------------------------------------

        // from_list: -1 for a new request, else the kind of the list whose head
        // is replayed (0 FULL, 1 EMPTY)
        function void decide(int id, int from_list);
            int bank;
            bit [34:0] key;
            bit [36:0] word;
            bit [3:0]  opcode;
            bit [63:0] value;
            bit [3:0]  status;
            bit [71:0] raw;
            bit        bit_now;
            bank    = requests[id].bank;
            key     = requests[id].key;
            word    = word_index(bank, key);
            opcode  = requests[id].opcode;
            bit_now = peek_full(bank, key);

            if (is_bad(opcode, requests[id].address)) begin
                model_answer(id, ST_ERROR, 64'd0);
                return;
            end

            case (opcode)
                OP_LOAD: begin
                    secded_decode(read_word(bank, key), value, status);
                    model_answer(id, status, value);
                end
                OP_STORE: begin
                    memory[word] = secded_encode(requests[id].data);
                    model_answer(id, ST_OK, 64'd0);
                end
                OP_FETCH_ADD: begin
                    raw = read_word(bank, key);
                    secded_decode(raw, value, status);
                    if (status == ST_ECC_UNCORRECTABLE) begin
                        memory[word] = raw;
                        model_answer(id, status, raw[63:0]);
                    end else begin
                        memory[word] = secded_encode(value + requests[id].data);
                        model_answer(id, status, value);
                    end
                end
                OP_LOAD_FE, OP_STORE_EF: begin
                    bit        kind_empty;
                    bit        wanted;
                    bit        queued;
                    bit [37:0] index;
                    kind_empty = (opcode == OP_STORE_EF);
                    wanted     = (opcode == OP_LOAD_FE);
                    index      = list_index(bank, key, kind_empty);
                    queued     = has_list(index) && from_list < 0;
                    if (bit_now != wanted || queued) begin
                        if (from_list >= 0) begin
                            list_woken[index] = 1'b0;
                        end else if (!park(id, kind_empty)) begin
                            model_answer(id, ST_NACK, 64'd0);
                        end
                        return;
                    end
                    if (from_list >= 0) remove_head(index, bank);
                    requests[id].state = DECIDED;
                    if (opcode == OP_LOAD_FE) begin
                        secded_decode(read_word(bank, key), value, status);
                        set_full(bank, key, 1'b0);
                        model_answer(id, status, value);
                        wake(bank, key, 1'b1);
                    end else begin
                        memory[word] = secded_encode(requests[id].data);
                        set_full(bank, key, 1'b1);
                        model_answer(id, ST_OK, 64'd0);
                        wake(bank, key, 1'b0);
                    end
                end
                OP_STORE_FULL: begin
                    memory[word] = secded_encode(requests[id].data);
                    set_full(bank, key, 1'b1);
                    model_answer(id, ST_OK, 64'd0);
                    if (!bit_now) wake(bank, key, 1'b0);
                end
                default: begin
                    memory[word] = secded_encode(requests[id].data);
                    set_full(bank, key, 1'b0);
                    model_answer(id, ST_OK, 64'd0);
                    if (bit_now) wake(bank, key, 1'b1);
                end
            endcase
        endfunction

        // ---- responses ----------------------------------------------------------

        function void on_response(int port, bit [95:0] flit, longint cycle);
            bit [15:0] tag;
            bit [3:0]  status;
            bit [3:0]  opcode;
            bit [63:0] data;
            int        id;
            int        bank;
            tag    = flit[79:64];
            status = flit[83:80];
            opcode = flit[87:84];
            data   = flit[63:0];
            if (flit[95:88] != 8'd0) begin
                fail($sformatf("cycle %0d port %0d tag %h: reserved bits %h", cycle, port, tag,
                               flit[95:88]));
            end
            if (!outstanding.exists({port[1:0], tag})) begin
                fail($sformatf("cycle %0d port %0d: response for tag %h, which has no request outstanding (status %0d data %h)", cycle, port, tag, status, data));
                return;
            end
            id = outstanding[{port[1:0], tag}];
            outstanding.delete({port[1:0], tag});
            bank = requests[id].bank;
            requests[id].state          = ANSWERED;
            requests[id].status         = status;
            requests[id].response_data  = data;
            requests[id].response_cycle = cycle;
            if (status == ST_NACK) nacks_seen[bank]++;
            if (status == ST_ECC_CORRECTED) ecc_seen[bank][0]++;
            if (status == ST_ECC_UNCORRECTABLE) ecc_seen[bank][1]++;

            if (opcode != requests[id].opcode) begin
                fail($sformatf("cycle %0d port %0d tag %h: opcode %0d, request had %0d", cycle,
                               port, tag, opcode, requests[id].opcode));
            end
            if (is_bad(requests[id].opcode, requests[id].address)) begin
                if (status != ST_ERROR || data != 64'd0) begin
                    fail($sformatf("cycle %0d port %0d tag %h: bad request answered with status %0d data %h", cycle, port, tag, status, data));
                end
                return;
            end
            if (status == ST_ERROR || status > ST_ECC_UNCORRECTABLE) begin
                fail($sformatf("cycle %0d port %0d tag %h %s: status %0d", cycle, port, tag,
                               opcode_name(opcode), status));
            end
            if ((status == ST_NACK || requests[id].opcode inside {OP_STORE, OP_STORE_EF,
                 OP_STORE_FULL, OP_STORE_EMPTY}) && data != 64'd0) begin
                fail($sformatf("cycle %0d port %0d tag %h %s: data %h, not 0", cycle, port, tag,
                               opcode_name(opcode), data));
            end
            if (status == ST_NACK && requests[id].mode == FREE && !requests[id].allow_nack) begin
                fail($sformatf("cycle %0d port %0d tag %h %s: unexpected NACK", cycle, port, tag,
                               opcode_name(opcode)));
            end
            if (requests[id].mode == FREE) return;
            if (!requests[id].model_answered) begin
                if (requests[id].mode == EXACT) begin
                    fail($sformatf("cycle %0d port %0d tag %h %s key %h bank %0d: answered (status %0d data %h) while the model holds it parked", cycle,
                                   port, tag, opcode_name(opcode), requests[id].key, bank, status,
                                   data));
                end
                return;
            end
            if (status != requests[id].expected_status || data != requests[id].expected_data) begin
                fail($sformatf("cycle %0d port %0d tag %h %s key %h bank %0d: status %0d data %h, expected status %0d data %h", cycle, port, tag,
                               opcode_name(opcode), requests[id].key, bank, status, data,
                               requests[id].expected_status, requests[id].expected_data));
            end
        endfunction

        // ---- core reset ---------------------------------------------------------

        // Requests not answered are lost with the core domain, and their words
        // are no longer predicted.  Full/empty bits fall back to the DRAM byte.
        function void core_reset();
            for (int id = 0; id < request_count; id++) begin
                if (requests[id].state != ANSWERED && requests[id].state != LOST) begin
                    requests[id].state = LOST;
                    taint(requests[id].bank, requests[id].key);
                end
            end
            outstanding.delete();
            list_head.delete();
            list_tail.delete();
            list_count.delete();
            list_woken.delete();
            next_waiter.delete();
            wake_queue.delete();
            full_bit.delete();
            return_flip.delete();
            foreach (entries_used[bank]) begin
                entries_used[bank] = 0;
                slots_used[bank]   = 0;
            end
            count_enable = 1'b1;
            clear_counters();
        endfunction

        // ---- end of run -----------------------------------------------------------

        function int unanswered();
            int count;
            count = 0;
            for (int id = 0; id < request_count; id++) begin
                if (requests[id].state != ANSWERED && requests[id].state != LOST) count++;
            end
            return count;
        endfunction

        function void final_check();
            int shown;
            shown = 0;
            for (int id = 0; id < request_count; id++) begin
                if (requests[id].state == ANSWERED || requests[id].state == LOST) continue;
                if (shown < 10) begin
                    fail($sformatf("port %0d tag %h %s key %h bank %0d (sent at cycle %0d) was never answered%s", requests[id].port, requests[id].tag,
                                   opcode_name(requests[id].opcode), requests[id].key,
                                   requests[id].bank, requests[id].sent_cycle,
                                   requests[id].model_answered ? "" : " (the model holds it too)"));
                end else begin
                    errors++;
                end
                shown++;
            end
        endfunction

    endclass

endpackage

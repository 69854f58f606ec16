// ============================================================================
// femc_tb_dram.sv : DRAM controller bank queue and memory model
// ============================================================================

`timescale 1ns/1ps

module femc_tb_dram
    import femc_tb_pkg::DRAM_ID_BITS;
#(
    parameter int BANK = 0
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     pin_rst_n,
    input  int                       latency_min,
    input  int                       latency_max,
    input  int                       credit_delay,
    input  int                       return_delay,

    input  logic                     rd_valid,
    input  logic [34:0]              rd_addr,
    input  logic [DRAM_ID_BITS-1:0]  rd_id,
    input  logic                     rd_meta,
    output logic                     rd_credit,

    input  logic                     wr_valid,
    input  logic [34:0]              wr_addr,
    input  logic [71:0]              wr_data,
    input  logic                     wr_meta,
    output logic                     wr_credit,

    output logic                     ret_valid,
    output logic [DRAM_ID_BITS-1:0]  ret_id,
    output logic [71:0]              ret_data,
    input  logic                     ret_credit,

    output int                       errors,
    output logic                     read_late,
    output logic                     write_late,
    output logic                     return_late
);

    localparam int READ_CREDITS   = 16;
    localparam int WRITE_CREDITS  = 16;
    localparam int RETURN_CREDITS = 8;
    localparam int QUIET_CYCLES   = 16;

    // the DRAM controller's credit and round-trip budgets (interface, 6.3)
    localparam int CREDIT_BUDGET     = 10;
    localparam int ROUND_TRIP_BUDGET = 64;

    typedef struct {
        longint                  due;
        longint                  issued;
        longint                  starved;
        logic [DRAM_ID_BITS-1:0] id;
        logic [71:0]             data;
    } read_return_t;

    bit [71:0]    words       [bit [34:0]];
    bit [7:0]     meta        [bit [31:0]];
    bit [71:0]    flips       [bit [34:0]][$];
    int           reads_of    [bit [34:0]];
    int           fills_of    [bit [31:0]];
    read_return_t returns     [$];
    longint       read_due    [$];
    longint       write_due   [$];
    longint       read_issued [$];
    longint       write_issued[$];
    longint       credit_pulses[$];
    bit           id_busy     [1 << DRAM_ID_BITS];

    longint now;
    int     quiet;
    int     controller_read_credits;
    int     controller_write_credits;
    int     return_credits;
    longint meta_reads;
    longint fill_mark;
    longint starved;

    bit trace;

    initial begin
        trace         = $test$plusargs("dram_trace");
        errors        = 0;
        now           = 0;
        meta_reads    = 0;
        fill_mark     = 0;
        starved       = 0;
        foreach (id_busy[index]) id_busy[index] = 1'b0;
    end

    // idle-field faults repeat every cycle, so they are counted apart
    int     idle_errors = 0;
    string  first_message = "";
    longint first_cycle = 0;

    function automatic void note_first(string text);
        if (first_message != "") return;
        first_message = $sformatf("dram %0d cycle %0d: %s", BANK, now, text);
        first_cycle   = now;
    endfunction

    function automatic void report(string text);
        errors++;
        note_first(text);
        if (errors - idle_errors <= 20) $display("ERROR dram %0d cycle %0d: %s", BANK, now, text);
    endfunction

    function automatic void report_idle(string text);
        errors++;
        idle_errors++;
        note_first(text);
        if (idle_errors <= 5) $display("ERROR dram %0d cycle %0d: %s", BANK, now, text);
    endfunction

    // ------------------------------------------------------------------------
    // Backdoor and error injection
    // ------------------------------------------------------------------------

    function automatic bit [71:0] peek(bit [34:0] key);
        return words.exists(key) ? words[key] : 72'd0;
    endfunction

    function automatic void poke(bit [34:0] key, bit [71:0] word);
        words[key] = word;
    endfunction

    function automatic bit [7:0] peek_meta(bit [31:0] line);
        return meta.exists(line) ? meta[line] : 8'd0;
    endfunction

    // the next data read of the key returns the word with these bits flipped
    function automatic void inject(bit [34:0] key, bit [71:0] mask);
        flips[key].push_back(mask);
    endfunction

    function automatic int reads_of_key(bit [34:0] key);
        return reads_of.exists(key) ? reads_of[key] : 0;
    endfunction

    function automatic int fills_of_line(bit [31:0] line);
        return fills_of.exists(line) ? fills_of[line] : 0;
    endfunction

    function automatic longint fills_since_clear();
        return meta_reads - fill_mark;
    endfunction

    function automatic void clear_fills();
        fill_mark = meta_reads;
    endfunction

    function automatic bit idle();
        return returns.size() == 0;
    endfunction


    // ------------------------------------------------------------------------
    // Commands, returns and credits
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        now <= now + 1;
        if (!rst_n) begin
            rd_credit                <= 1'b0;
            wr_credit                <= 1'b0;
            ret_valid                <= 1'b0;
            ret_id                   <= '0;
            ret_data                 <= '0;
            quiet                    <= QUIET_CYCLES;
            controller_read_credits  <= READ_CREDITS;
            controller_write_credits <= WRITE_CREDITS;
            return_credits           <= RETURN_CREDITS;
            credit_pulses.delete();
            read_late                <= 1'b0;
            write_late               <= 1'b0;
            return_late              <= 1'b0;
            returns.delete();
            read_due.delete();
            write_due.delete();
            read_issued.delete();
            write_issued.delete();
            foreach (id_busy[index]) id_busy[index] = 1'b0;
            if (pin_rst_n && (rd_valid || wr_valid || ret_credit)) begin
                report("command or return credit arrived while the queue is in reset");
            end
        end else begin
            int read_credits;
            int write_credits;
            int credits_back;
            read_credits  = controller_read_credits;
            write_credits = controller_write_credits;
            credits_back  = return_credits;
            if (quiet > 0) quiet <= quiet - 1;

            if (trace && (rd_valid || wr_valid || ret_credit)) begin
                $display("DRAM %0d cycle %0d: rd %b %h id %0d meta %b, wr %b %h %h meta %b, ret credit %b",
                         BANK, now, rd_valid, rd_addr, rd_id, rd_meta, wr_valid, wr_addr, wr_data,
                         wr_meta, ret_credit);
            end

            // writes take effect ahead of a read in the same cycle
            if (wr_valid) begin
                if (write_credits == 0) report("write command without a credit");
                else write_credits--;
                write_due.push_back(now + credit_delay);
                write_issued.push_back(now);
                if (wr_meta) begin
                    if (wr_addr[2:0] != 3'd0 || wr_data[71:8] != '0) begin
                        report($sformatf("metadata write %h data %h", wr_addr, wr_data));
                    end
                    meta[wr_addr[34:3]] = wr_data[7:0];
                end else begin
                    words[wr_addr] = wr_data;
                end
            end

            if (rd_valid) begin
                read_return_t item;
                int           delay;
                if (read_credits == 0) report("read command without a credit");
                else read_credits--;
                read_due.push_back(now + credit_delay);
                read_issued.push_back(now);
                if (id_busy[rd_id]) report($sformatf("read id %0d reused while outstanding", rd_id));
                id_busy[rd_id] = 1'b1;
                delay = (latency_max > latency_min) ?
                        int'($urandom_range(latency_max, latency_min)) : latency_min;
                item.due     = now + delay;
                item.issued  = now;
                item.starved = starved;
                item.id      = rd_id;
                if (rd_meta) begin
                    if (rd_addr[2:0] != 3'd0) report($sformatf("metadata read %h", rd_addr));
                    item.data = {64'd0, peek_meta(rd_addr[34:3])};
                    meta_reads++;
                    fills_of[rd_addr[34:3]] = fills_of_line(rd_addr[34:3]) + 1;
                end else begin
                    item.data = peek(rd_addr);
                    if (flips.exists(rd_addr) && flips[rd_addr].size() > 0) begin
                        item.data ^= flips[rd_addr].pop_front();
                    end
                    reads_of[rd_addr] = reads_of_key(rd_addr) + 1;
                end
                begin
                    int position;
                    position = returns.size();
                    while (position > 0 && returns[position - 1].due > item.due) position--;
                    returns.insert(position, item);
                end
            end

            // A return credit pulsed in cycle c is spent by a return at the
            // pins from cycle c + return_delay on (1 at the earliest).
            if (ret_credit) credit_pulses.push_back(now);
            while (credit_pulses.size() > 0 && credit_pulses[0] + return_delay <= now + 1) begin
                void'(credit_pulses.pop_front());
                credits_back++;
            end

            // one return a cycle, in order of due time, while credits last
            if (returns.size() > 0 && returns[0].due <= now + 1 && credits_back > 0) begin
                read_return_t item;
                item = returns.pop_front();
                if (trace) $display("DRAM %0d cycle %0d: return id %0d data %h", BANK, now + 1, item.id, item.data);
                ret_valid <= 1'b1;
                ret_id    <= item.id;
                ret_data  <= item.data;
                id_busy[item.id] = 1'b0;
                credits_back--;
            end else begin
                ret_valid <= 1'b0;
                ret_id    <= '0;
                ret_data  <= '0;
            end
            if (credits_back + credit_pulses.size() > RETURN_CREDITS) begin
                report($sformatf("return credits reach %0d", credits_back + credit_pulses.size()));
                credits_back = RETURN_CREDITS - credit_pulses.size();
            end

            // command credits come back after the queue slot frees
            if (quiet == 0 && read_due.size() > 0 && read_due[0] <= now) begin
                void'(read_due.pop_front());
                void'(read_issued.pop_front());
                rd_credit <= 1'b1;
                read_credits++;
            end else begin
                rd_credit <= 1'b0;
            end
            if (quiet == 0 && write_due.size() > 0 && write_due[0] <= now) begin
                void'(write_due.pop_front());
                void'(write_issued.pop_front());
                wr_credit <= 1'b1;
                write_credits++;
            end else begin
                wr_credit <= 1'b0;
            end

            // Late in the next cycle: a command credit owed for longer than
            // its budget, or a read out for longer than the round trip,
            // leaving out the cycles without a return credit.
            if (credits_back + credit_pulses.size() == 0) starved++;
            read_late  <= read_issued.size() != 0 && now + 1 - read_issued[0] > CREDIT_BUDGET;
            write_late <= write_issued.size() != 0 && now + 1 - write_issued[0] > CREDIT_BUDGET;
            begin
                bit late;
                late = 1'b0;
                foreach (returns[index]) begin
                    if (now + 1 - returns[index].issued - (starved - returns[index].starved) >
                        ROUND_TRIP_BUDGET) late = 1'b1;
                end
                return_late <= late;
            end
            controller_read_credits  <= read_credits;
            controller_write_credits <= write_credits;
            return_credits           <= credits_back;
        end
    end

    // ------------------------------------------------------------------------
    // Idle fields
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            if (!rd_valid && (rd_addr != '0 || rd_id != '0 || rd_meta)) begin
                report_idle($sformatf("read command fields %h %h %b while valid is low", rd_addr, rd_id,
                                 rd_meta));
            end
            if (!wr_valid && (wr_addr != '0 || wr_data != '0 || wr_meta)) begin
                report_idle($sformatf("write command fields %h %h %b while valid is low", wr_addr,
                                 wr_data, wr_meta));
            end
        end
    end

    function automatic int credits_at_rest();
        return return_credits + credit_pulses.size();
    endfunction

    function automatic bit credits_home();
        return controller_read_credits == READ_CREDITS && controller_write_credits == WRITE_CREDITS
               && read_due.size() == 0 && write_due.size() == 0;
    endfunction

endmodule

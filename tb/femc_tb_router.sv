// ============================================================================
// femc_tb_router.sv : network router link partner for one port
// ============================================================================

`timescale 1ns/1ps

module femc_tb_router #(
    parameter int PORT = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pin_rst_n,
    input  logic         hold_credits,
    input  int           spend_delay,
    input  int           credit_delay,

    output logic         req_valid,
    output logic [127:0] req_flit,
    input  logic         req_credit,

    input  logic         rsp_valid,
    input  logic [95:0]  rsp_flit,
    output logic         rsp_credit,

    output int           errors,
    output int           credits,
    output longint       sent,
    output logic         credit_late
);

    localparam int REQUEST_CREDITS  = 16;
    localparam int RESPONSE_CREDITS = 16;
    localparam int QUIET_CYCLES     = 16;
    // the router's response credit budget (interface, 6.3)
    localparam int CREDIT_BUDGET    = 13;

    logic [127:0] queue [$];
    longint       arrived [$];
    int           quiet;
    int           controller_credits;
    int           credits_due;
    longint       owed_since [$];
    longint       now = 0;

    function automatic void push(input logic [127:0] flit);
        queue.push_back(flit);
    endfunction

    function automatic void flush();
        queue.delete();
    endfunction

    // idle-field faults repeat every cycle, so they are counted apart
    int     idle_errors = 0;
    string  first_message = "";
    longint first_cycle = 0;

    function automatic void note_first(string text);
        if (first_message != "") return;
        first_message = $sformatf("router %0d cycle %0d: %s", PORT, now, text);
        first_cycle   = now;
    endfunction

    function automatic void report(string text);
        errors++;
        note_first(text);
        if (errors - idle_errors <= 20) $display("ERROR router %0d cycle %0d: %s", PORT, now, text);
    endfunction

    function automatic void report_idle(string text);
        errors++;
        idle_errors++;
        note_first(text);
        if (idle_errors <= 5) $display("ERROR router %0d cycle %0d: %s", PORT, now, text);
    endfunction

    initial begin
        errors = 0;
        sent   = 0;
    end

    function automatic int waiting();
        return queue.size();
    endfunction

    // ------------------------------------------------------------------------
    // Requests toward the controller
    // ------------------------------------------------------------------------

    // A credit whose pulse is at the pins in cycle c can be spent by a flit
    // at the pins from cycle c + spend_delay on (1 at the earliest).
    int usable;

    always @(posedge clk) begin
        now <= now + 1;
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_flit  <= '0;
            credits   <= REQUEST_CREDITS;
            usable    <= REQUEST_CREDITS;
            quiet     <= QUIET_CYCLES;
            arrived.delete();
            if (pin_rst_n && req_credit) report("request credit arrived while the router is in reset");
        end else begin
            int next_usable;
            next_usable = usable;
            if (req_credit) arrived.push_back(now);
            while (arrived.size() > 0 && arrived[0] + spend_delay <= now + 1) begin
                void'(arrived.pop_front());
                next_usable++;
            end
            if (quiet > 0) quiet <= quiet - 1;
            if (quiet == 0 && next_usable > 0 && queue.size() > 0) begin
                req_valid <= 1'b1;
                req_flit  <= queue.pop_front();
                next_usable--;
                sent++;
            end else begin
                req_valid <= 1'b0;
                req_flit  <= '0;
            end
            if (next_usable + arrived.size() > REQUEST_CREDITS) begin
                report($sformatf("request credits reach %0d", next_usable + arrived.size()));
                next_usable = REQUEST_CREDITS - arrived.size();
            end
            usable  <= next_usable;
            credits <= next_usable + arrived.size();
        end
    end

    // ------------------------------------------------------------------------
    // Responses from the controller
    // ------------------------------------------------------------------------

    // Each response credit reaches the pins credit_delay cycles after its
    // flit, or later while earlier credits queue at one a cycle. A credit
    // owed for longer than the budget marks the router late in the next
    // cycle, until it is returned.
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_credit         <= 1'b0;
            controller_credits <= RESPONSE_CREDITS;
            credits_due        <= 0;
            credit_late        <= 1'b0;
            owed_since.delete();
            if (pin_rst_n && rsp_valid) report("response arrived while the router is in reset");
        end else begin
            int holding;
            int due;
            holding = controller_credits;
            due     = credits_due;
            if (rsp_valid) begin
                if (holding == 0) report("response sent without a credit");
                else holding--;
                due++;
                owed_since.push_back(now);
            end
            if (quiet == 0 && !hold_credits && due > 0 && owed_since[0] + credit_delay <= now + 1) begin
                rsp_credit <= 1'b1;
                due--;
                holding++;
                void'(owed_since.pop_front());
            end else begin
                rsp_credit <= 1'b0;
            end
            controller_credits <= holding;
            credits_due        <= due;
            credit_late        <= owed_since.size() != 0 && now + 1 - owed_since[0] > CREDIT_BUDGET;
        end
    end

    // ------------------------------------------------------------------------
    // Idle fields
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n && !rsp_valid && rsp_flit != '0) begin
            report_idle($sformatf("response flit %h while valid is low", rsp_flit));
        end
    end

endmodule

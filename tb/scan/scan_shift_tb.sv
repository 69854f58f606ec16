// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of one level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real PERIOD_NS = 10.0;
    localparam int  MARGIN    = 16;
    localparam int  PHASE     = LONGEST + MARGIN;
    localparam int  CYCLES    = 3 * PHASE;
    localparam int  WALK      = 2 * CHAINS;
    localparam int  REPORTS   = 5;
    localparam int  PROBES    = 16;

    logic              clock   = 1'b0;
    logic              reset_n = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = 'x;
    logic [CHAINS-1:0] scan_out;

    bit driven [CHAINS][CYCLES];
    int checked  [CHAINS];
    int errors   [CHAINS];
    int unknowns [CHAINS];
    int filling  [CHAINS];
    int stage_errors;
    int stages_checked;

    `include "scan_dut.svh"

    always #(PERIOD_NS / 2) clock = ~clock;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Walking one, then walking zero across scan_in, then a pseudo-random
    // stream of each chain's own, so chains of equal length stay apart.
    function automatic bit pattern_bit(int chain, int cycle, ref bit [31:0] state);
        if (cycle < CHAINS) return cycle == chain;
        if (cycle < WALK) return (cycle % CHAINS) != chain;
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[0];
    endfunction

    function automatic bit shifted_bit(int chain, int cycle, ref bit [31:0] state);
        if (cycle < PHASE) return pattern_bit(chain, cycle, state);
        return cycle >= 2 * PHASE;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    function automatic void check_stage(int chain, int position, int cycles, logic value, int cycle);
        logic expected;
        if (cycle < cycles) return;
        expected = driven[chain][cycle - cycles] ^ bit'((position + 1) % 2);
        stages_checked++;
        if (value !== expected) begin
            stage_errors++;
            if (stage_errors <= REPORTS)
                $display("STAGE chain %0d position %0d: QN %b, expected %b", chain, position, value, expected);
        end
    endfunction

    // Every stage is read by its listed name on the last cycles of the
    // pattern and once more when the zeros have filled the chains. The zeros
    // leave alternate stages at 1, which catches any two listed stages that
    // are an odd distance apart in the wrong order, and the random cycles
    // catch the rest.
    `include "scan_probes.svh"

    task automatic check_outputs(int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic expected;
            if (cycle < LATENCY[chain]) begin
                if ($isunknown(scan_out[chain])) filling[chain]++;
                continue;
            end
            expected = driven[chain][cycle - LATENCY[chain]] ^ INVERTS[chain];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
                if ($isunknown(scan_out[chain])) unknowns[chain]++;
                errors[chain]++;
                if (errors[chain] <= REPORTS)
                    $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                             chain, cycle, scan_out[chain], expected);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // scan_in changes 1 ns after the rising edge and scan_out is sampled 1 ns
    // before the next one, after any falling-edge stage has caught its bit.
    initial begin
        bit [31:0] state [CHAINS];
        int seed;
        int failed_chains;

        seed = 1;
        failed_chains = 0;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("reset_n=%b", reset_n));
        for (int chain = 0; chain < CHAINS; chain++)
            state[chain] = (32'h9E37_79B9 * (seed + 1) ^ (chain + 1) * 32'h85EB_CA6B) | 32'd1;
        $display("SCAN %0d chains, longest %0d cycles, %0d cycles at %0.1f ns, reset_n %b, seed %0d",
                 CHAINS, LONGEST, CYCLES, PERIOD_NS, reset_n, seed);

        @(posedge clock);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                driven[chain][cycle] = shifted_bit(chain, cycle, state[chain]);
                scan_in[chain] = driven[chain][cycle];
            end
            #(PERIOD_NS - 2);
            check_outputs(cycle);
            if (cycle >= PHASE - PROBES && cycle < PHASE || cycle == 2 * PHASE - 1) probe_stages(cycle);
            @(posedge clock);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            string verdict;
            verdict = (errors[chain] == 0 && checked[chain] >= CYCLES - LATENCY[chain]) ? "PASS" : "FAIL";
            if (verdict == "FAIL") failed_chains++;
            $display("CHAIN %2d length %5d latency %5d inverts %0d unknown while filling %5d checked %5d errors %0d unknown %0d %s",
                     chain, LENGTH[chain], LATENCY[chain], INVERTS[chain], filling[chain], checked[chain],
                     errors[chain], unknowns[chain], verdict);
        end
        $display("STAGES checked %0d errors %0d", stages_checked, stage_errors);
        if (failed_chains == 0 && stage_errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
            $error("scan shift failed on %0d chains and %0d stages", failed_chains, stage_errors);
        end
        $finish;
    end

endmodule

// ============================================================================
// femc_register_pkg.sv : register map of the AHB-Lite block
// ============================================================================

package femc_register_pkg;

    // word addresses, haddr[11:2]
    localparam logic [9:0]  WORD_ID          = 10'h000;
    localparam logic [9:0]  WORD_CTRL        = 10'h001;
    localparam logic [9:0]  WORD_ERR_STATUS  = 10'h002;
    localparam logic [9:0]  WORD_ERR_ADDR_LO = 10'h003;
    localparam logic [9:0]  WORD_ERR_ADDR_HI = 10'h004;

    // counters: word [9:6] page, [5:4] bank, [3:0] counter
    localparam logic [3:0]  COUNTER_PAGE     = 4'h1;
    localparam int          COUNTERS         = 11;

    localparam logic [31:0] ID_VALUE         = 32'h4645_4D43;
    localparam logic [31:0] CTRL_RESET       = 32'h0000_0001;

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic is_counter(input logic [9:0] word);
        return word[9:6] == COUNTER_PAGE && word[3:0] < 4'(COUNTERS);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // registers whose reads cross to the core clock
    function automatic logic is_core_read(input logic [9:0] word);
        return word == WORD_ERR_STATUS || word == WORD_ERR_ADDR_LO || word == WORD_ERR_ADDR_HI
            || is_counter(word);
    endfunction

endpackage

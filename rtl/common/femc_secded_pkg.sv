// ============================================================================
// femc_secded_pkg.sv : Hsiao (72,64) code columns and row masks
// ============================================================================

package femc_secded_pkg;

    // Column of data bit i: the i-th byte of weight 3 in increasing order for
    // bits 0 to 55, then the first eight bytes of weight 5 for bits 56 to 63.
    function automatic logic [7:0] column(input int data_bit);
        int seen3;
        int seen5;
        logic [7:0] result;
        seen3  = 0;
        seen5  = 0;
        result = '0;
        for (int value = 0; value < 256; value++) begin
            if ($countones(value[7:0]) == 3) begin
                if (seen3 == data_bit) begin
                    result = value[7:0];
                end
                seen3++;
            end else if ($countones(value[7:0]) == 5) begin
                if (seen5 + 56 == data_bit) begin
                    result = value[7:0];
                end
                seen5++;
            end
        end
        return result;
    endfunction

    function automatic logic [63:0] row_mask(input logic [2:0] check_bit);
        logic [63:0] result;
        for (int data_bit = 0; data_bit < 64; data_bit++) begin
            logic [7:0] col;
            col = column(data_bit);
            result[data_bit] = col[check_bit];
        end
        return result;
    endfunction

    localparam logic [7:0] COLUMN [64] = '{
        column(0),  column(1),  column(2),  column(3),  column(4),  column(5),  column(6),  column(7),
        column(8),  column(9),  column(10), column(11), column(12), column(13), column(14), column(15),
        column(16), column(17), column(18), column(19), column(20), column(21), column(22), column(23),
        column(24), column(25), column(26), column(27), column(28), column(29), column(30), column(31),
        column(32), column(33), column(34), column(35), column(36), column(37), column(38), column(39),
        column(40), column(41), column(42), column(43), column(44), column(45), column(46), column(47),
        column(48), column(49), column(50), column(51), column(52), column(53), column(54), column(55),
        column(56), column(57), column(58), column(59), column(60), column(61), column(62), column(63)
    };

    localparam logic [63:0] ROW_MASK [8] = '{
        row_mask(3'd0), row_mask(3'd1), row_mask(3'd2), row_mask(3'd3),
        row_mask(3'd4), row_mask(3'd5), row_mask(3'd6), row_mask(3'd7)
    };

endpackage

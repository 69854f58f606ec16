// ============================================================================
// femc_port_credit_counter.sv : sender credit count for one link
// ============================================================================

module femc_port_credit_counter #(
    parameter int CREDITS = 8
) (
    input  logic clk,
    input  logic rst_n,
    input  logic credit_return,
    input  logic credit_take,
    output logic available
);

    localparam int COUNT_BITS = $clog2(CREDITS + 1);

    logic                  return_q;
    logic [COUNT_BITS-1:0] count;
    logic                  count_nonzero;
    logic                  count_one;

    // return pulse registered at the pin
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            return_q <= 1'b0;
        end else begin
            return_q <= credit_return;
        end
    end

    // A credit that arrived in the last cycle can be spent at once, which
    // takes one cycle off the loop.
    assign available = count_nonzero | return_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count         <= COUNT_BITS'(CREDITS);
            count_nonzero <= 1'b1;
            count_one     <= (CREDITS == 1);
        end else begin
            case ({return_q, credit_take})
                2'b10: begin
                    count         <= count + 1'b1;
                    count_nonzero <= 1'b1;
                    count_one     <= !count_nonzero;
                end
                2'b01: begin
                    count         <= count - 1'b1;
                    count_nonzero <= !count_one;
                    count_one     <= (count == COUNT_BITS'(2));
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!credit_take || available);
            assert (!(return_q && !credit_take && count == COUNT_BITS'(CREDITS)));
            assert (count_nonzero == (count != '0));
            assert (count_one == (count == COUNT_BITS'(1)));
        end
    end

endmodule

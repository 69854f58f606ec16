// ============================================================================
// femc_bank_fifo.sv : flop queue with a gated payload array
// ============================================================================

module femc_bank_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   push,
    input  logic                   store,
    input  logic [WIDTH-1:0]       push_data,
    input  logic                   pop,
    output logic                   head_valid,
    output logic [WIDTH-1:0]       head_data,
    output logic [$clog2(DEPTH):0] count
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0]        storage [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic                    storage_clk;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            count <= count + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(pop);
        end
    end

    // ------------------------------------------------------------------------
    // Payload
    // ------------------------------------------------------------------------

    // The payload clock opens on store, which push implies. A store without
    // a push writes the free entry at the write pointer, which no reader
    // sees, so a queue can open it from an early signal.
    femc_clock_gate u_storage_gate (
        .clk         (clk),
        .enable      (store),
        .test_enable (scan_en),
        .gated_clk   (storage_clk)
    );

    always_ff @(posedge storage_clk) begin
        storage[write_pointer] <= push_data;
    end

    assign head_valid = (count != '0);
    assign head_data  = storage[read_pointer];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        push |-> (count < ($clog2(DEPTH) + 1)'(DEPTH)) || pop);

    no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        pop |-> head_valid);

    store_covers_push: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        push |-> store);

    store_finds_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        store |-> (count < ($clog2(DEPTH) + 1)'(DEPTH)) || pop);

endmodule

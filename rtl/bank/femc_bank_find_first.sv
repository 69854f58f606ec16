// ============================================================================
// femc_bank_find_first.sv : index of the lowest set bit
// ============================================================================

module femc_bank_find_first #(
    parameter int WIDTH = 128,
    parameter int INDEX_BITS = 8
) (
    input  logic [WIDTH-1:0]      vector,
    output logic [INDEX_BITS-1:0] index,
    output logic                  found
);

    localparam int LEVELS = $clog2(WIDTH);
    localparam int SIZE   = 1 << LEVELS;

    // Priority tree: each node takes its lower half when that half has a bit.
    logic [SIZE-1:0]   node_found [LEVELS+1];
    logic [LEVELS-1:0] node_index [LEVELS+1][SIZE];

    always_comb begin
        node_found[0] = SIZE'(vector);
        for (int node = 0; node < SIZE; node++) begin
            node_index[0][node] = '0;
        end
        for (int level = 0; level < LEVELS; level++) begin
            node_found[level + 1] = '0;
            for (int node = 0; node < (SIZE >> (level + 1)); node++) begin
                node_found[level + 1][node] = node_found[level][2 * node] || node_found[level][2 * node + 1];
                node_index[level + 1][node] = node_found[level][2 * node] ? node_index[level][2 * node] :
                                              (node_index[level][2 * node + 1] | LEVELS'(1 << level));
            end
            for (int node = (SIZE >> (level + 1)); node < SIZE; node++) begin
                node_index[level + 1][node] = '0;
            end
        end
    end

    assign index = INDEX_BITS'(node_index[LEVELS][0]);
    assign found = node_found[LEVELS][0];

endmodule

// ============================================================================
// femc_port_allocator.sv : separable 4x4 allocator, one iteration
// ============================================================================

module femc_port_allocator (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0][3:0] request,
    input  logic [3:0]      output_ready,
    output logic [3:0][3:0] grant
);

    logic [1:0]      phase;
    logic [3:0][3:0] input_pick;
    logic [3:0][3:0] output_request;
    logic [3:0][3:0] output_pick;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // All pointers turn by one every cycle. Input i starts its search at
    // output i + phase and output j at input j - phase, so the first choices
    // of the inputs form a permutation and a full request matrix is matched
    // completely. Pointers that move only on a match can lock into a cycle
    // in which two inputs always want the same output.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= phase + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    for (genvar source = 0; source < 4; source++) begin : g_input
        femc_port_round_robin u_arbiter (
            .request (request[source] & output_ready),
            .first   (2'(source) + phase),
            .grant   (input_pick[source])
        );
    end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    always_comb begin
        for (int target = 0; target < 4; target++) begin
            for (int source = 0; source < 4; source++) begin
                output_request[target][source] = input_pick[source][target];
            end
        end
    end

    for (genvar target = 0; target < 4; target++) begin : g_output
        femc_port_round_robin u_arbiter (
            .request (output_request[target]),
            .first   (2'(target) - phase),
            .grant   (output_pick[target])
        );
    end

    always_comb begin
        for (int source = 0; source < 4; source++) begin
            for (int target = 0; target < 4; target++) begin
                grant[source][target] = output_pick[target][source];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int source = 0; source < 4; source++) begin
                assert ($onehot0(grant[source]));
                assert ((grant[source] & ~(request[source] & output_ready)) == 4'b0);
            end
            for (int target = 0; target < 4; target++) begin
                assert ($onehot0(output_pick[target]));
            end
        end
    end

endmodule

// ============================================================================
// femc_port_round_robin.sv : four-way round-robin arbiter
// ============================================================================

module femc_port_round_robin (
    input  logic [3:0] request,
    input  logic [1:0] first,
    output logic [3:0] grant
);

    // A request wins when no request lies between the pointer and itself.
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            logic [1:0] distance;
            logic [1:0] position;
            logic       blocked;
            distance = index[1:0] - first;
            blocked  = 1'b0;
            for (int ahead = 0; ahead < 3; ahead++) begin
                position = first + ahead[1:0];
                if (ahead[1:0] < distance) begin
                    blocked = blocked | request[position];
                end
            end
            grant[index] = request[index] & !blocked;
        end
    end

endmodule

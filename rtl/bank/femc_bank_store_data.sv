// ============================================================================
// femc_bank_store_data.sv : FETCH_ADD operand and sum buffer
// ============================================================================

module femc_bank_store_data
    import femc_bank_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  request_t    s2_request,
    input  logic [5:0]  lock_id_s2,
    input  effect_t     s4_effect,
    output logic [63:0] read_data
);

    // Rows are indexed by read-tracker entry. A row holds the operand of a
    // FETCH_ADD in flight, then the running sum while its lock list drains.
    logic        read_enable;
    logic [5:0]  read_address;
    logic        write_enable;
    logic [63:0] ram_data;

    assign read_enable  = s2_request.valid &&
                          ((s2_request.source == SOURCE_RETURN) ||
                           ((s2_request.source == SOURCE_REPLAY) && (s2_request.entry_kind == KIND_LOCK)));
    assign read_address = (s2_request.source == SOURCE_RETURN) ? s2_request.tracker : lock_id_s2;
    assign write_enable = s4_effect.valid && s4_effect.store_write;

    femc_ram_64x64 u_ram (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (s4_effect.store_id),
        .write_data    (s4_effect.store_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (ram_data)
    );

    // ------------------------------------------------------------------------
    // Forwarding to S3
    // ------------------------------------------------------------------------

    // The row read at the end of S2 misses a write at that edge (by the
    // request then in S4) and one at the next edge (by the request one ahead,
    // now in S4). A lock list can replay its next FETCH_ADD right behind the
    // return that stores the sum, so both writes are forwarded.
    logic        edge_write;
    logic [5:0]  edge_address;
    logic [63:0] edge_data;
    logic [5:0]  last_address;
    logic        collided;
    logic        late_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_write <= 1'b0;
        end else begin
            edge_write <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        edge_address <= s4_effect.store_id;
        edge_data    <= s4_effect.store_data;
        if (read_enable) begin
            last_address <= read_address;
        end
    end

    assign collided   = edge_write && (edge_address == last_address);
    assign late_write = write_enable && (s4_effect.store_id == last_address);
    assign read_data  = late_write ? s4_effect.store_data : (collided ? edge_data : ram_data);

endmodule

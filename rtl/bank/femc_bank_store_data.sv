// ============================================================================
// femc_bank_store_data.sv : FETCH_ADD operand buffer
// ============================================================================

module femc_bank_store_data
    import femc_bank_pkg::*;
(
    input  logic        clk,

    input  logic        read_enable,
    input  logic [5:0]  read_address,
    input  effect_t     s4_effect,
    output logic [63:0] read_data
);

    // Rows are indexed by read-tracker entry. The operand is written in the
    // S4 that issues the read and is read when the return leaves the
    // FETCH_ADD queue, several cycles after the write, so no forwarding is
    // needed.
    logic write_enable;

    assign write_enable = s4_effect.valid && s4_effect.store_write;

    femc_ram_64x64 u_ram (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (s4_effect.store_id),
        .write_data    (s4_effect.store_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

endmodule

// ============================================================================
// femc_bank_tag.sv : four-way tag cache with write-back forwarding
// ============================================================================

module femc_bank_tag
    import femc_bank_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,

    input  logic       s1_valid,
    input  logic [6:0] s1_set,
    input  request_t   s2_request,
    input  request_t   s3_request,
    input  request_t   s4_request,
    input  effect_t    s4_effect,
    input  match_t     match_s3,

    output logic       present,
    output logic [1:0] hit_way,
    output tag_entry_t hit_entry,
    output logic [1:0] victim_way,
    output tag_entry_t victim_entry
);

    // ------------------------------------------------------------------------
    // Tag files and state flops
    // ------------------------------------------------------------------------

    logic [63:0] read_data [4];
    logic [3:0]  valid_bits [128];
    logic [3:0]  dirty_bits [128];
    logic [6:0]  write_set;
    logic        write_any;

    assign write_set = s4_request.key[9:3];
    assign write_any = s4_effect.valid && s4_effect.tag_write;

    for (genvar way = 0; way < 4; way++) begin : g_way
        logic [63:0] write_data;

        assign write_data = {31'd0, s4_effect.tag_entry.bits, s4_effect.tag_entry.tag};

        femc_ram_128x64 u_ram (
            .clk           (clk),
            .write_enable  (write_any && (s4_effect.tag_way == 2'(way))),
            .write_address (write_set),
            .write_data    (write_data),
            .write_mask    ({64{1'b1}}),
            .read_enable   (s1_valid),
            .read_address  (s1_set),
            .read_data     (read_data[way])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int set = 0; set < 128; set++) begin
                valid_bits[set] <= '0;
                dirty_bits[set] <= '0;
            end
        end else if (write_any) begin
            valid_bits[write_set][s4_effect.tag_way] <= s4_effect.tag_entry.valid;
            dirty_bits[write_set][s4_effect.tag_way] <= s4_effect.tag_entry.dirty;
        end
    end

    // ------------------------------------------------------------------------
    // Write-back register (S5)
    // ------------------------------------------------------------------------

    logic       s5_write;
    logic [6:0] s5_set;
    logic [1:0] s5_way;
    tag_entry_t s5_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s5_write <= 1'b0;
        end else begin
            s5_write <= write_any;
        end
    end

    always_ff @(posedge clk) begin
        if (write_any) begin
            s5_set   <= write_set;
            s5_way   <= s4_effect.tag_way;
            s5_entry <= s4_effect.tag_entry;
        end
    end

    // ------------------------------------------------------------------------
    // S2: forward S5 and S4, way compare
    // ------------------------------------------------------------------------

    // The read address was taken at the end of S1, so the row misses the
    // writes of the requests now in S5 and S4. The request in S3 is
    // corrected one cycle later, from the record of the request ahead.
    logic [6:0]  s2_set;
    logic [24:0] s2_tag;
    tag_entry_t  s2_entry [4];
    logic [3:0]  s2_hit;

    assign s2_set = s2_request.key[9:3];
    assign s2_tag = s2_request.key[34:10];

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            if (write_any && (write_set == s2_set) && (s4_effect.tag_way == 2'(way))) begin
                s2_entry[way] = s4_effect.tag_entry;
            end else if (s5_write && (s5_set == s2_set) && (s5_way == 2'(way))) begin
                s2_entry[way] = s5_entry;
            end else begin
                s2_entry[way].valid = valid_bits[s2_set][way];
                s2_entry[way].dirty = dirty_bits[s2_set][way];
                s2_entry[way].tag   = read_data[way][24:0];
                s2_entry[way].bits  = read_data[way][32:25];
            end
            s2_hit[way] = s2_entry[way].valid && (s2_entry[way].tag == s2_tag);
        end
    end

    tag_entry_t s3_entry [4];
    logic [3:0] s3_hit;

    always_ff @(posedge clk) begin
        for (int way = 0; way < 4; way++) begin
            s3_entry[way] <= s2_entry[way];
        end
        s3_hit <= s2_hit;
    end

    // ------------------------------------------------------------------------
    // S3: correction by the request one ahead
    // ------------------------------------------------------------------------

    tag_entry_t now_entry [4];
    logic [3:0] now_hit;
    logic       same_set;
    logic [1:0] replace_way;

    assign same_set = (s3_request.key[9:3] == write_set);

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            if (write_any && same_set && (s4_effect.tag_way == 2'(way))) begin
                now_entry[way] = s4_effect.tag_entry;
                now_hit[way]   = s4_effect.tag_entry.valid && match_s3.line;
            end else begin
                now_entry[way] = s3_entry[way];
                now_hit[way]   = s3_hit[way];
            end
        end
    end

    always_comb begin
        hit_way = 2'd0;
        for (int way = 0; way < 4; way++) begin
            if (now_hit[way]) begin
                hit_way = 2'(way);
            end
        end
    end

    assign present   = |now_hit;
    assign hit_entry = now_entry[hit_way];

    // Victim: the lowest invalid way, else the rotating way
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replace_way <= '0;
        end else if (s4_effect.valid && s4_effect.fill_install) begin
            replace_way <= replace_way + 1'b1;
        end
    end

    always_comb begin
        victim_way = replace_way;
        for (int way = 3; way >= 0; way--) begin
            if (!now_entry[way].valid) begin
                victim_way = 2'(way);
            end
        end
    end

    assign victim_entry = now_entry[victim_way];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    one_way: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        s3_request.valid |-> $onehot0(now_hit));

endmodule

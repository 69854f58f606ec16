// ============================================================================
// femc_port_response_buffer.sv : response buffer with two read ports
// ============================================================================

module femc_port_response_buffer #(
    parameter int WIDTH   = 87,
    parameter int ENTRIES = 24
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             write_valid,
    input  logic [1:0]       write_queue,
    input  logic [WIDTH-1:0] write_data,

    output logic [3:0]       queue_ready,
    input  logic [3:0]       grant,

    output logic [4:0]            used,
    output logic                  crowded,
    output logic [1:0]            read_valid,
    output logic [1:0]            read_upper,
    output logic [1:0][WIDTH-1:0] read_data
);

    logic [ENTRIES-1:0] free_entries;
    logic [ENTRIES-1:0] write_select;
    logic [4:0]         write_index;

    logic               link_valid;
    logic [1:0]         link_queue;
    logic [4:0]         link_index;
    logic [3:0]         enqueue;

    logic [3:0][4:0]    queue_count;
    logic [3:0][4:0]    count_up;
    logic [3:0][4:0]    count_down;
    logic [3:0]         queue_several;
    logic [3:0]         queue_many;
    logic [3:0][4:0]    queue_head;
    logic [3:0][4:0]    queue_tail;
    logic [4:0]         next_link [ENTRIES];

    logic [WIDTH-1:0]   entry_data [ENTRIES];

    logic [1:0]         read_pending;
    logic [1:0][4:0]    read_index;
    logic [1:0]         read_pending_upper;
    logic [ENTRIES-1:0] read_release;
    logic [1:0]         release_count;
    logic [4:0]         used_next;

    // ------------------------------------------------------------------------
    // Free list
    // ------------------------------------------------------------------------

    always_comb begin
        write_index = 5'd0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (free_entries[entry]) begin
                write_index = 5'(entry);
            end
        end
    end

    assign write_select = write_valid ? (ENTRIES'(1) << write_index) : '0;
    always_comb begin
        read_release = '0;
        for (int pair = 0; pair < 2; pair++) begin
            if (read_pending[pair]) begin
                read_release[read_index[pair]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_entries <= '1;
        end else begin
            free_entries <= (free_entries & ~write_select) | read_release;
        end
    end

    // Occupancy
    // With more than 16 entries in use the buffer holds back its bank's
    // credits, so the ports serve it first.
    assign release_count = 2'(read_pending[0]) + 2'(read_pending[1]);
    assign used_next     = used + 5'(write_valid) - 5'(release_count);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used    <= '0;
            crowded <= 1'b0;
        end else begin
            used    <= used_next;
            crowded <= used_next > 5'(ENTRIES - 8);
        end
    end

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] stored;

        femc_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_select[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= write_data;
        end

        assign entry_data[entry] = stored;
    end

    // ------------------------------------------------------------------------
    // Queue lists
    // ------------------------------------------------------------------------

    // An entry joins its queue one cycle after it is written, so the queue
    // logic starts from flops and not from the decode in front of the buffer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
            link_queue <= '0;
            link_index <= '0;
        end else begin
            link_valid <= write_valid;
            link_queue <= write_queue;
            link_index <= write_index;
        end
    end

    assign enqueue = link_valid ? (4'b1 << link_queue) : 4'b0;

    always_comb begin
        for (int queue = 0; queue < 4; queue++) begin
            count_up[queue]   = queue_count[queue] + 1'b1;
            count_down[queue] = queue_count[queue] - 1'b1;
        end
    end

    // Flags for two and three entries let the grant select the next state
    // without arithmetic behind it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count   <= '0;
            queue_ready   <= '0;
            queue_several <= '0;
            queue_many    <= '0;
            queue_head    <= '0;
            queue_tail    <= '0;
        end else begin
            for (int queue = 0; queue < 4; queue++) begin
                case ({enqueue[queue], grant[queue]})
                    2'b10: begin
                        queue_count[queue]   <= count_up[queue];
                        queue_ready[queue]   <= 1'b1;
                        queue_several[queue] <= queue_ready[queue];
                        queue_many[queue]    <= queue_several[queue];
                    end
                    2'b01: begin
                        queue_count[queue]   <= count_down[queue];
                        queue_ready[queue]   <= queue_several[queue];
                        queue_several[queue] <= queue_many[queue];
                        queue_many[queue]    <= queue_count[queue][4:2] != 3'd0;
                    end
                    default: begin
                    end
                endcase

                if (enqueue[queue]) begin
                    queue_tail[queue] <= link_index;
                end

                if (grant[queue] && queue_several[queue]) begin
                    queue_head[queue] <= next_link[queue_head[queue]];
                end else if (enqueue[queue] && (grant[queue] || !queue_ready[queue])) begin
                    queue_head[queue] <= link_index;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (link_valid && queue_ready[link_queue]) begin
            next_link[queue_tail[link_queue]] <= link_index;
        end
    end

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    // Read port 0 serves queues 0 and 1, read port 1 queues 2 and 3, so two
    // network ports can take an entry from this buffer in the same cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending       <= '0;
            read_index         <= '0;
            read_pending_upper <= '0;
        end else begin
            for (int pair = 0; pair < 2; pair++) begin
                read_pending[pair]       <= grant[2 * pair] | grant[2 * pair + 1];
                read_pending_upper[pair] <= grant[2 * pair + 1];
                read_index[pair]         <= grant[2 * pair + 1] ? queue_head[2 * pair + 1] : queue_head[2 * pair];
            end
        end
    end

    // read data goes straight into the crossbar's output register
    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            read_valid[pair] = read_pending[pair];
            read_upper[pair] = read_pending_upper[pair];
            read_data[pair]  = entry_data[read_index[pair]];
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!write_valid || free_entries != '0);
            assert ($onehot0(grant[1:0]));
            assert ($onehot0(grant[3:2]));
            assert ((grant & ~queue_ready) == 4'b0);
            assert (used == 5'(ENTRIES - $countones(free_entries)));
            for (int pair = 0; pair < 2; pair++) begin
                assert (!(read_pending[pair] && free_entries[read_index[pair]]));
            end
            for (int queue = 0; queue < 4; queue++) begin
                assert (queue_ready[queue] == (queue_count[queue] != 5'd0));
                assert (queue_several[queue] == (queue_count[queue] > 5'd1));
                assert (queue_many[queue] == (queue_count[queue] > 5'd2));
                assert (queue_count[queue] <= 5'(ENTRIES));
            end
        end
    end

endmodule

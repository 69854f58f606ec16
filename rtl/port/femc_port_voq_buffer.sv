// ============================================================================
// femc_port_voq_buffer.sv : 16-entry flop buffer with four queues
// ============================================================================

module femc_port_voq_buffer #(
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             write_valid,
    input  logic [1:0]       write_queue,
    input  logic [WIDTH-1:0] write_data,

    output logic [3:0]       queue_ready,
    input  logic [3:0]       grant,

    output logic             entry_taken,
    output logic             read_valid,
    output logic [1:0]       read_queue,
    output logic [WIDTH-1:0] read_data
);

    localparam int ENTRIES = 16;

    logic [ENTRIES-1:0] free_entries;
    logic [ENTRIES-1:0] write_select;
    logic [3:0]         write_index;

    logic               link_valid;
    logic [1:0]         link_queue;
    logic [3:0]         link_index;
    logic [3:0]         enqueue;

    logic [3:0][4:0]    queue_count;
    logic [3:0][4:0]    count_up;
    logic [3:0][4:0]    count_down;
    logic [3:0]         queue_several;
    logic [3:0]         queue_many;
    logic [3:0][3:0]    queue_head;
    logic [3:0][3:0]    queue_tail;
    logic [3:0]         next_link [ENTRIES];

    logic [WIDTH-1:0]   entry_data [ENTRIES];

    logic               read_pending;
    logic [3:0]         read_index;
    logic [1:0]         read_pending_queue;
    logic [ENTRIES-1:0] read_release;

    // ------------------------------------------------------------------------
    // Free list
    // ------------------------------------------------------------------------

    always_comb begin
        write_index = 4'd0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (free_entries[entry]) begin
                write_index = 4'(entry);
            end
        end
    end

    assign write_select = write_valid ? (ENTRIES'(1) << write_index) : '0;
    assign read_release = read_pending ? (ENTRIES'(1) << read_index) : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_entries <= '1;
        end else begin
            free_entries <= (free_entries & ~write_select) | read_release;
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

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending       <= 1'b0;
            read_index         <= '0;
            read_pending_queue <= '0;
        end else begin
            read_pending       <= |grant;
            read_index         <= '0;
            read_pending_queue <= '0;
            for (int queue = 0; queue < 4; queue++) begin
                if (grant[queue]) begin
                    read_index         <= queue_head[queue];
                    read_pending_queue <= 2'(queue);
                end
            end
        end
    end

    // The entry is freed at the end of the read stage, one cycle before any
    // flit sent against this credit can reach the buffer.
    assign entry_taken = |grant;

    // read data goes straight into the crossbar's output register
    assign read_valid = read_pending;
    assign read_queue = read_pending_queue;
    assign read_data  = entry_data[read_index];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!write_valid || free_entries != '0);
            assert ($onehot0(grant));
            assert ((grant & ~queue_ready) == 4'b0);
            assert (!(read_pending && free_entries[read_index]));
            for (int queue = 0; queue < 4; queue++) begin
                assert (queue_ready[queue] == (queue_count[queue] != 5'd0));
                assert (queue_several[queue] == (queue_count[queue] > 5'd1));
                assert (queue_many[queue] == (queue_count[queue] > 5'd2));
                assert (queue_count[queue] <= 5'(ENTRIES));
            end
        end
    end

endmodule

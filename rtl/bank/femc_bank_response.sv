// ============================================================================
// femc_bank_response.sv : response queue toward the port unit
// ============================================================================

module femc_bank_response
    import femc_bank_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       response_credit,
    output logic       response_available,
    input  logic       reserve_response,

    input  request_t   s4_request,
    input  effect_t    s4_effect,
    input  logic [7:0] response_check,

    input  logic       return_arrived,
    input  logic       data_return_valid,
    input  response_t  data_return,
    output logic [4:0] data_return_count,

    input  logic       sum_push,
    input  response_t  sum_response,
    output logic [2:0] sum_count,

    output logic       send_valid,
    output response_t  send
);

    localparam int WIDTH = $bits(response_t);

    // ------------------------------------------------------------------------
    // Pipeline half, slots reserved at the entry mux
    // ------------------------------------------------------------------------

    response_t   pipe_push_data;
    logic        pipe_push;
    logic        pipe_pop;
    logic        pipe_valid;
    logic [WIDTH-1:0] pipe_head;
    logic [4:0]  pipe_count;
    logic [4:0]  pipe_free;
    logic        pipe_returned;

    assign pipe_push     = s4_effect.valid && s4_effect.response_enable;
    assign pipe_returned = s4_effect.valid && s4_effect.free_response;

    always_comb begin
        pipe_push_data.data   = s4_effect.response_encode ? {response_check, s4_effect.response_data[63:0]} :
                                                            s4_effect.response_data;
        pipe_push_data.tag    = s4_request.tag;
        pipe_push_data.port   = s4_request.port;
        pipe_push_data.opcode = s4_request.opcode;
        pipe_push_data.status = s4_effect.response_status;
        pipe_push_data.key    = s4_request.key;
        pipe_push_data.check  = s4_effect.response_check;
    end

    femc_bank_fifo #(
        .WIDTH (WIDTH),
        .DEPTH (RESPONSE_DEPTH)
    ) u_pipe_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (pipe_push),
        .store      (pipe_push),
        .push_data  (pipe_push_data),
        .pop        (pipe_pop),
        .head_valid (pipe_valid),
        .head_data  (pipe_head),
        .count      (pipe_count)
    );

    // The grant reads whether the part has room beyond its urgent slots
    // from a register.
    logic [4:0] pipe_free_next;
    logic       pipe_room;

    assign pipe_free_next = pipe_free + (pipe_pop ? 5'd1 : 5'd0) + (pipe_returned ? 5'd1 : 5'd0) -
                            (reserve_response ? 5'd1 : 5'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pipe_free <= 5'(RESPONSE_DEPTH);
            pipe_room <= 1'b1;
        end else begin
            pipe_free <= pipe_free_next;
            pipe_room <= pipe_free_next > 5'(RESPONSE_URGENT);
        end
    end

    assign response_available = (pipe_free != '0);

    // ------------------------------------------------------------------------
    // Return half, slots backed by the DRAM return credits
    // ------------------------------------------------------------------------

    logic             return_pop;
    logic             return_valid;
    logic [WIDTH-1:0] return_head;

    femc_bank_fifo #(
        .WIDTH (WIDTH),
        .DEPTH (RETURN_DEPTH)
    ) u_return_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (data_return_valid),
        .store      (return_arrived),
        .push_data  (data_return),
        .pop        (return_pop),
        .head_valid (return_valid),
        .head_data  (return_head),
        .count      (data_return_count)
    );

    // ------------------------------------------------------------------------
    // Fetch-and-add half, slots counted by the fetch-and-add unit
    // ------------------------------------------------------------------------

    logic             sum_pop;
    logic             sum_valid;
    logic [WIDTH-1:0] sum_head;
    logic [2:0]       sum_count_raw;

    femc_bank_fifo #(
        .WIDTH (WIDTH),
        .DEPTH (WALK_DEPTH)
    ) u_sum_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (sum_push),
        .store      (sum_push),
        .push_data  (sum_response),
        .pop        (sum_pop),
        .head_valid (sum_valid),
        .head_data  (sum_head),
        .count      (sum_count_raw)
    );

    assign sum_count = sum_count_raw;

    // ------------------------------------------------------------------------
    // Output under the port unit's credits
    // ------------------------------------------------------------------------

    logic [4:0] credits;
    logic       sum_last;
    logic [2:0] ready;
    logic [2:0] grant;
    logic       other_valid;

    assign ready       = {sum_valid, return_valid, pipe_valid};
    assign send_valid  = (credits != '0) && (ready != '0);
    assign other_valid = return_valid || sum_valid;

    // The return and fetch-and-add parts alternate, and the pipeline part
    // goes ahead of them only when its free slots run low. A pipeline answer
    // waits in a slot reserved at the entry mux, so those slots are the
    // buffer that the other parts draw on, and the entry mux waits only when
    // they are spent.
    always_comb begin
        grant = '0;
        if (!send_valid) begin
            grant = '0;
        end else if (pipe_valid && (!pipe_room || !other_valid)) begin
            grant = 3'b001;
        end else if (sum_valid && (!return_valid || !sum_last)) begin
            grant = 3'b100;
        end else begin
            grant = 3'b010;
        end
    end

    assign pipe_pop   = grant[0];
    assign return_pop = grant[1];
    assign sum_pop    = grant[2];
    assign send       = grant[1] ? response_t'(return_head) :
                        (grant[2] ? response_t'(sum_head) : response_t'(pipe_head));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits  <= 5'(LINK_CREDITS);
            sum_last <= 1'b1;
        end else begin
            credits <= credits + (response_credit ? 5'd1 : 5'd0) - (send_valid ? 5'd1 : 5'd0);
            if (send_valid && !grant[0]) begin
                sum_last <= grant[2];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    response_slot_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        pipe_push |-> s4_request.hold_response);

    response_slot_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (pipe_free <= 5'(RESPONSE_DEPTH)) && !(reserve_response && !response_available) &&
        (6'(pipe_free) + 6'(pipe_count) <= 6'(RESPONSE_DEPTH)) &&
        (pipe_room == (pipe_free > 5'(RESPONSE_URGENT))));

    sum_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        sum_push |-> (sum_count_raw < 3'(WALK_DEPTH)) || sum_pop);

    response_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        credits <= 5'(LINK_CREDITS));

endmodule

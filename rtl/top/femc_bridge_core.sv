// ============================================================================
// femc_bridge_core.sv : core side of the register bridge
// ============================================================================

module femc_bridge_core (
    input  logic                   clk,
    input  logic                   rst_n,

    // from the fabric clock
    input  logic                   bridge_request,
    input  logic [9:0]             bridge_word,
    input  logic                   bridge_write,
    input  logic [2:0]             bridge_write_data,
    output logic                   bridge_acknowledge,
    output logic [31:0]            bridge_read_data,
    output logic                   core_ready,

    // control
    output logic                   count_enable,
    output logic                   count_clear,
    output logic                   capture_release,

    // read sources
    input  logic [3:0][10:0][31:0] counter_value,
    input  logic                   error_valid,
    input  logic                   error_uncorrectable,
    input  logic [1:0]             error_bank,
    input  logic [39:0]            error_address
);

    import femc_register_pkg::*;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_EXECUTE,
        CORE_ACKNOWLEDGE
    } core_state_t;

    core_state_t state;
    logic        request_seen;
    logic [9:0]  word;
    logic        write;
    logic [2:0]  write_data;
    logic [31:0] read_value;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------

    femc_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bridge_request),
        .q     (request_seen)
    );

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always_comb begin
        read_value = 32'h0000_0000;
        case (word)
            WORD_ERR_STATUS:  read_value = {26'h000_0000, error_bank, 2'b00, error_uncorrectable, error_valid};
            WORD_ERR_ADDR_LO: read_value = error_address[31:0];
            WORD_ERR_ADDR_HI: read_value = {24'h00_0000, error_address[39:32]};
            default: begin
                for (int counter = 0; counter < COUNTERS; counter++) begin
                    if (word[9:6] == COUNTER_PAGE && word[3:0] == 4'(counter)) begin
                        read_value = counter_value[word[5:4]][counter];
                    end
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // The read data has no reset and changes only with the acknowledge's
    // rise. A core reset can clear the acknowledge after the fabric side's
    // first flop took it, and the fabric side then still takes this data.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state              <= CORE_IDLE;
            word               <= '0;
            write              <= 1'b0;
            write_data         <= '0;
            bridge_acknowledge <= 1'b0;
            core_ready         <= 1'b0;
            count_enable       <= CTRL_RESET[0];
            count_clear        <= 1'b0;
            capture_release    <= 1'b0;
        end else begin
            core_ready      <= 1'b1;
            count_clear     <= 1'b0;
            capture_release <= 1'b0;

            case (state)
                CORE_IDLE: begin
                    if (request_seen) begin
                        word       <= bridge_word;
                        write      <= bridge_write;
                        write_data <= bridge_write_data;
                        state      <= CORE_EXECUTE;
                    end
                end

                CORE_EXECUTE: begin
                    if (write) begin
                        if (word == WORD_CTRL) begin
                            count_enable    <= write_data[0];
                            count_clear     <= write_data[1];
                            capture_release <= write_data[2];
                        end
                        bridge_read_data <= '0;
                    end else begin
                        bridge_read_data <= read_value;
                    end
                    bridge_acknowledge <= 1'b1;
                    state              <= CORE_ACKNOWLEDGE;
                end

                default: begin
                    if (!request_seen) begin
                        bridge_acknowledge <= 1'b0;
                        state              <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    request_payload_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (u_request_sync.stage1 || request_seen) |-> $stable({bridge_word, bridge_write, bridge_write_data}));

endmodule

// Core side of the table interface. We take one APB command at a time over
// the request/acknowledge crossing and run it on the table store, or, for an
// expansion, close the lanes, check that nothing is in flight and let
// cost_expand rewrite the lane tables. The answer waits in registers until
// the APB side drops its request.

module table_ctrl (
    input  logic         clk,
    input  logic         rst_n,

    // From the APB side, held still while the request is high
    input  logic         request,
    input  logic [2:0]   request_opcode,
    input  logic [7:0]   request_address,
    input  logic         presetn_sync,
    input  logic         down_echo,

    // To the APB side
    output logic         acknowledge,
    output logic         busy,
    output logic         error,
    output logic [127:0] result,
    output logic         core_down,
    output logic         tables_valid,
    output logic         frame,

    // Table store
    output logic         command_prob,
    output logic         command_pareto,
    output logic         command_write,
    output logic [7:0]   command_address,
    input  logic [127:0] prob_data,
    input  logic [63:0]  pareto_data,

    // Expansion
    output logic         expand_clock,
    output logic         expand_start,
    input  logic         expand_done,

    // Lanes
    output logic         lane_hold,
    input  logic [3:0]   slice_idle,
    input  logic         ingress_empty,
    input  logic         sum_open,
    output logic         streams_open
);

    localparam logic [2:0] PROB_WRITE = 3'd1;
    localparam logic [2:0] PROB_READ = 3'd2;
    localparam logic [2:0] PARETO_WRITE = 3'd3;
    localparam logic [2:0] PARETO_READ = 3'd4;
    localparam logic [2:0] EXPAND = 3'd5;

    typedef enum logic [2:0] {
        IDLE,
        ACCESS,
        CAPTURE,
        HOLD,
        SETTLE,
        WRITE,
        DRAIN,
        RESPOND
    } state_t;

    // Crossing inputs
    logic request_seen;
    logic apb_up;
    logic echo_seen;

    sync_2ff u_request_sync (
        .clk(clk),
        .d  (request),
        .q  (request_seen)
    );

    sync_2ff u_apb_reset_sync (
        .clk(clk),
        .d  (presetn_sync),
        .q  (apb_up)
    );

    sync_2ff u_echo_sync (
        .clk(clk),
        .d  (down_echo),
        .q  (echo_seen)
    );

    // Reset report. We keep core_down high after a reset until the APB side
    // has echoed it and at least 32 cycles have passed, so that the APB side
    // fails any command that waited through a reset, however short, and a
    // second reset cannot be cleared by the echo of the first.
    logic [4:0] down_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_down <= 1'b1;
            down_count <= 5'd0;
        end else begin
            if (down_count != 5'd31) begin
                down_count <= down_count + 5'd1;
            end
            if (down_count == 5'd31 && echo_seen) begin
                core_down <= 1'b0;
            end
        end
    end

    // Command state
    state_t     state;
    logic       armed;
    logic       take;
    logic [2:0] opcode;
    logic [5:0] timer;
    logic       all_idle;
    logic       in_flight;
    logic       expand_ok;
    logic       expand_fail;
    logic       drained;

    // A request counts only after it has been seen low, so that a request
    // left high across a core reset is never taken as a new one.
    assign take = (state == IDLE) && request_seen && armed && apb_up && !core_down;
    assign all_idle = &slice_idle;
    assign in_flight = !ingress_empty || sum_open;

    // The top may add two register stages each way, so we look at idle only
    // from seven cycles after the hold rises, when it answers this hold, and
    // check ingress and rate_sum eight cycles after idle, once the last block
    // rate has reached rate_sum.
    assign expand_fail = ((state == HOLD) && !(timer >= 6'd7 && all_idle) && timer == 6'd63)
                       || ((state == SETTLE) && timer == 6'd7 && in_flight);
    assign expand_ok = (state == SETTLE) && timer == 6'd7 && !in_flight;
    assign drained = (state == DRAIN) && timer == 6'd7;

    // Command sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            armed <= 1'b0;
            busy <= 1'b0;
            acknowledge <= 1'b0;
            command_prob <= 1'b0;
            command_pareto <= 1'b0;
            command_write <= 1'b0;
            timer <= 6'd0;
            lane_hold <= 1'b0;
            streams_open <= 1'b0;
            expand_clock <= 1'b0;
            expand_start <= 1'b0;
        end else begin
            expand_start <= 1'b0;
            timer <= timer + 6'd1;

            if (!request_seen) begin
                armed <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (take) begin
                        armed <= 1'b0;
                        busy <= 1'b1;
                        timer <= 6'd0;
                        case (request_opcode)
                            PROB_WRITE, PROB_READ: begin
                                command_prob <= 1'b1;
                                command_write <= (request_opcode == PROB_WRITE);
                                state <= ACCESS;
                            end
                            PARETO_WRITE, PARETO_READ: begin
                                command_pareto <= 1'b1;
                                command_write <= (request_opcode == PARETO_WRITE);
                                state <= ACCESS;
                            end
                            EXPAND: begin
                                lane_hold <= 1'b1;
                                streams_open <= 1'b0;
                                state <= HOLD;
                            end
                            default: begin
                                acknowledge <= 1'b1;
                                state <= RESPOND;
                            end
                        endcase
                    end
                end

                ACCESS: begin
                    command_prob <= 1'b0;
                    command_pareto <= 1'b0;
                    command_write <= 1'b0;
                    state <= CAPTURE;
                end

                CAPTURE: begin
                    acknowledge <= 1'b1;
                    state <= RESPOND;
                end

                HOLD: begin
                    if (timer >= 6'd7 && all_idle) begin
                        timer <= 6'd0;
                        state <= SETTLE;
                    end
                end

                SETTLE: begin
                    if (expand_ok) begin
                        expand_clock <= 1'b1;
                        expand_start <= 1'b1;
                        state <= WRITE;
                    end
                end

                WRITE: begin
                    if (expand_done) begin
                        timer <= 6'd0;
                        state <= DRAIN;
                    end
                end

                // Keep the hold for eight cycles after the last table word,
                // so that it cannot reach a slice before that word does.
                DRAIN: begin
                    if (drained) begin
                        lane_hold <= 1'b0;
                        streams_open <= 1'b1;
                        expand_clock <= 1'b0;
                        acknowledge <= 1'b1;
                        state <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        busy <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (expand_fail) begin
                lane_hold <= 1'b0;
                streams_open <= tables_valid;
                acknowledge <= 1'b1;
                state <= RESPOND;
            end
        end
    end

    // STATUS bits. Each reaches pclk through a synchroniser flop of its own,
    // so an edge changes one of them at most, and pclk never reads a state
    // that the core did not have. After a reset core_down rises first, then
    // tables_valid and frame clear while core_down stays up. An expansion
    // lowers tables_valid as it starts, and once the tables are written sets
    // frame, then raises tables_valid on the next edge. cost_expand reads its
    // frame from the command itself.
    logic frame_written;

    always_ff @(posedge clk) begin
        if (core_down) begin
            tables_valid <= 1'b0;
            frame_written <= 1'b0;
            if (!tables_valid) begin
                frame <= 1'b0;
            end
        end else if (rst_n) begin
            frame_written <= drained;
            if (expand_ok) begin
                tables_valid <= 1'b0;
            end else if (drained) begin
                frame <= command_address[0];
            end else if (frame_written) begin
                tables_valid <= 1'b1;
            end
        end
    end

    // Command fields and answer, held without reset
    always_ff @(posedge clk) begin
        if (take) begin
            opcode <= request_opcode;
            command_address <= request_address;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            error <= !(request_opcode inside {PROB_WRITE, PROB_READ, PARETO_WRITE, PARETO_READ, EXPAND});
        end else if (expand_fail) begin
            error <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (state == CAPTURE && opcode == PROB_READ) begin
            result <= prob_data;
        end else if (state == CAPTURE && opcode == PARETO_READ) begin
            result <= {64'd0, pareto_data};
        end
    end

endmodule

// APB side of the table interface. Register accesses finish without wait
// states. A CMD write raises the request to the core and holds pready low
// until the acknowledge comes back, or until the core is seen in reset, and
// a read command then copies the core's answer into STAGE.

module apb_regs (
    input  logic         pclk,
    input  logic         presetn_sync,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // To the core, held still while the request is high
    output logic         request,
    output logic [2:0]   request_opcode,
    output logic [7:0]   request_address,
    output logic [127:0] stage,
    output logic         down_echo,

    // From the core
    input  logic         acknowledge,
    input  logic         busy,
    input  logic         error,
    input  logic [127:0] result,
    input  logic         core_down,
    input  logic         tables_valid,
    input  logic         frame
);

    localparam logic [2:0] PROB_READ = 3'd2;
    localparam logic [2:0] PARETO_READ = 3'd4;

    typedef enum logic [1:0] {
        IDLE,
        LINK,
        WAIT,
        REPLY
    } state_t;

    // Crossing inputs
    logic acknowledge_seen;
    logic busy_seen;
    logic down_seen;
    logic valid_seen;
    logic frame_seen;

    sync_2ff #(.WIDTH(2)) u_answer_sync (
        .clk(pclk),
        .d  ({acknowledge, busy}),
        .q  ({acknowledge_seen, busy_seen})
    );

    // The bits resolve apart, which is safe because the core changes one of
    // them an edge at most.
    sync_2ff #(.WIDTH(3)) u_status_sync (
        .clk(pclk),
        .d  ({core_down, tables_valid, frame}),
        .q  ({down_seen, valid_seen, frame_seen})
    );

    // Decode; bits 1:0 of the address are ignored
    logic [9:0] index;
    logic       is_status;
    logic       is_stage;
    logic       is_command;
    logic       opcode_valid;

    assign index = apb_paddr[11:2];
    assign is_status = (index == 10'h000);
    assign is_stage = (index[9:2] == 8'h01);
    assign is_command = (index == 10'h008);
    assign opcode_valid = (apb_pwdata[2:0] != 3'd0) && (apb_pwdata[2:0] <= 3'd5);

    // After an APB reset the core may still be finishing a command that it
    // took as the request fell, at most three clk cycles later. Its busy
    // then reaches us before a new command leaves LINK, so busy and
    // acknowledge both low means that no old answer can still arrive.
    logic link_clear;

    assign link_clear = !acknowledge_seen && !busy_seen;

    // Access sequence
    state_t     state;
    logic       ready;
    logic [2:0] command_opcode;
    logic [7:0] command_address;
    logic       decode;
    logic       command_start;
    logic       command_end;
    logic       stage_write;
    logic       stage_load;
    logic       command_record;

    assign decode = (state == IDLE) && apb_psel;
    assign command_start = decode && apb_pwrite && is_command && opcode_valid && !down_seen;
    assign command_end = (state == WAIT) && acknowledge_seen;
    assign stage_write = presetn_sync && decode && apb_pwrite && is_stage;
    assign command_record = presetn_sync && command_end && !error;
    assign stage_load = command_record && (request_opcode == PROB_READ || request_opcode == PARETO_READ);

    always_ff @(posedge pclk) begin
        if (!presetn_sync) begin
            state <= IDLE;
            request <= 1'b0;
            down_echo <= 1'b0;
            ready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            down_echo <= down_seen;

            case (state)
                IDLE: begin
                    if (command_start) begin
                        state <= LINK;
                    end else if (decode) begin
                        ready <= 1'b1;
                        apb_pslverr <= 1'b0;
                        apb_prdata <= 32'd0;
                        if (apb_pwrite) begin
                            apb_pslverr <= !is_stage;
                        end else if (is_status) begin
                            apb_prdata <= {29'd0, frame_seen, valid_seen, down_seen};
                        end else if (is_stage) begin
                            apb_prdata <= stage[32*index[1:0] +: 32];
                        end else if (is_command) begin
                            apb_prdata <= {16'd0, command_address, 5'd0, command_opcode};
                        end else begin
                            apb_pslverr <= 1'b1;
                        end
                        state <= REPLY;
                    end
                end

                // The fields settle one cycle before the request rises
                LINK: begin
                    if (down_seen) begin
                        ready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= 32'd0;
                        state <= REPLY;
                    end else if (link_clear) begin
                        request <= 1'b1;
                        state <= WAIT;
                    end
                end

                // An acknowledge wins over a reset seen at the same time,
                // because the command has then finished in the core.
                WAIT: begin
                    if (acknowledge_seen || down_seen) begin
                        request <= 1'b0;
                        ready <= 1'b1;
                        apb_pslverr <= !acknowledge_seen || error;
                        apb_prdata <= 32'd0;
                        state <= REPLY;
                    end
                end

                REPLY: begin
                    if (apb_psel && apb_penable) begin
                        ready <= 1'b0;
                        apb_pslverr <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The reset synchroniser asserts at once, so pready falls with presetn
    // instead of at the next edge.
    assign apb_pready = ready & presetn_sync;

    // STAGE and CMD, no reset
    always_ff @(posedge pclk) begin
        // One arm a word, because synthesis front ends have mishandled a
        // write through a variable part-select.
        if (stage_write) begin
            case (index[1:0])
                2'd0: stage[31:0] <= apb_pwdata;
                2'd1: stage[63:32] <= apb_pwdata;
                2'd2: stage[95:64] <= apb_pwdata;
                default: stage[127:96] <= apb_pwdata;
            endcase
        end else if (stage_load) begin
            stage <= result;
        end
    end

    always_ff @(posedge pclk) begin
        if (presetn_sync && command_start) begin
            request_opcode <= apb_pwdata[2:0];
            request_address <= apb_pwdata[15:8];
        end
    end

    always_ff @(posedge pclk) begin
        if (command_record) begin
            command_opcode <= request_opcode;
            command_address <= request_address;
        end
    end

endmodule

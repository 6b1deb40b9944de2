// One stream's path from its pins to its slice. The pin register takes
// lvl_data in every cycle with nothing in front of it, and lvl_valid only
// through the registered ready, so hold repair at the pins delays no enable.
// Two skid entries behind it take the words still in flight when the spine
// stage stops, and the ready at the pins comes from a flop.

module ingress_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_n_early,
    input  logic        streams_open,
    input  logic        lvl_valid,
    input  logic [31:0] lvl_data,
    output logic        lvl_ready,
    output logic        slice_valid,
    output logic [31:0] slice_data,
    input  logic        slice_ready,
    output logic        held
);

    logic        ready_q;
    logic        pin_valid_q;
    logic [31:0] pin_q;
    logic [1:0]  skid_count_q;
    logic [31:0] skid_first_q;
    logic [31:0] skid_second_q;
    logic        spine_valid_q;
    logic [31:0] spine_q;
    logic        spine_free;
    logic        skid_pop;
    logic        skid_push;
    logic [1:0]  skid_count_next;
    logic        spine_valid_next;
    logic [2:0]  stored_next;

    assign lvl_ready = ready_q;

    // Pin register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_valid_q <= 1'b0;
        end else begin
            pin_valid_q <= lvl_valid & ready_q;
        end
    end

    always_ff @(posedge clk) begin
        pin_q <= lvl_data;
    end

    // Skid entries and spine stage, in stream order
    assign spine_free = !spine_valid_q | slice_ready;
    assign skid_pop = spine_free && skid_count_q != 2'd0;
    assign skid_push = pin_valid_q && (!spine_free || skid_count_q != 2'd0);
    assign skid_count_next = skid_count_q - 2'(skid_pop) + 2'(skid_push);
    assign spine_valid_next = spine_free ? (skid_count_q != 2'd0 || pin_valid_q) : 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_count_q <= 2'd0;
            spine_valid_q <= 1'b0;
        end else begin
            skid_count_q <= skid_count_next;
            spine_valid_q <= spine_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_pop) begin
            skid_first_q <= skid_second_q;
        end
        if (skid_push && skid_count_q == 2'(skid_pop)) begin
            skid_first_q <= pin_q;
        end
        if (skid_push && skid_count_q == 2'd1 + 2'(skid_pop)) begin
            skid_second_q <= pin_q;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_pop) begin
            spine_q <= skid_first_q;
        end else if (spine_free && pin_valid_q) begin
            spine_q <= pin_q;
        end
    end

    // The spine stage and both skid entries hold three words. Ready rises
    // only when they can take the word in the pin register, one accepted in
    // this cycle and one more, since a word accepted now is seen a cycle late.
    assign stored_next = 3'(skid_count_next) + 3'(spine_valid_next);

    always_ff @(posedge clk) begin
        if (!rst_n || !rst_n_early) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= streams_open && stored_next + 3'(ready_q) <= 3'd2;
        end
    end

    assign slice_valid = spine_valid_q;
    assign slice_data = spine_q;
    assign held = pin_valid_q | skid_count_q != 2'd0 | spine_valid_q;

endmodule

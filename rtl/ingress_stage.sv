// One stream's path from its pins to its slice: a skid stage at the pins,
// whose ready comes from a flop, and one spine stage toward the slice.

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
    logic        main_valid_q;
    logic [31:0] main_q;
    logic        skid_valid_q;
    logic [31:0] skid_q;
    logic        spine_valid_q;
    logic [31:0] spine_q;
    logic        accept;
    logic        spine_free;
    logic        main_free;

    assign lvl_ready = ready_q;
    assign accept = lvl_valid & ready_q;

    assign spine_free = !spine_valid_q | slice_ready;
    assign main_free = !main_valid_q | spine_free;

    // Ready drops on the first edge of a core reset: rst_n_early comes
    // straight from the port synchroniser, ahead of the reset tree. It
    // cannot gate the pin itself, which has to come from a flop.
    always_ff @(posedge clk) begin
        if (!rst_n || !rst_n_early) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= streams_open & (main_free | (!skid_valid_q & !accept));
        end
    end

    // Pin stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid_q <= skid_valid_q | accept;
                skid_valid_q <= 1'b0;
            end else if (accept) begin
                skid_valid_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (main_free && (skid_valid_q || lvl_valid)) begin
            main_q <= skid_valid_q ? skid_q : lvl_data;
        end
        if (!skid_valid_q && lvl_valid) begin
            skid_q <= lvl_data;
        end
    end

    // Spine stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spine_valid_q <= 1'b0;
        end else if (spine_free) begin
            spine_valid_q <= main_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (spine_free && main_valid_q) begin
            spine_q <= main_q;
        end
    end

    assign slice_valid = spine_valid_q;
    assign slice_data = spine_q;
    assign held = main_valid_q | skid_valid_q | spine_valid_q;

endmodule

// Rate port register with a skid entry, so that rate_ready meets only local
// logic and the ready toward rate_sum comes from a flop. Its reset comes
// straight from the port synchroniser, so rate_valid drops on the first edge
// of a core reset.

module egress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        in_ready,
    output logic        rate_valid,
    output logic [31:0] rate_data,
    input  logic        rate_ready
);

    logic        main_valid_q;
    logic [31:0] main_q;
    logic        skid_valid_q;
    logic [31:0] skid_q;
    logic        push;
    logic        main_free;

    assign rate_valid = main_valid_q;
    assign rate_data = main_q;

    assign in_ready = !skid_valid_q;
    assign push = in_valid & in_ready;
    assign main_free = !rate_valid | rate_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (main_free) begin
            main_valid_q <= skid_valid_q | push;
            skid_valid_q <= 1'b0;
        end else if (push) begin
            skid_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (main_free && (skid_valid_q || in_valid)) begin
            main_q <= skid_valid_q ? skid_q : in_data;
        end
        if (!skid_valid_q && in_valid) begin
            skid_q <= in_data;
        end
    end

endmodule

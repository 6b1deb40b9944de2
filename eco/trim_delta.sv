// Trailing-zero logic of one lane, as the ECO adds it to the routed slice
//
// The routed slice's scan flops have only QN, so the register inputs come in
// inverted. The output register's next value passes through the kept-value
// select here, in front of its D pin, which equals the patched RTL's select
// ahead of the register's enable.

module trim_delta #(
    parameter int SUM_BITS = 15
) (
    input  logic                clk,
    input  logic                c_more_n,
    input  logic                c_eob_n,
    input  logic                c_zero_n,
    input  logic [8:0]          eob_cost,
    input  logic                a_valid_n,
    input  logic                a_first_n,
    input  logic                a_last_n,
    input  logic [SUM_BITS-1:0] sum_n,
    input  logic                sum_done_n,
    input  logic [SUM_BITS-1:0] held,
    output logic [SUM_BITS-1:0] next
);

    logic                trimmed;
    logic [SUM_BITS-1:0] kept;

    lane_trim #(
        .SUM_BITS(SUM_BITS)
    ) u_trim (
        .clk     (clk),
        .c_more  (!c_more_n),
        .c_eob   (!c_eob_n),
        .c_zero  (!c_zero_n),
        .eob_cost(eob_cost),
        .a_valid (!a_valid_n),
        .a_first (!a_first_n),
        .a_last  (!a_last_n),
        .sum     (~sum_n),
        .trimmed (trimmed),
        .kept    (kept)
    );

    assign next = (!sum_done_n && trimmed) ? kept : held;

endmodule

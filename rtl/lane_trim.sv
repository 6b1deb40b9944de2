// Block rate up to the last nonzero level
//
// Every step that charges MORE could turn out to be the block's end: its
// position is then the trimmed eob, so the sum before the step plus that
// position's EOB cost is kept. A block whose last level is ZERO, ended by its
// EOB word or at position N-1, leaves with the kept value instead of its sum.

module lane_trim #(
    parameter int SUM_BITS = 15
) (
    input  logic                clk,
    input  logic                c_more,
    input  logic                c_eob,
    input  logic                c_zero,
    input  logic [8:0]          eob_cost,
    input  logic                a_valid,
    input  logic                a_first,
    input  logic                a_last,
    input  logic [SUM_BITS-1:0] sum,
    output logic                trimmed,
    output logic [SUM_BITS-1:0] kept
);

    // stage R
    logic       r_more;
    logic       r_eob;
    logic       r_zero;
    logic [8:0] r_eob_cost;

    always_ff @(posedge clk) begin
        r_more <= c_more;
        r_eob <= c_eob;
        r_zero <= c_zero;
        r_eob_cost <= eob_cost;
    end

    // stage A
    logic       a_more;
    logic       a_eob;
    logic       a_zero;
    logic [8:0] a_eob_cost;

    always_ff @(posedge clk) begin
        a_more <= r_more;
        a_eob <= r_eob;
        a_zero <= r_zero;
        a_eob_cost <= r_eob_cost;
    end

    // stage S
    logic previous_zero;

    always_ff @(posedge clk) begin
        if (a_valid) begin
            previous_zero <= a_zero;
            trimmed <= a_last && (a_zero || (a_eob && !a_first && previous_zero));
            if (a_more) begin
                kept <= (a_first ? '0 : sum) + SUM_BITS'(a_eob_cost);
            end
        end
    end

endmodule

// Two-flop synchroniser whose first flop may resolve a change a cycle late

module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] metastable;
    logic [WIDTH-1:0] seen;
    realtime          changed [WIDTH];
    realtime          last_edge = 0.0;

    initial begin
        seen = d;
        for (int i = 0; i < WIDTH; i++)
            changed[i] = 0.0;
    end

    always @(d) begin
        for (int i = 0; i < WIDTH; i++)
            if (d[i] !== seen[i])
                changed[i] = $realtime;
        seen = d;
    end

    // Only the bits that changed last before the edge can be in the flop's
    // window, so only they may resolve old, each on its own draw. An earlier
    // change is more than a clk period old and always resolves new, which
    // keeps changes made on different edges of the source in their order.
    always @(posedge clk) begin
        logic [WIDTH-1:0] next;
        realtime latest;
        latest = last_edge;
        for (int i = 0; i < WIDTH; i++)
            if (changed[i] > latest)
                latest = changed[i];
        next = d;
        for (int i = 0; i < WIDTH; i++)
            if (changed[i] > last_edge && changed[i] == latest && !$isunknown({d[i], metastable[i]})
                && $urandom_range(1) == 0)
                next[i] = metastable[i];
        q <= metastable;
        metastable <= next;
        last_edge = $realtime;
    end

endmodule

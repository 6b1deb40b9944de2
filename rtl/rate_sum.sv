// Candidate sums of the four slices and the choice of the next rate to leave.
// Each slice unit offers one complete tag a cycle; we pick a slice round-robin
// and register the grant, which holds until egress takes it. The granted sum
// is read from the accumulators in the cycle the grant is taken.

module rate_sum (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [15:0]  blk_valid,
    input  logic [511:0] blk_data,
    output logic         rate_valid,
    output logic [31:0]  rate_data,
    input  logic         rate_ready,
    output logic         sum_open
);

    function automatic logic [3:0] lowest_set(input logic [3:0] bits);
        logic [3:0] below;
        below[0] = 1'b0;
        for (int i = 1; i < 4; i++) begin
            below[i] = below[i - 1] | bits[i - 1];
        end
        return bits & ~below;
    endfunction

    function automatic logic [3:0] encode16(input logic [15:0] onehot);
        logic [3:0] index;
        index = '0;
        for (int k = 0; k < 16; k++) begin
            index |= onehot[k] ? 4'(k) : '0;
        end
        return index;
    endfunction

    logic [15:0] grant_q [4];
    logic        grant_valid_q;
    logic [1:0]  grant_slice_q;
    logic [3:0]  grant_tag_q;
    logic [3:0]  slice_above_q;
    logic        take;

    logic [15:0] pick [4];
    logic [3:0]  offer;
    logic [25:0] granted_rate [4];
    logic [3:0]  busy;

    assign take = grant_valid_q & rate_ready;

    // Slices
    for (genvar s = 0; s < 4; s++) begin : g_slice
        rate_sum_slice u_sum (
            .clk         (clk),
            .rst_n       (rst_n),
            .blk_valid   (blk_valid[4 * s +: 4]),
            .blk_data    (blk_data[128 * s +: 128]),
            .grant       (grant_q[s]),
            .take        (take),
            .pick        (pick[s]),
            .offer       (offer[s]),
            .granted_rate(granted_rate[s]),
            .busy        (busy[s])
        );
    end

    // Slice choice, round-robin from the slice after the last one taken.
    // A grant taken in this cycle is the last one taken for the choice that
    // replaces it, so we choose from both masks and let take pick between them.
    logic [3:0]  above_taken;
    logic [3:0]  upper_held;
    logic [3:0]  upper_taken;
    logic [3:0]  chosen_held;
    logic [3:0]  chosen_taken;
    logic [3:0]  chosen;
    logic [15:0] grant_next [4];
    logic [1:0]  slice_next;
    logic [3:0]  tag_next;

    assign above_taken = {grant_slice_q < 2'd3, grant_slice_q < 2'd2, grant_slice_q < 2'd1, 1'b0};

    always_comb begin
        upper_held = offer & slice_above_q;
        upper_taken = offer & above_taken;
        chosen_held = (upper_held != '0) ? lowest_set(upper_held) : lowest_set(offer);
        chosen_taken = (upper_taken != '0) ? lowest_set(upper_taken) : lowest_set(offer);
        chosen = take ? chosen_taken : chosen_held;
        slice_next = '0;
        tag_next = '0;
        for (int s = 0; s < 4; s++) begin
            grant_next[s] = chosen[s] ? pick[s] : '0;
            slice_next |= chosen[s] ? 2'(s) : '0;
            tag_next |= chosen[s] ? encode16(pick[s]) : '0;
        end
    end

    // Grant register, held until taken
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_valid_q <= 1'b0;
            for (int s = 0; s < 4; s++) begin
                grant_q[s] <= '0;
            end
        end else if (!grant_valid_q || take) begin
            grant_valid_q <= offer != '0;
            grant_q <= grant_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!grant_valid_q || take) begin
            grant_slice_q <= slice_next;
            grant_tag_q <= tag_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slice_above_q <= '1;
        end else if (take) begin
            slice_above_q <= above_taken;
        end
    end

    assign rate_valid = grant_valid_q;
    assign rate_data = {grant_slice_q, grant_tag_q, granted_rate[0] | granted_rate[1] | granted_rate[2] | granted_rate[3]};

    // Open candidates, counting blocks still on their way in
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_open <= 1'b0;
        end else begin
            sum_open <= busy != '0;
        end
    end

endmodule

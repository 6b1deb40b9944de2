// Candidate sums of one slice. We register the four lanes' block rates, add
// together those that carry the same tag into one update for the lowest such
// lane, and then let each of the 16 tags add the update aimed at it to its
// saturating sum and clear finished lanes from its pending mask. A tag whose
// mask has emptied is offered to egress, round-robin by tag, until it is taken.

module rate_sum_slice (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   blk_valid,
    input  logic [127:0] blk_data,
    input  logic [15:0]  grant,
    input  logic         take,
    output logic [15:0]  pick,
    output logic         offer,
    output logic [25:0]  granted_rate,
    output logic         busy
);

    localparam int TAGS = 16;
    localparam int RATE_MAX = (1 << 26) - 1;

    // Bit k set when any bit below k is set
    function automatic logic [TAGS-1:0] any_below(input logic [TAGS-1:0] bits);
        logic [TAGS-1:0] below;
        below[0] = 1'b0;
        for (int i = 1; i < TAGS; i++) begin
            below[i] = below[i - 1] | bits[i - 1];
        end
        return below;
    endfunction

    function automatic logic [TAGS-1:0] lowest_set(input logic [TAGS-1:0] bits);
        return bits & ~any_below(bits);
    endfunction

    // Block rate fields
    logic [3:0]  blk_tag  [4];
    logic [3:0]  blk_mask [4];
    logic [3:0]  blk_last;
    logic [22:0] blk_rate [4];

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            blk_tag[l] = blk_data[32 * l + 28 +: 4];
            blk_mask[l] = blk_data[32 * l + 24 +: 4];
            blk_last[l] = blk_data[32 * l + 23];
            blk_rate[l] = blk_data[32 * l +: 23];
        end
    end

    // Input register, with the tag comparisons of each pair of lanes
    logic [3:0]  in_valid_q;
    logic [3:0]  in_tag_q  [4];
    logic [3:0]  in_mask_q [4];
    logic [3:0]  in_last_q;
    logic [22:0] in_rate_q [4];
    logic        same01_q;
    logic        same02_q;
    logic        same03_q;
    logic        same12_q;
    logic        same13_q;
    logic        same23_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= '0;
            same01_q <= 1'b0;
            same02_q <= 1'b0;
            same03_q <= 1'b0;
            same12_q <= 1'b0;
            same13_q <= 1'b0;
            same23_q <= 1'b0;
        end else begin
            in_valid_q <= blk_valid;
            same01_q <= blk_valid[0] & blk_valid[1] & (blk_tag[0] == blk_tag[1]);
            same02_q <= blk_valid[0] & blk_valid[2] & (blk_tag[0] == blk_tag[2]);
            same03_q <= blk_valid[0] & blk_valid[3] & (blk_tag[0] == blk_tag[3]);
            same12_q <= blk_valid[1] & blk_valid[2] & (blk_tag[1] == blk_tag[2]);
            same13_q <= blk_valid[1] & blk_valid[3] & (blk_tag[1] == blk_tag[3]);
            same23_q <= blk_valid[2] & blk_valid[3] & (blk_tag[2] == blk_tag[3]);
        end
    end

    always_ff @(posedge clk) begin
        in_tag_q <= blk_tag;
        in_mask_q <= blk_mask;
        in_last_q <= blk_last;
        in_rate_q <= blk_rate;
    end

    // Lane groups: each group is led by its lowest lane
    logic [3:0] same [4];
    logic [3:0] lead_valid;

    always_comb begin
        same[0] = {same03_q, same02_q, same01_q, 1'b1};
        same[1] = {same13_q, same12_q, 2'b10};
        same[2] = {same23_q, 3'b100};
        same[3] = 4'b1000;
        lead_valid[0] = in_valid_q[0];
        lead_valid[1] = in_valid_q[1] & ~same01_q;
        lead_valid[2] = in_valid_q[2] & ~same02_q & ~same12_q;
        lead_valid[3] = in_valid_q[3] & ~same03_q & ~same13_q & ~same23_q;
    end

    // Combine register: one update for each group, aimed at its tag
    logic [TAGS-1:0] lead_hit   [4];
    logic [24:0]     lead_rate  [4];
    logic [3:0]      lead_mask  [4];
    logic [3:0]      lead_clear [4];

    for (genvar l = 0; l < 4; l++) begin : g_lead
        // Four rates of up to 23 bits fit in 25, two in 24
        localparam int WIDTH = (l < 2) ? 25 : 26 - l;

        logic [22:0]      operand [4];
        logic [WIDTH-1:0] rate_next;
        logic [TAGS-1:0]  hit_q;
        logic [WIDTH-1:0] rate_q;
        logic [3:0]       mask_q;
        logic [3-l:0]     clear_q;

        always_comb begin
            for (int j = 0; j < 4; j++) begin
                operand[j] = (j >= l && same[l][j]) ? in_rate_q[j] : '0;
            end
            rate_next = WIDTH'(operand[0]) + WIDTH'(operand[1]) + WIDTH'(operand[2]) + WIDTH'(operand[3]);
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                hit_q <= '0;
            end else begin
                for (int k = 0; k < TAGS; k++) begin
                    hit_q[k] <= lead_valid[l] & (in_tag_q[l] == 4'(k));
                end
            end
        end

        always_ff @(posedge clk) begin
            rate_q <= rate_next;
            mask_q <= in_mask_q[l];
            clear_q <= in_last_q[3:l] & same[l][3:l];
        end

        assign lead_hit[l] = hit_q;
        assign lead_rate[l] = 25'(rate_q);
        assign lead_mask[l] = mask_q;
        assign lead_clear[l] = 4'(clear_q) << l;
    end

    // Tag accumulators. A free tag's sum is zero, so that the first block
    // needs no special case, and an overflow flag stands in for saturating
    // every sum; the granted sum saturates on its way out.
    logic [TAGS-1:0] open_q;
    logic [TAGS-1:0] over_q;
    logic [25:0]     acc_q  [TAGS];
    logic [3:0]      pend_q [TAGS];
    logic [TAGS-1:0] hit;
    logic [TAGS-1:0] load;
    logic [TAGS-1:0] keep;
    logic [TAGS-1:0] taken;
    logic [26:0]     total     [TAGS];
    logic [3:0]      pend_next [TAGS];
    logic [TAGS-1:0] complete;
    logic [TAGS-1:0] completing;
    logic [TAGS-1:0] waiting;

    assign taken = grant & {TAGS{take}};

    always_comb begin
        for (int k = 0; k < TAGS; k++) begin
            logic [24:0] update_rate;
            logic [3:0]  update_mask;
            logic [3:0]  update_clear;

            update_rate = '0;
            update_mask = '0;
            update_clear = '0;
            for (int l = 0; l < 4; l++) begin
                update_rate |= lead_hit[l][k] ? lead_rate[l] : '0;
                update_mask |= lead_hit[l][k] ? lead_mask[l] : '0;
                update_clear |= lead_hit[l][k] ? lead_clear[l] : '0;
            end
            hit[k] = lead_hit[0][k] | lead_hit[1][k] | lead_hit[2][k] | lead_hit[3][k];
            load[k] = rst_n & hit[k];
            keep[k] = rst_n & ~hit[k] & ~taken[k];

            total[k] = 27'(acc_q[k]) + 27'(update_rate);

            // A block for a free tag opens it with the block's lane mask
            pend_next[k] = (open_q[k] ? pend_q[k] : update_mask) & ~update_clear;

            complete[k] = open_q[k] & (pend_q[k] == '0);
            completing[k] = hit[k] & (pend_next[k] == '0);
            waiting[k] = open_q[k] & (pend_q[k] != '0);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_q <= '0;
        end else begin
            open_q <= (open_q & ~taken) | hit;
        end
    end

    // Sums clear in reset and when their rate is taken
    always_ff @(posedge clk) begin
        for (int k = 0; k < TAGS; k++) begin
            acc_q[k] <= (load[k] ? total[k][25:0] : '0) | (keep[k] ? acc_q[k] : '0);
            over_q[k] <= (load[k] & (over_q[k] | total[k][26])) | (keep[k] & over_q[k]);
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < TAGS; k++) begin
            if (hit[k]) begin
                pend_q[k] <= pend_next[k];
            end
        end
    end

    // Egress offer. We leave the granted tag out of the pick, since a new
    // pick is only used once that grant is taken. A tag completing in this
    // cycle is offered at once: its sum is written on the edge that registers
    // the grant.
    logic [TAGS-1:0] candidate;
    logic [TAGS-1:0] above_q;
    logic [TAGS-1:0] upper;

    always_comb begin
        candidate = (complete & ~grant) | completing;
        upper = candidate & above_q;
        pick = (upper != '0) ? lowest_set(upper) : lowest_set(candidate);
        offer = candidate != '0;
    end

    // Round-robin pointer: tags above the last one taken come first
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            above_q <= '1;
        end else if (take && grant != '0) begin
            above_q <= any_below(grant);
        end
    end

    always_comb begin
        granted_rate = (grant & over_q) != '0 ? 26'(RATE_MAX) : '0;
        for (int k = 0; k < TAGS; k++) begin
            granted_rate |= grant[k] ? acc_q[k] : '0;
        end
    end

    assign busy = (blk_valid != '0) | (in_valid_q != '0) | (hit != '0) | (waiting != '0);

endmodule

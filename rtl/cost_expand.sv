// Cost expansion. We walk one frame in table order (size, plane, reference,
// slot), reading one probability word a cycle, then the Pareto row of each
// slot's p2 one cycle later. The 22 log lookups and two adder stages follow,
// and the 13 costs of each slot leave as one table word seven cycles after
// its probability read, one word a cycle, 576 words in all.

module cost_expand (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         frame,
    output logic         prob_read,
    output logic [7:0]   prob_address,
    input  logic [127:0] prob_data,
    output logic         pareto_read,
    output logic [7:0]   pareto_address,
    input  logic [63:0]  pareto_data,
    output logic [3:0]   tbl_we,
    output logic [7:0]   tbl_addr,
    output logic [127:0] tbl_data,
    output logic         done
);

    // Read walk: group {size, plane, reference}, word k div 5, position k mod 5
    logic       running;
    logic [3:0] group;
    logic [2:0] word;
    logic [2:0] position;
    logic       last_slot;

    assign last_slot = (word == 3'd7) && (position == 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (running && last_slot && group == 4'd15) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            group <= 4'd0;
            word <= 3'd0;
            position <= 3'd0;
        end else if (running) begin
            if (last_slot) begin
                group <= group + 4'd1;
                word <= 3'd0;
                position <= 3'd0;
            end else if (position == 3'd4) begin
                word <= word + 3'd1;
                position <= 3'd0;
            end else begin
                position <= position + 3'd1;
            end
        end
    end

    assign prob_read = running;
    assign prob_address = {frame, group, word};

    // Valid for each stage
    logic [6:1] valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[5:1], running};
        end
    end

    // Stage 1: pick the slot's three bytes from the probability word
    logic [4:0]  select;
    logic [23:0] triple;

    always_ff @(posedge clk) begin
        select <= 5'b00001 << position;
    end

    always_comb begin
        triple = '0;
        for (int i = 0; i < 5; i++) begin
            triple = triple | ({24{select[i]}} & prob_data[24*i +: 24]);
        end
    end

    // max(p, 1) - 1 gives both the Pareto row of p2 and the inverted
    // argument of c1, since 256 - p = ~(p - 1). We take it before the
    // register, because the lookup behind it is the deepest logic here, and
    // write it bit by bit so that no borrow ripples behind the SRAM.
    function automatic logic [7:0] less_one(input logic [7:0] p);
        for (int i = 0; i < 8; i++) begin
            less_one[i] = p[i] ^ ((p & ((8'd1 << i) - 8'd1)) == 8'd0 && p != 8'd0);
        end
    endfunction

    logic [7:0] p0_less_next;
    logic [7:0] p1_less_next;
    logic [7:0] p2_less_next;

    assign p0_less_next = less_one(triple[7:0]);
    assign p1_less_next = less_one(triple[15:8]);
    assign p2_less_next = less_one(triple[23:16]);

    // Stage 2: Pareto read, log lookups of p0, p1 and p2
    logic [7:0] p0;
    logic [7:0] p1;
    logic [7:0] p2;
    logic [7:0] p0_less;
    logic [7:0] p1_less;
    logic [7:0] p2_less;

    always_ff @(posedge clk) begin
        p0 <= triple[7:0];
        p1 <= triple[15:8];
        p2 <= triple[23:16];
        p0_less <= p0_less_next;
        p1_less <= p1_less_next;
        p2_less <= p2_less_next;
    end

    assign pareto_read = valid[2];
    assign pareto_address = p2_less;

    logic [6:0] c0_p0_next;
    logic [6:0] c1_p0_next;
    logic [6:0] c0_p1_next;
    logic [6:0] c1_p1_next;
    logic [6:0] c0_p2_next;
    logic [6:0] c1_p2_next;

    cost_log u_c0_p0 (.probability(p0),       .cost(c0_p0_next));
    cost_log u_c1_p0 (.probability(~p0_less), .cost(c1_p0_next));
    cost_log u_c0_p1 (.probability(p1),       .cost(c0_p1_next));
    cost_log u_c1_p1 (.probability(~p1_less), .cost(c1_p1_next));
    cost_log u_c0_p2 (.probability(p2),       .cost(c0_p2_next));
    cost_log u_c1_p2 (.probability(~p2_less), .cost(c1_p2_next));

    logic [6:0] c0_p0;
    logic [6:0] c1_p0;
    logic [6:0] c0_p1;
    logic [6:0] c1_p1;
    logic [6:0] c0_p2;
    logic [6:0] c1_p2;

    always_ff @(posedge clk) begin
        c0_p0 <= c0_p0_next;
        c1_p0 <= c1_p0_next;
        c0_p1 <= c0_p1_next;
        c1_p1 <= c1_p1_next;
        c0_p2 <= c0_p2_next;
        c1_p2 <= c1_p2_next;
    end

    // Stage 3: Pareto row in, the costs that need only p0 to p2
    logic [63:0] row;
    logic [63:0] row_less;
    logic [6:0]  cost_eob;
    logic [6:0]  cost_more;
    logic [6:0]  cost_zero;
    logic [7:0]  cost_one;
    logic [7:0]  above_one;

    always_ff @(posedge clk) begin
        row <= pareto_data;
        for (int j = 0; j < 8; j++) begin
            row_less[8*j +: 8] <= less_one(pareto_data[8*j +: 8]);
        end
        cost_eob <= c0_p0;
        cost_more <= c1_p0;
        cost_zero <= c0_p1;
        cost_one <= {1'b0, c1_p1} + {1'b0, c0_p2};
        above_one <= {1'b0, c1_p1} + {1'b0, c1_p2};
    end

    // Stage 4: log lookups of n3 to n10 (row byte j holds n(j+3))
    logic [6:0] c0_n_next [8];
    logic [6:0] c1_n_next [8];

    for (genvar j = 0; j < 8; j++) begin : g_row
        cost_log u_c0 (.probability(row[8*j +: 8]),       .cost(c0_n_next[j]));
        cost_log u_c1 (.probability(~row_less[8*j +: 8]), .cost(c1_n_next[j]));
    end

    logic [6:0] c0_n [8];
    logic [6:0] c1_n [8];
    logic [6:0] cost_eob_4;
    logic [6:0] cost_more_4;
    logic [6:0] cost_zero_4;
    logic [7:0] cost_one_4;
    logic [7:0] above_one_4;

    always_ff @(posedge clk) begin
        c0_n <= c0_n_next;
        c1_n <= c1_n_next;
        cost_eob_4 <= cost_eob;
        cost_more_4 <= cost_more;
        cost_zero_4 <= cost_zero;
        cost_one_4 <= cost_one;
        above_one_4 <= above_one;
    end

    // Stage 5: shared prefixes and pairs. Six terms of at most 64 stay
    // below 511, so the costs need no clamp.
    logic [6:0] cost_eob_5;
    logic [6:0] cost_more_5;
    logic [6:0] cost_zero_5;
    logic [7:0] cost_one_5;
    logic [8:0] above_two;
    logic [8:0] above_four;
    logic [8:0] above_cat2;
    logic [6:0] two_tail;
    logic [7:0] three_tail;
    logic [7:0] four_tail;
    logic [7:0] cat1_tail;
    logic [7:0] cat2_tail;
    logic [7:0] cat3_tail;
    logic [7:0] cat4_tail;
    logic [7:0] cat5_tail;
    logic [7:0] cat6_tail;

    always_ff @(posedge clk) begin
        cost_eob_5 <= cost_eob_4;
        cost_more_5 <= cost_more_4;
        cost_zero_5 <= cost_zero_4;
        cost_one_5 <= cost_one_4;
        above_two <= {1'b0, above_one_4} + {2'b0, c0_n[0]};
        above_four <= {1'b0, above_one_4} + {2'b0, c1_n[0]};
        above_cat2 <= {1'b0, above_one_4} + {2'b0, c1_n[0]} + {2'b0, c1_n[3]};
        two_tail <= c0_n[1];
        three_tail <= {1'b0, c1_n[1]} + {1'b0, c0_n[2]};
        four_tail <= {1'b0, c1_n[1]} + {1'b0, c1_n[2]};
        cat1_tail <= {1'b0, c0_n[3]} + {1'b0, c0_n[4]};
        cat2_tail <= {1'b0, c0_n[3]} + {1'b0, c1_n[4]};
        cat3_tail <= {1'b0, c0_n[5]} + {1'b0, c0_n[6]};
        cat4_tail <= {1'b0, c0_n[5]} + {1'b0, c1_n[6]};
        cat5_tail <= {1'b0, c1_n[5]} + {1'b0, c0_n[7]};
        cat6_tail <= {1'b0, c1_n[5]} + {1'b0, c1_n[7]};
    end

    // Stage 6: the 13 costs, cost k in bits 9k+8 to 9k
    logic [116:0] costs;

    assign costs[8:0] = {2'b0, cost_eob_5};
    assign costs[17:9] = {2'b0, cost_more_5};
    assign costs[26:18] = {2'b0, cost_zero_5};
    assign costs[35:27] = {1'b0, cost_one_5};
    assign costs[44:36] = above_two + {2'b0, two_tail};
    assign costs[53:45] = above_two + {1'b0, three_tail};
    assign costs[62:54] = above_two + {1'b0, four_tail};
    assign costs[71:63] = above_four + {1'b0, cat1_tail};
    assign costs[80:72] = above_four + {1'b0, cat2_tail};
    assign costs[89:81] = above_cat2 + {1'b0, cat3_tail};
    assign costs[98:90] = above_cat2 + {1'b0, cat4_tail};
    assign costs[107:99] = above_cat2 + {1'b0, cat5_tail};
    assign costs[116:108] = above_cat2 + {1'b0, cat6_tail};

    // Write walk: same order as the reads, address {plane, reference, band, context}
    logic [3:0] write_group;
    logic [2:0] band;
    logic [2:0] ctx;
    logic       last_write;

    assign last_write = (write_group == 4'd15) && (band == 3'd5) && (ctx == 3'd5);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_group <= 4'd0;
            band <= 3'd0;
            ctx <= 3'd0;
        end else if (valid[6]) begin
            if (ctx != 3'd5) begin
                ctx <= ctx + 3'd1;
            end else if (band != 3'd5) begin
                ctx <= 3'd0;
                band <= band + 3'd1;
            end else begin
                ctx <= 3'd0;
                band <= 3'd0;
                write_group <= write_group + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tbl_we <= 4'd0;
            tbl_addr <= 8'd0;
            done <= 1'b0;
        end else begin
            tbl_we <= valid[6] ? (4'b0001 << write_group[3:2]) : 4'b0000;
            tbl_addr <= {write_group[1:0], band, ctx};
            done <= valid[6] && last_write;
        end
    end

    always_ff @(posedge clk) begin
        tbl_data[116:0] <= costs;
    end

    assign tbl_data[127:117] = '0;

endmodule

// Sign and extra-bit cost of a token, as three parts for a later stage to add
//
// Each category's extra bits are looked up in tables built from the bit
// probabilities at elaboration. CAT6 has 14 bits, so its value is split into
// a high, a middle and a low table, and the sign cost rides on the high part.

module lane_extra_cost (
    input  logic [10:1] token,
    input  logic [13:0] extra,
    output logic [8:0]  high,
    output logic [8:0]  middle,
    output logic [8:0]  low
);

    localparam int SIGN_COST = 8;

    // bit probabilities, CAT1 to CAT6, most significant bit first
    localparam int PLACES = 29;
    localparam int PROBABILITY [PLACES] = '{
        159,
        165, 145,
        173, 148, 140,
        176, 155, 140, 135,
        180, 157, 141, 134, 130,
        254, 254, 254, 252, 249, 243, 230, 196, 177, 153, 140, 133, 130, 129
    };

    localparam int LOG_STEP [16] = '{0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 8};

    function automatic int zero_cost(input int probability);
        int top;
        logic [3:0] fraction;
        top = 7;
        while (probability < (1 << top)) begin
            top = top - 1;
        end
        fraction = 4'((probability << (7 - top)) >> 3);
        return 8 * (8 - top) - LOG_STEP[fraction];
    endfunction

    function automatic int pattern_cost(input int first, input int width, input int value);
        int cost;
        int probability;
        cost = 0;
        for (int place = 0; place < width; place++) begin
            probability = PROBABILITY[first + place];
            if (((value >> (width - 1 - place)) & 1) != 0) begin
                cost = cost + zero_cost(256 - probability);
            end else begin
                cost = cost + zero_cost(probability);
            end
        end
        return cost;
    endfunction

    // Table of every value of `width` bits starting at place `first`, entry v
    // in bits 9v+8 to 9v, with `offset` added.
    function automatic logic [32*9-1:0] cost_table(input int first, input int width, input int offset);
        logic [32*9-1:0] table_bits;
        table_bits = '0;
        for (int value = 0; value < (1 << width); value++) begin
            table_bits[9 * value +: 9] = 9'(pattern_cost(first, width, value) + offset);
        end
        return table_bits;
    endfunction

    localparam logic [32*9-1:0] CAT1_COST = cost_table(0, 1, SIGN_COST);
    localparam logic [32*9-1:0] CAT2_COST = cost_table(1, 2, SIGN_COST);
    localparam logic [32*9-1:0] CAT3_COST = cost_table(3, 3, SIGN_COST);
    localparam logic [32*9-1:0] CAT4_COST = cost_table(6, 4, SIGN_COST);
    localparam logic [32*9-1:0] CAT5_COST = cost_table(10, 5, SIGN_COST);
    localparam logic [32*9-1:0] CAT6_HIGH_COST = cost_table(15, 5, SIGN_COST);
    localparam logic [32*9-1:0] CAT6_MIDDLE_COST = cost_table(20, 5, 0);
    localparam logic [32*9-1:0] CAT6_LOW_COST = cost_table(25, 4, 0);

    always_comb begin
        high = 9'd0;
        if (token[1] || token[2] || token[3] || token[4]) high = 9'(SIGN_COST);
        if (token[5]) high = CAT1_COST[9 * 32'(extra[0]) +: 9];
        if (token[6]) high = CAT2_COST[9 * 32'(extra[1:0]) +: 9];
        if (token[7]) high = CAT3_COST[9 * 32'(extra[2:0]) +: 9];
        if (token[8]) high = CAT4_COST[9 * 32'(extra[3:0]) +: 9];
        if (token[9]) high = CAT5_COST[9 * 32'(extra[4:0]) +: 9];
        if (token[10]) high = CAT6_HIGH_COST[9 * 32'(extra[13:9]) +: 9];
    end

    assign middle = token[10] ? CAT6_MIDDLE_COST[9 * 32'(extra[8:4]) +: 9] : 9'd0;
    assign low = token[10] ? CAT6_LOW_COST[9 * 32'(extra[3:0]) +: 9] : 9'd0;

endmodule

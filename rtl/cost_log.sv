// Cost of a zero decision, c0(p), in eighths of a bit

module cost_log (
    input  logic [7:0] probability,
    output logic [6:0] cost
);

    logic [2:0] msb;
    logic [3:0] fraction;
    logic [2:0] step;

    // Highest set bit; 0 falls through as 1
    always_comb begin
        msb = 3'd0;
        for (int i = 1; i < 8; i++) begin
            if (probability[i]) begin
                msb = 3'(i);
            end
        end
    end

    // Four bits below the highest one
    always_comb begin
        case (msb)
            3'd7:    fraction = probability[6:3];
            3'd6:    fraction = probability[5:2];
            3'd5:    fraction = probability[4:1];
            3'd4:    fraction = probability[3:0];
            3'd3:    fraction = {probability[2:0], 1'b0};
            3'd2:    fraction = {probability[1:0], 2'b0};
            3'd1:    fraction = {probability[0], 3'b0};
            default: fraction = 4'd0;
        endcase
    end

    // 8 - round(8 * log2(1 + f / 16)), kept to three bits. The one value
    // that needs a fourth bit, 8 at f = 0, is folded into the octave below.
    always_comb begin
        case (fraction)
            4'd0:    step = 3'd0;
            4'd1:    step = 3'd7;
            4'd2:    step = 3'd7;
            4'd3:    step = 3'd6;
            4'd4:    step = 3'd5;
            4'd5:    step = 3'd5;
            4'd6:    step = 3'd4;
            4'd7:    step = 3'd4;
            4'd8:    step = 3'd3;
            4'd9:    step = 3'd3;
            4'd10:   step = 3'd2;
            4'd11:   step = 3'd2;
            4'd12:   step = 3'd2;
            4'd13:   step = 3'd1;
            4'd14:   step = 3'd1;
            default: step = 3'd0;
        endcase
    end

    // 8 * (8 - msb) - T[f] written as 8 * (7 - msb) + (8 - T[f])
    always_comb begin
        if (fraction == 4'd0) begin
            cost = {4'd8 - {1'b0, msb}, 3'd0};
        end else begin
            cost = {1'b0, ~msb, step};
        end
    end

endmodule

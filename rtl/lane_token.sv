// Token, energy class and extra-bit value of a level magnitude

module lane_token (
    input  logic [14:0] magnitude,
    output logic [10:0] token,
    output logic [2:0]  energy,
    output logic [13:0] extra
);

    // token one-hot, ZERO in bit 0 to CAT6 in bit 10
    assign token[0] = magnitude == 15'd0;
    assign token[1] = magnitude == 15'd1;
    assign token[2] = magnitude == 15'd2;
    assign token[3] = magnitude == 15'd3;
    assign token[4] = magnitude == 15'd4;
    assign token[5] = magnitude >= 15'd5 && magnitude <= 15'd6;
    assign token[6] = magnitude >= 15'd7 && magnitude <= 15'd10;
    assign token[7] = magnitude >= 15'd11 && magnitude <= 15'd18;
    assign token[8] = magnitude >= 15'd19 && magnitude <= 15'd34;
    assign token[9] = magnitude >= 15'd35 && magnitude <= 15'd66;
    assign token[10] = magnitude >= 15'd67;

    always_comb begin
        energy = 3'd5;
        if (token[0]) energy = 3'd0;
        if (token[1]) energy = 3'd1;
        if (token[2]) energy = 3'd2;
        if (token[3] || token[4]) energy = 3'd3;
        if (token[5] || token[6]) energy = 3'd4;
    end

    // The CAT6 subtraction runs beside the token decode, and the smaller
    // categories need only the low six bits.
    logic [13:0] large_extra;
    logic [5:0]  small_base;
    logic [5:0]  small_extra;

    assign large_extra = 14'(magnitude - 15'd67);

    always_comb begin
        small_base = 6'd0;
        if (token[5]) small_base = 6'd5;
        if (token[6]) small_base = 6'd7;
        if (token[7]) small_base = 6'd11;
        if (token[8]) small_base = 6'd19;
        if (token[9]) small_base = 6'd35;
    end

    assign small_extra = magnitude[5:0] - small_base;
    assign extra = token[10] ? large_extra : {8'd0, small_extra};

endmodule

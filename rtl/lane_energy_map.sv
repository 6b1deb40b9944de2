// Energy classes of the positions already coded in a lane's block
//
// Up to 16x16 the map is flops, written in stage P and read there by the next
// step. The 32x32 map is three register files banked by column mod 3, one word
// per row and a 3-bit field per column div 3, so the above and left reads use
// different banks. Those reads are issued in stage F, at the edge where the
// previous step writes, so that write is forwarded when it is the left
// neighbour.

module lane_energy_map #(
    parameter int SIZE_LOG2 = 2
) (
    input  logic                 clk,
    input  logic                 issue,
    input  logic [SIZE_LOG2-1:0] row,
    input  logic [SIZE_LOG2-1:0] column,
    input  logic                 write,
    input  logic [2:0]           energy,
    output logic [2:0]           above,
    output logic [2:0]           left
);

    logic [SIZE_LOG2-1:0] step_row;
    logic [SIZE_LOG2-1:0] step_column;
    logic [SIZE_LOG2-1:0] left_column;

    always_ff @(posedge clk) begin
        if (issue) begin
            step_row <= row;
            step_column <= column;
            left_column <= column - 1'b1;
        end
    end

    if (SIZE_LOG2 < 5) begin : g_flops

        logic [SIZE_LOG2-1:0] above_row;
        logic [2:0]           classes [1 << (2 * SIZE_LOG2)];

        always_ff @(posedge clk) begin
            if (issue) begin
                above_row <= row - 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (write) begin
                classes[{step_row, step_column}] <= energy;
            end
        end

        assign above = classes[{above_row, step_column}];
        assign left = classes[{step_row, left_column}];

    end else begin : g_banks

        localparam int FIELDS = 11;

        function automatic logic [1:0] bank_of(input logic [4:0] position);
            return 2'(position % 5'd3);
        endfunction

        function automatic logic [3:0] field_of(input logic [4:0] position);
            return 4'(position / 5'd3);
        endfunction

        // read addresses from the walker, in stage F
        logic [4:0] left_position;
        logic [1:0] above_bank;
        logic [1:0] left_bank;
        logic [4:0] read_address [3];
        logic [2:0] read_enable;

        assign left_position = column - 1'b1;
        assign above_bank = bank_of(column);
        assign left_bank = bank_of(left_position);

        for (genvar b = 0; b < 3; b++) begin : g_read
            assign read_enable[b] = issue && (above_bank == 2'(b) || left_bank == 2'(b));
            assign read_address[b] = (above_bank == 2'(b)) ? row - 1'b1 : row;
        end

        // The step's own bank and field are also those of its above neighbour.
        logic [1:0] step_bank;
        logic [3:0] step_field;
        logic [1:0] left_bank_q;
        logic [3:0] left_field;

        always_ff @(posedge clk) begin
            if (issue) begin
                step_bank <= above_bank;
                step_field <= field_of(column);
                left_bank_q <= left_bank;
                left_field <= field_of(left_position);
            end
        end

        // write in stage P
        logic [45:0] write_data;
        logic [45:0] write_mask;

        assign write_data = {13'd0, {FIELDS{energy}}};

        always_comb begin
            write_mask = '0;
            for (int f = 0; f < FIELDS; f++) begin
                if (step_field == 4'(f)) begin
                    write_mask[3 * f +: 3] = 3'b111;
                end
            end
        end

        logic [45:0] read_data [3];

        for (genvar b = 0; b < 3; b++) begin : g_bank
            regfile_32x46 u_bank (
                .clk          (clk),
                .write        (write && step_bank == 2'(b)),
                .write_address(step_row),
                .write_data   (write_data),
                .write_mask   (write_mask),
                .read         (read_enable[b]),
                .read_address (read_address[b]),
                .read_data    (read_data[b])
            );
        end

        // The previous step's write meets this step's read at one edge, so that
        // word is not used when the write was the left neighbour. In the
        // default scan the previous step is never the above neighbour.
        logic       written;
        logic [4:0] written_row;
        logic [4:0] written_column;
        logic [2:0] written_energy;

        always_ff @(posedge clk) begin
            written <= write;
            written_row <= step_row;
            written_column <= step_column;
            written_energy <= energy;
        end

        function automatic logic [2:0] class_at(input logic [1:0] bank, input logic [3:0] field,
                                                input logic [45:0] bank0, input logic [45:0] bank1,
                                                input logic [45:0] bank2);
            logic [45:0] word;
            logic [2:0]  result;
            word = (bank == 2'd1) ? bank1 : (bank == 2'd2) ? bank2 : bank0;
            result = '0;
            for (int f = 0; f < FIELDS; f++) begin
                if (field == 4'(f)) begin
                    result = word[3 * f +: 3];
                end
            end
            return result;
        endfunction

        logic [2:0] left_stored;

        assign above = class_at(step_bank, step_field, read_data[0], read_data[1], read_data[2]);
        assign left_stored = class_at(left_bank_q, left_field, read_data[0], read_data[1], read_data[2]);

        assign left = (written && written_row == step_row && written_column == left_column)
                    ? written_energy : left_stored;

    end

endmodule

// Scan walker: the position of a lane's next step in its block's scan

module lane_scan #(
    parameter int SIZE_LOG2 = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 step,
    input  logic                 restart,
    input  logic [1:0]           scan,
    output logic [SIZE_LOG2-1:0] row,
    output logic [SIZE_LOG2-1:0] column
);

    localparam logic [SIZE_LOG2-1:0] EDGE = '1;

    logic [SIZE_LOG2-1:0] next_row;
    logic [SIZE_LOG2-1:0] next_column;

    // next position in each scan
    always_comb begin
        next_row = row;
        next_column = column;
        case (scan)
            2'd1: begin
                if (row == EDGE) begin
                    next_row = '0;
                    next_column = column + 1'b1;
                end else begin
                    next_row = row + 1'b1;
                end
            end
            2'd2: begin
                if (column == EDGE) begin
                    next_row = row + 1'b1;
                    next_column = '0;
                end else begin
                    next_column = column + 1'b1;
                end
            end
            default: begin
                if (row == EDGE) begin
                    next_row = column + 1'b1;
                    next_column = EDGE;
                end else if (column == '0) begin
                    next_row = '0;
                    next_column = row + 1'b1;
                end else begin
                    next_row = row + 1'b1;
                    next_column = column - 1'b1;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n || (step && restart)) begin
            row <= '0;
            column <= '0;
        end else if (step) begin
            row <= next_row;
            column <= next_column;
        end
    end

endmodule

// One slice of the estimator: the four lanes of one group of streams

module rate_slice #(
    parameter int LEVEL_FIFO_DEPTH = 82
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   lvl_valid,
    input  logic [127:0] lvl_data,
    output logic [3:0]   lvl_ready,
    output logic [3:0]   blk_valid,
    output logic [127:0] blk_data,
    input  logic [3:0]   tbl_we,
    input  logic [7:0]   tbl_addr,
    input  logic [127:0] tbl_data,
    input  logic         lane_hold,
    output logic         idle,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    logic         rst_n_q;
    logic [3:0]   tbl_we_q;
    logic [7:0]   tbl_addr_q;
    logic [127:0] tbl_data_q;
    logic         hold_q;
    logic [3:0]   drained;

    // Last stage of the reset tree, so that the fanout starts at the port
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // Table writes and hold, one register set for all four lanes
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            tbl_we_q <= '0;
            hold_q <= 1'b0;
        end else begin
            tbl_we_q <= tbl_we;
            hold_q <= lane_hold;
        end
    end

    always_ff @(posedge clk) begin
        tbl_addr_q <= tbl_addr;
        tbl_data_q <= tbl_data;
    end

    // Idle only once the lanes have seen the hold, so that no lane takes a
    // first word after the table unit starts writing.
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            idle <= 1'b0;
        end else begin
            idle <= hold_q & (&drained);
        end
    end

    // Lanes
    rate_lane #(
        .SIZE_LOG2       (2),
        .LEVEL_FIFO_DEPTH(LEVEL_FIFO_DEPTH)
    ) u_lane0 (
        .clk      (clk),
        .rst_n    (rst_n_q),
        .lvl_valid(lvl_valid[0]),
        .lvl_data (lvl_data[31:0]),
        .lvl_ready(lvl_ready[0]),
        .blk_valid(blk_valid[0]),
        .blk_data (blk_data[31:0]),
        .tbl_we   (tbl_we_q[0]),
        .tbl_addr (tbl_addr_q),
        .tbl_data (tbl_data_q),
        .hold     (hold_q),
        .drained  (drained[0])
    );

    rate_lane #(
        .SIZE_LOG2       (3),
        .LEVEL_FIFO_DEPTH(LEVEL_FIFO_DEPTH)
    ) u_lane1 (
        .clk      (clk),
        .rst_n    (rst_n_q),
        .lvl_valid(lvl_valid[1]),
        .lvl_data (lvl_data[63:32]),
        .lvl_ready(lvl_ready[1]),
        .blk_valid(blk_valid[1]),
        .blk_data (blk_data[63:32]),
        .tbl_we   (tbl_we_q[1]),
        .tbl_addr (tbl_addr_q),
        .tbl_data (tbl_data_q),
        .hold     (hold_q),
        .drained  (drained[1])
    );

    rate_lane #(
        .SIZE_LOG2       (4),
        .LEVEL_FIFO_DEPTH(LEVEL_FIFO_DEPTH)
    ) u_lane2 (
        .clk      (clk),
        .rst_n    (rst_n_q),
        .lvl_valid(lvl_valid[2]),
        .lvl_data (lvl_data[95:64]),
        .lvl_ready(lvl_ready[2]),
        .blk_valid(blk_valid[2]),
        .blk_data (blk_data[95:64]),
        .tbl_we   (tbl_we_q[2]),
        .tbl_addr (tbl_addr_q),
        .tbl_data (tbl_data_q),
        .hold     (hold_q),
        .drained  (drained[2])
    );

    rate_lane #(
        .SIZE_LOG2       (5),
        .LEVEL_FIFO_DEPTH(LEVEL_FIFO_DEPTH)
    ) u_lane3 (
        .clk      (clk),
        .rst_n    (rst_n_q),
        .lvl_valid(lvl_valid[3]),
        .lvl_data (lvl_data[127:96]),
        .lvl_ready(lvl_ready[3]),
        .blk_valid(blk_valid[3]),
        .blk_data (blk_data[127:96]),
        .tbl_we   (tbl_we_q[3]),
        .tbl_addr (tbl_addr_q),
        .tbl_data (tbl_data_q),
        .hold     (hold_q),
        .drained  (drained[3])
    );

    // Assertion only. The check starts once rst_n_q has been low for four
    // edges in a row. Power-up values of the top's reset synchroniser and
    // tree can pulse rst_n_q low for up to three edges while the table bus
    // still carries random writes, and that must not count as a reset.
    /* verilator lint_off PROCASSINIT */
    logic [1:0] reset_edges = 2'd0;
    logic       reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (rst_n_q) begin
            reset_edges <= 2'd0;
        end else if (reset_edges != 2'd3) begin
            reset_edges <= reset_edges + 2'd1;
        end else begin
            reset_seen <= 1'b1;
        end
    end

    // Expansion may rewrite a cost table only while every lane is held and empty
    table_write_while_busy: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n_q)
        (|tbl_we_q) |-> (hold_q && (&drained)));

    // Chains are stitched in the layout
    assign scan_out = '0;

endmodule

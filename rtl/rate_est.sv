// VP9 coefficient rate estimator: four slices around the spine logic. Streams
// enter at the south pins and pass through ingress to their slice's lanes; the
// lanes' block rates are summed by candidate in rate_sum and leave one rate a
// cycle through egress. The table unit loads the lanes' cost tables over APB.

module rate_est (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [15:0]  lvl_valid,
    input  logic [511:0] lvl_data,
    output logic [15:0]  lvl_ready,
    output logic         rate_valid,
    output logic [31:0]  rate_data,
    input  logic         rate_ready,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [35:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [35:0]  scan_out
);

    localparam int SLICE_NW = 0;
    localparam int SLICE_SW = 1;
    localparam int SLICE_NE = 2;
    localparam int SLICE_SE = 3;

    // Resets
    localparam int BRANCH_INGRESS = 4;
    localparam int BRANCH_SUM = 5;
    localparam int BRANCH_TABLE_BUS = 6;

    logic       core_rst_n;
    logic       port_rst_n;
    logic       apb_rst_n;
    logic [6:0] branch_rst_n;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n_async(rst_n),
        .rst_n_sync (core_rst_n)
    );

    // The port registers take the core reset from a synchroniser of their
    // own beside the south pins, so that lvl_ready and rate_valid fall on
    // the first edge of a reset instead of after the tree.
    reset_sync u_port_reset_sync (
        .clk        (clk),
        .rst_n_async(rst_n),
        .rst_n_sync (port_rst_n)
    );

    reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .rst_n_async(presetn),
        .rst_n_sync (apb_rst_n)
    );

    reset_tree #(
        .BRANCHES(7),
        .STAGES  (2)
    ) u_reset_tree (
        .clk       (clk),
        .rst_n_sync(core_rst_n),
        .rst_n     (branch_rst_n)
    );

    // Table unit
    logic [3:0]   table_we;
    logic [7:0]   table_addr;
    logic [127:0] table_data;
    logic         table_hold;
    logic         streams_open;
    logic [3:0]   slice_idle;
    logic         ingress_empty;
    logic         sum_open;

    logic [3:0]   slice_idle_q;
    logic         ingress_empty_q;
    logic         sum_open_q;

    table_unit u_table_unit (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .pclk         (pclk),
        .presetn_sync (apb_rst_n),
        .scan_en      (scan_en),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .tbl_we       (table_we),
        .tbl_addr     (table_addr),
        .tbl_data     (table_data),
        .lane_hold    (table_hold),
        .slice_idle   (slice_idle_q),
        .ingress_empty(ingress_empty_q),
        .sum_open     (sum_open_q),
        .streams_open (streams_open)
    );

    // Table bus and hold, one stage between the table unit and the slices
    logic [3:0]   tbl_we_q;
    logic [7:0]   tbl_addr_q;
    logic [127:0] tbl_data_q;
    logic         lane_hold_q;

    always_ff @(posedge clk) begin
        if (!branch_rst_n[BRANCH_TABLE_BUS]) begin
            tbl_we_q <= '0;
            lane_hold_q <= 1'b0;
        end else begin
            tbl_we_q <= table_we;
            lane_hold_q <= table_hold;
        end
    end

    always_ff @(posedge clk) begin
        tbl_addr_q <= table_addr;
        tbl_data_q <= table_data;
    end

    // Idle and empty flags back to the table unit. All three take the same
    // one stage, so that a word or block rate moving from one unit to the
    // next is never missed by both flags in the same cycle.
    always_ff @(posedge clk) begin
        if (!branch_rst_n[BRANCH_TABLE_BUS]) begin
            slice_idle_q <= '0;
            ingress_empty_q <= 1'b0;
            sum_open_q <= 1'b1;
        end else begin
            slice_idle_q <= slice_idle;
            ingress_empty_q <= ingress_empty;
            sum_open_q <= sum_open;
        end
    end

    // Ingress
    logic [15:0]  slice_lvl_valid;
    logic [511:0] slice_lvl_data;
    logic [15:0]  slice_lvl_ready;

    ingress u_ingress (
        .clk          (clk),
        .rst_n        (branch_rst_n[BRANCH_INGRESS]),
        .rst_n_early  (port_rst_n),
        .streams_open (streams_open),
        .lvl_valid    (lvl_valid),
        .lvl_data     (lvl_data),
        .lvl_ready    (lvl_ready),
        .slice_valid  (slice_lvl_valid),
        .slice_data   (slice_lvl_data),
        .slice_ready  (slice_lvl_ready),
        .ingress_empty(ingress_empty)
    );

    // Slices
    logic [15:0]  blk_valid;
    logic [511:0] blk_data;

    rate_slice u_slice_nw (
        .clk      (clk),
        .rst_n    (branch_rst_n[SLICE_NW]),
        .lvl_valid(slice_lvl_valid[4 * SLICE_NW +: 4]),
        .lvl_data (slice_lvl_data[128 * SLICE_NW +: 128]),
        .lvl_ready(slice_lvl_ready[4 * SLICE_NW +: 4]),
        .blk_valid(blk_valid[4 * SLICE_NW +: 4]),
        .blk_data (blk_data[128 * SLICE_NW +: 128]),
        .tbl_we   (tbl_we_q),
        .tbl_addr (tbl_addr_q),
        .tbl_data (tbl_data_q),
        .lane_hold(lane_hold_q),
        .idle     (slice_idle[SLICE_NW]),
        .scan_en  (scan_en),
        .scan_in  (scan_in[4 + 8 * SLICE_NW +: 8]),
        .scan_out (scan_out[4 + 8 * SLICE_NW +: 8])
    );

    rate_slice u_slice_sw (
        .clk      (clk),
        .rst_n    (branch_rst_n[SLICE_SW]),
        .lvl_valid(slice_lvl_valid[4 * SLICE_SW +: 4]),
        .lvl_data (slice_lvl_data[128 * SLICE_SW +: 128]),
        .lvl_ready(slice_lvl_ready[4 * SLICE_SW +: 4]),
        .blk_valid(blk_valid[4 * SLICE_SW +: 4]),
        .blk_data (blk_data[128 * SLICE_SW +: 128]),
        .tbl_we   (tbl_we_q),
        .tbl_addr (tbl_addr_q),
        .tbl_data (tbl_data_q),
        .lane_hold(lane_hold_q),
        .idle     (slice_idle[SLICE_SW]),
        .scan_en  (scan_en),
        .scan_in  (scan_in[4 + 8 * SLICE_SW +: 8]),
        .scan_out (scan_out[4 + 8 * SLICE_SW +: 8])
    );

    rate_slice u_slice_ne (
        .clk      (clk),
        .rst_n    (branch_rst_n[SLICE_NE]),
        .lvl_valid(slice_lvl_valid[4 * SLICE_NE +: 4]),
        .lvl_data (slice_lvl_data[128 * SLICE_NE +: 128]),
        .lvl_ready(slice_lvl_ready[4 * SLICE_NE +: 4]),
        .blk_valid(blk_valid[4 * SLICE_NE +: 4]),
        .blk_data (blk_data[128 * SLICE_NE +: 128]),
        .tbl_we   (tbl_we_q),
        .tbl_addr (tbl_addr_q),
        .tbl_data (tbl_data_q),
        .lane_hold(lane_hold_q),
        .idle     (slice_idle[SLICE_NE]),
        .scan_en  (scan_en),
        .scan_in  (scan_in[4 + 8 * SLICE_NE +: 8]),
        .scan_out (scan_out[4 + 8 * SLICE_NE +: 8])
    );

    rate_slice u_slice_se (
        .clk      (clk),
        .rst_n    (branch_rst_n[SLICE_SE]),
        .lvl_valid(slice_lvl_valid[4 * SLICE_SE +: 4]),
        .lvl_data (slice_lvl_data[128 * SLICE_SE +: 128]),
        .lvl_ready(slice_lvl_ready[4 * SLICE_SE +: 4]),
        .blk_valid(blk_valid[4 * SLICE_SE +: 4]),
        .blk_data (blk_data[128 * SLICE_SE +: 128]),
        .tbl_we   (tbl_we_q),
        .tbl_addr (tbl_addr_q),
        .tbl_data (tbl_data_q),
        .lane_hold(lane_hold_q),
        .idle     (slice_idle[SLICE_SE]),
        .scan_en  (scan_en),
        .scan_in  (scan_in[4 + 8 * SLICE_SE +: 8]),
        .scan_out (scan_out[4 + 8 * SLICE_SE +: 8])
    );

    // Candidate sums and egress
    logic        sum_valid;
    logic [31:0] sum_data;
    logic        sum_ready;

    rate_sum u_rate_sum (
        .clk       (clk),
        .rst_n     (branch_rst_n[BRANCH_SUM]),
        .blk_valid (blk_valid),
        .blk_data  (blk_data),
        .rate_valid(sum_valid),
        .rate_data (sum_data),
        .rate_ready(sum_ready),
        .sum_open  (sum_open)
    );

    egress u_egress (
        .clk        (clk),
        .rst_n      (port_rst_n),
        .in_valid   (sum_valid),
        .in_data    (sum_data),
        .in_ready   (sum_ready),
        .rate_valid (rate_valid),
        .rate_data  (rate_data),
        .rate_ready (rate_ready)
    );

    // Chains 0 to 3 are stitched in the layout
    assign scan_out[3:0] = '0;

endmodule

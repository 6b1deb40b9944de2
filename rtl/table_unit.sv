// Table unit: APB registers on pclk, the command crossing, the probability and
// Pareto tables, and the expansion that writes the lane cost tables.

module table_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn_sync,
    input  logic         scan_en,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // Lane tables and expansion handshake
    output logic [3:0]   tbl_we,
    output logic [7:0]   tbl_addr,
    output logic [127:0] tbl_data,
    output logic         lane_hold,
    input  logic [3:0]   slice_idle,
    input  logic         ingress_empty,
    input  logic         sum_open,
    output logic         streams_open
);

    // Crossing
    logic         request;
    logic [2:0]   request_opcode;
    logic [7:0]   request_address;
    logic [127:0] stage;
    logic         down_echo;
    logic         acknowledge;
    logic         busy;
    logic         error;
    logic [127:0] result;
    logic         core_down;
    logic         tables_valid;
    logic         frame;

    apb_regs u_apb_regs (
        .pclk           (pclk),
        .presetn_sync   (presetn_sync),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .request        (request),
        .request_opcode (request_opcode),
        .request_address(request_address),
        .stage          (stage),
        .down_echo      (down_echo),
        .acknowledge    (acknowledge),
        .busy           (busy),
        .error          (error),
        .result         (result),
        .core_down      (core_down),
        .tables_valid   (tables_valid),
        .frame          (frame)
    );

    // Core side
    logic         command_prob;
    logic         command_pareto;
    logic         command_write;
    logic [7:0]   command_address;
    logic [127:0] prob_data;
    logic [63:0]  pareto_data;
    logic         expand_clock;
    logic         expand_start;
    logic         expand_done;

    table_ctrl u_table_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .request        (request),
        .request_opcode (request_opcode),
        .request_address(request_address),
        .presetn_sync   (presetn_sync),
        .down_echo      (down_echo),
        .acknowledge    (acknowledge),
        .busy           (busy),
        .error          (error),
        .result         (result),
        .core_down      (core_down),
        .tables_valid   (tables_valid),
        .frame          (frame),
        .command_prob   (command_prob),
        .command_pareto (command_pareto),
        .command_write  (command_write),
        .command_address(command_address),
        .prob_data      (prob_data),
        .pareto_data    (pareto_data),
        .expand_clock   (expand_clock),
        .expand_start   (expand_start),
        .expand_done    (expand_done),
        .lane_hold      (lane_hold),
        .slice_idle     (slice_idle),
        .ingress_empty  (ingress_empty),
        .sum_open       (sum_open),
        .streams_open   (streams_open)
    );

    // Tables
    logic       expand_prob;
    logic [7:0] expand_prob_address;
    logic       expand_pareto;
    logic [7:0] expand_pareto_address;

    table_store u_table_store (
        .clk                  (clk),
        .command_prob         (command_prob),
        .command_pareto       (command_pareto),
        .command_write        (command_write),
        .command_address      (command_address),
        .write_data           (stage),
        .expand_prob          (expand_prob),
        .expand_prob_address  (expand_prob_address),
        .expand_pareto        (expand_pareto),
        .expand_pareto_address(expand_pareto_address),
        .prob_data            (prob_data),
        .pareto_data          (pareto_data)
    );

    // Expansion, clocked only while it runs. The gate also opens during core
    // reset, because the expansion flops reset synchronously.
    logic expand_clk;

    clock_gate u_expand_gate (
        .clk        (clk),
        .enable     (expand_clock | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (expand_clk)
    );

    cost_expand u_cost_expand (
        .clk           (expand_clk),
        .rst_n         (rst_n),
        .start         (expand_start),
        .frame         (command_address[0]),
        .prob_read     (expand_prob),
        .prob_address  (expand_prob_address),
        .prob_data     (prob_data),
        .pareto_read   (expand_pareto),
        .pareto_address(expand_pareto_address),
        .pareto_data   (pareto_data),
        .tbl_we        (tbl_we),
        .tbl_addr      (tbl_addr),
        .tbl_data      (tbl_data),
        .done          (expand_done)
    );

endmodule

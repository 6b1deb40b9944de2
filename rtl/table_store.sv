// Probability and Pareto tables, shared by the APB commands and expansion

module table_store (
    input  logic         clk,
    input  logic         command_prob,
    input  logic         command_pareto,
    input  logic         command_write,
    input  logic [7:0]   command_address,
    input  logic [127:0] write_data,
    input  logic         expand_prob,
    input  logic [7:0]   expand_prob_address,
    input  logic         expand_pareto,
    input  logic [7:0]   expand_pareto_address,
    output logic [127:0] prob_data,
    output logic [63:0]  pareto_data
);

    // Commands and expansion never overlap, because the APB side runs one
    // command at a time, so the expansion request alone steers the address.
    sram_256x128 u_prob (
        .clk       (clk),
        .enable    (command_prob | expand_prob),
        .write     (command_write),
        .address   (expand_prob ? expand_prob_address : command_address),
        .write_data(write_data),
        .read_data (prob_data)
    );

    sram_256x64 u_pareto (
        .clk       (clk),
        .enable    (command_pareto | expand_pareto),
        .write     (command_write),
        .address   (expand_pareto ? expand_pareto_address : command_address),
        .write_data(write_data[63:0]),
        .read_data (pareto_data)
    );

endmodule

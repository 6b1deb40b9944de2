// Two-port 32x46 register file with a bit write mask, both ports on clk

module regfile_32x46 (
    input  logic        clk,
    input  logic        write,
    input  logic [4:0]  write_address,
    input  logic [45:0] write_data,
    input  logic [45:0] write_mask,
    input  logic        read,
    input  logic [4:0]  read_address,
    output logic [45:0] read_data
);

    fakeregfile_32x46 u_macro (
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule

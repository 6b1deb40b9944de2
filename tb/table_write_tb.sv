`timescale 1ns / 1ps

// Bad input for the slice: a cost table write while a lane is inside a block

module table_write_tb;

    localparam real CLK_PERIOD = 0.84175;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [3:0]   lvl_valid = '0;
    logic [127:0] lvl_data = '0;
    logic [3:0]   lvl_ready;
    logic [3:0]   blk_valid;
    logic [127:0] blk_data;
    logic [3:0]   tbl_we = '0;
    logic [7:0]   tbl_addr = '0;
    logic [127:0] tbl_data = '0;
    logic         lane_hold = 1'b0;
    logic         idle;
    logic [7:0]   scan_out;

    rate_slice dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .lvl_valid(lvl_valid),
        .lvl_data (lvl_data),
        .lvl_ready(lvl_ready),
        .blk_valid(blk_valid),
        .blk_data (blk_data),
        .tbl_we   (tbl_we),
        .tbl_addr (tbl_addr),
        .tbl_data (tbl_data),
        .lane_hold(lane_hold),
        .idle     (idle),
        .scan_en  (1'b0),
        .scan_in  (8'd0),
        .scan_out (scan_out)
    );

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    int failures = 0;

    task automatic cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    initial begin
        // Reset
        cycles(6);
        rst_n = 1'b1;
        cycles(4);

        // First three levels of a full 8x8 block on lane 1, then the hold
        for (int i = 0; i < 3; i++) begin
            lvl_valid = 4'b0010;
            lvl_data = {64'd0, 32'(i + 1), 32'd0};
            @(posedge clk);
            if (lvl_ready[1] !== 1'b1) begin
                $display("FAIL stimulus: lane 1 refused level %0d", i);
                failures++;
            end
            @(negedge clk);
        end
        lvl_valid = '0;
        lane_hold = 1'b1;
        cycles(12);
        if (idle !== 1'b0) begin
            $display("FAIL stimulus: idle is %b with lane 1 inside a block", idle);
            failures++;
        end

        // The write that the slice must never see
        $display("table word written on lane 1 under the hold, idle %b", idle);
        tbl_we = 4'b0010;
        tbl_addr = 8'h2a;
        tbl_data = {8{16'h1234}};
        cycles(1);
        tbl_we = '0;
        cycles(6);

        if (failures == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule

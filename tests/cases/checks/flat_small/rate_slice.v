// Slice of the small flat timing case: one scan flop between its pins, behind a clock buffer
module rate_slice (clk, scan_en, scan_in, lvl_data, scan_out, blk_data);
  input clk;
  input scan_en;
  input scan_in;
  input lvl_data;
  output scan_out;
  output blk_data;

  wire clk_in;
  wire level_n;

  BUFx2_ASAP7_75t_R clock_in (.A(clk), .Y(clk_in));
  SDFHx1_ASAP7_75t_R level_q (.CLK(clk_in), .D(lvl_data), .SE(scan_en), .SI(scan_in), .QN(level_n));
  INVx1_ASAP7_75t_R data_out (.A(level_n), .Y(blk_data));
  INVx1_ASAP7_75t_R scan_out_buffer (.A(level_n), .Y(scan_out));
endmodule

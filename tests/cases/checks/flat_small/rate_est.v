// Top of the small flat timing case: a clock buffer, and an ingress and an egress flop around four slices in a
// row, with no memory
module rate_est (clk, scan_en, scan_in, lvl_data, scan_out, rate_data);
  input clk;
  input scan_en;
  input scan_in;
  input lvl_data;
  output scan_out;
  output rate_data;

  wire clk_root;
  wire ingress_n;
  wire ingress_scan;
  wire nw_data;
  wire nw_scan;
  wire sw_data;
  wire sw_scan;
  wire ne_data;
  wire ne_scan;
  wire se_data;
  wire se_scan;
  wire egress_n;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
  SDFHx1_ASAP7_75t_R ingress_q (.CLK(clk_root), .D(lvl_data), .SE(scan_en), .SI(scan_in), .QN(ingress_n));
  INVx1_ASAP7_75t_R scan_in_buffer (.A(ingress_n), .Y(ingress_scan));
  rate_slice u_slice_nw (.clk(clk_root), .scan_en(scan_en), .scan_in(ingress_scan), .lvl_data(ingress_n),
    .scan_out(nw_scan), .blk_data(nw_data));
  rate_slice u_slice_sw (.clk(clk_root), .scan_en(scan_en), .scan_in(nw_scan), .lvl_data(nw_data),
    .scan_out(sw_scan), .blk_data(sw_data));
  rate_slice u_slice_ne (.clk(clk_root), .scan_en(scan_en), .scan_in(sw_scan), .lvl_data(sw_data),
    .scan_out(ne_scan), .blk_data(ne_data));
  rate_slice u_slice_se (.clk(clk_root), .scan_en(scan_en), .scan_in(ne_scan), .lvl_data(ne_data),
    .scan_out(se_scan), .blk_data(se_data));
  SDFHx1_ASAP7_75t_R egress_q (.CLK(clk_root), .D(se_data), .SE(scan_en), .SI(se_scan), .QN(egress_n));
  INVx1_ASAP7_75t_R rate_out (.A(egress_n), .Y(rate_data));
  INVx1_ASAP7_75t_R scan_out_buffer (.A(egress_n), .Y(scan_out));
endmodule

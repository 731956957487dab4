module l15_bank (clk,
    scan_en,
    req_valid,
    rsp_valid,
    scan_in,
    scan_out);
  input clk;
  input scan_en;
  input req_valid;
  output rsp_valid;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clk_leaf;
  wire clk_gated;
  wire low;
  wire f0_q;
  wire f0_b;
  wire f1_q;
  wire g0_q;
  wire g0_n;
  wire g1_q;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_leaf));
  ICGx2_ASAP7_75t_R \u_fill_gate.u_cell  (.CLK(clk_leaf),
    .ENA(low),
    .SE(scan_en),
    .GCLK(clk_gated));
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  SDFHx1_ASAP7_75t_R \u_pipe.valid[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(req_valid),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(f0_q));
  BUFx2_ASAP7_75t_R hold_buffer (.A(f0_q),
    .Y(f0_b));
  SDFHx1_ASAP7_75t_R \u_pipe.valid[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(f0_q),
    .SE(scan_en),
    .SI(f0_b),
    .QN(f1_q));
  SDFHx1_ASAP7_75t_R \u_pipe.valid[2]$_DFF_P_  (.CLK(clk_leaf),
    .D(f1_q),
    .SE(scan_en),
    .SI(f1_q),
    .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R \u_fill.data[0]$_DFFE_PP_  (.CLK(clk_gated),
    .D(req_valid),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(g0_q));
  INVx1_ASAP7_75t_R scan_inverter (.A(g0_q),
    .Y(g0_n));
  SDFHx1_ASAP7_75t_R \u_fill.data[1]$_DFFE_PP_  (.CLK(clk_gated),
    .D(g0_q),
    .SE(scan_en),
    .SI(g0_n),
    .QN(g1_q));
  BUFx2_ASAP7_75t_R output_buffer (.A(g1_q),
    .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R rsp_buffer (.A(g1_q),
    .Y(rsp_valid));
  fakeram7_64x28 \u_tag0.u_macro  (.clk(clk_leaf),
    .ce_in(low),
    .we_in(low),
    .addr_in({low, low, low, low, low, low}));
endmodule

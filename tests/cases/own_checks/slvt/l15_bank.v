module l15_bank (clk,
    req_valid,
    rsp_valid);
  input clk;
  input req_valid;
  output rsp_valid;

  wire req_q;
  wire req_fast;
  wire rsp_q;

  DFFHQNx1_ASAP7_75t_R req_flop (.CLK(clk),
    .D(req_valid),
    .QN(req_q));
  BUFx2_ASAP7_75t_SL fast_buffer (.A(req_q),
    .Y(req_fast));
  DFFHQNx1_ASAP7_75t_L rsp_flop (.CLK(clk),
    .D(req_fast),
    .QN(rsp_q));
  BUFx4_ASAP7_75t_SL out_buffer (.A(rsp_q),
    .Y(rsp_valid));
  TAPCELL_ASAP7_75t_R tap_0 ();
  fakeram7_64x28 \u_tag0.u_macro  (.clk(clk));
endmodule

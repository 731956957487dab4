module l15_bank (clk,
    req_valid,
    rsp_valid);
  input clk;
  input req_valid;
  output rsp_valid;

  wire clk_leaf;
  wire req_in;
  wire req_hold1;
  wire req_hold2;
  wire req_q;
  wire req_b1;
  wire req_b2;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_leaf));
  BUFx2_ASAP7_75t_R input_buffer (.A(req_valid),
    .Y(req_in));
  BUFx2_ASAP7_75t_R hold_buffer1 (.A(req_in),
    .Y(req_hold1));
  BUFx2_ASAP7_75t_R hold_buffer2 (.A(req_hold1),
    .Y(req_hold2));
  DFFHQNx1_ASAP7_75t_R req_flop (.CLK(clk_leaf),
    .D(req_hold2),
    .QN(req_q));
  BUFx2_ASAP7_75t_R data_buffer1 (.A(req_q),
    .Y(req_b1));
  BUFx2_ASAP7_75t_R data_buffer2 (.A(req_b1),
    .Y(req_b2));
  DFFHQNx1_ASAP7_75t_R rsp_flop (.CLK(clk_leaf),
    .D(req_b2),
    .QN(rsp_valid));
  fakeram7_64x28 \u_tag0.u_macro  (.clk(clk_leaf));
endmodule

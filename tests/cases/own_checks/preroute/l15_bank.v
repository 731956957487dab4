module l15_bank (clk,
    req_valid,
    rsp_valid);
  input clk;
  input req_valid;
  output rsp_valid;

  wire req_q;
  wire req_far;
  wire rsp_q;

  DFFHQNx1_ASAP7_75t_R req_flop (.CLK(clk),
    .D(req_valid),
    .QN(req_q));
  BUFx2_ASAP7_75t_R far_buffer (.A(req_q),
    .Y(req_far));
  DFFHQNx1_ASAP7_75t_R rsp_flop (.CLK(clk),
    .D(req_far),
    .QN(rsp_q));
  BUFx2_ASAP7_75t_R out_buffer (.A(rsp_q),
    .Y(rsp_valid));
endmodule

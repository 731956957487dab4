module l15 (clk,
    scan_en,
    core0_req_valid,
    core0_rsp_valid);
  input clk;
  input scan_en;
  input core0_req_valid;
  output core0_rsp_valid;

  wire clk_root;
  wire clk_east;
  wire request;
  wire hop0;
  wire hop1;
  wire hop2;
  wire hop3;
  wire response;

  BUFx4_ASAP7_75t_R clock_root (.A(clk),
    .Y(clk_root));
  BUFx4_ASAP7_75t_R clock_east (.A(clk),
    .Y(clk_east));
  SDFHx1_ASAP7_75t_R port_flop (.CLK(clk_root),
    .D(core0_req_valid),
    .SE(scan_en),
    .SI(core0_req_valid),
    .QN(request));
  l15_bank u_bank0 (.clk(clk_root),
    .req_valid(request),
    .rsp_valid(hop0));
  l15_bank u_bank1 (.clk(clk_root),
    .req_valid(hop0),
    .rsp_valid(hop1));
  l15_bank u_bank2 (.clk(clk_root),
    .req_valid(hop1),
    .rsp_valid(hop2));
  l15_bank u_bank3 (.clk(clk_east),
    .req_valid(hop2),
    .rsp_valid(hop3));
  SDFHx1_ASAP7_75t_R response_flop (.CLK(clk_root),
    .D(hop3),
    .SE(scan_en),
    .SI(request),
    .QN(response));
  BUFx2_ASAP7_75t_R output_buffer (.A(response),
    .Y(core0_rsp_valid));
endmodule

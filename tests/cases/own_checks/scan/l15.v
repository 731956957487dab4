module l15 (clk,
    pclk,
    scan_en,
    test_mode,
    core0_req_valid,
    core0_rsp_valid,
    scan_in,
    scan_out);
  input clk;
  input pclk;
  input scan_en;
  input test_mode;
  input core0_req_valid;
  output core0_rsp_valid;
  input [8:0] scan_in;
  output [8:0] scan_out;

  wire clk_root;
  wire pclk_root;
  wire hop0;
  wire hop1;
  wire hop2;
  wire hop3;
  wire apb_q0;
  wire apb_q1;

  BUFx4_ASAP7_75t_R clock_root (.A(clk),
    .Y(clk_root));
  BUFx4_ASAP7_75t_R apb_clock_root (.A(pclk),
    .Y(pclk_root));
  l15_bank u_bank0 (.clk(clk_root),
    .scan_en(scan_en),
    .req_valid(core0_req_valid),
    .rsp_valid(hop0),
    .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({scan_out[1], scan_out[0]}));
  l15_bank u_bank1 (.clk(clk_root),
    .scan_en(scan_en),
    .req_valid(hop0),
    .rsp_valid(hop1),
    .scan_in({scan_in[3], scan_in[2]}),
    .scan_out({scan_out[3], scan_out[2]}));
  l15_bank u_bank2 (.clk(clk_root),
    .scan_en(scan_en),
    .req_valid(hop1),
    .rsp_valid(hop2),
    .scan_in({scan_in[5], scan_in[4]}),
    .scan_out({scan_out[5], scan_out[4]}));
  l15_bank u_bank3 (.clk(clk_root),
    .scan_en(scan_en),
    .req_valid(hop2),
    .rsp_valid(hop3),
    .scan_in({scan_in[7], scan_in[6]}),
    .scan_out({scan_out[7], scan_out[6]}));
  SDFHx1_ASAP7_75t_R \u_apb_slave.write_data[0]$_DFF_P_  (.CLK(pclk_root),
    .D(hop3),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(apb_q0));
  SDFHx1_ASAP7_75t_R \u_apb_slave.write_data[1]$_DFF_P_  (.CLK(pclk_root),
    .D(apb_q0),
    .SE(scan_en),
    .SI(apb_q0),
    .QN(apb_q1));
  assign scan_out[8] = apb_q1;
  BUFx2_ASAP7_75t_R output_buffer (.A(apb_q1),
    .Y(core0_rsp_valid));
endmodule

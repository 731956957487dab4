// ============================================================================
// reset_x_bench.sv
// Top netlist through both resets from an unknown state
// ============================================================================

`timescale 1ps/1ps

module reset_x_bench;

  // ----------------------------------------------------------------------------
  // Clocks and reset lengths
  // ----------------------------------------------------------------------------

  localparam int CLK_LOW        = 454;
  localparam int CLK_HIGH       = 455;
  localparam int PCLK_HALF      = 5000;
  localparam int PCLK_PHASE     = 1300;
  localparam int RST_CYCLES     = 16;
  localparam int PRESET_CYCLES  = 4;
  localparam int RUN_CYCLES     = 48;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;
  int   cycle   = 0;

  always begin
    #CLK_LOW  clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  // The APB clock runs off the core clock's grid, as it does in the cluster.
  initial begin
    #PCLK_PHASE;
    forever #PCLK_HALF pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------------

  wire         core0_req_ready, core1_req_ready, core2_req_ready, core3_req_ready;
  wire         core4_req_ready, core5_req_ready, core6_req_ready, core7_req_ready;
  wire         core0_rsp_valid, core1_rsp_valid, core2_rsp_valid, core3_rsp_valid;
  wire         core4_rsp_valid, core5_rsp_valid, core6_rsp_valid, core7_rsp_valid;
  wire         core0_rsp_err,   core1_rsp_err,   core2_rsp_err,   core3_rsp_err;
  wire         core4_rsp_err,   core5_rsp_err,   core6_rsp_err,   core7_rsp_err;
  wire [5:0]   core0_rsp_tag,   core1_rsp_tag,   core2_rsp_tag,   core3_rsp_tag;
  wire [5:0]   core4_rsp_tag,   core5_rsp_tag,   core6_rsp_tag,   core7_rsp_tag;
  wire [127:0] core0_rsp_data,  core1_rsp_data,  core2_rsp_data,  core3_rsp_data;
  wire [127:0] core4_rsp_data,  core5_rsp_data,  core6_rsp_data,  core7_rsp_data;
  wire         axi_arvalid, axi_rready;
  wire [39:0]  axi_araddr;
  wire [5:0]   axi_arid;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire [3:0]   axi_arcache;
  wire [2:0]   axi_arprot;
  wire [31:0]  prdata;
  wire         pready, pslverr;
  wire [20:0]  scan_out;

  l15 dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .core0_req_valid  (1'b0), .core0_req_ready (core0_req_ready), .core0_req_addr (36'b0),
    .core0_req_tag    (6'b0), .core0_req_slot  (2'b0),            .core0_rsp_valid(core0_rsp_valid),
    .core0_rsp_tag    (core0_rsp_tag), .core0_rsp_data (core0_rsp_data), .core0_rsp_err(core0_rsp_err),
    .core0_rsp_credit (1'b0),
    .core1_req_valid  (1'b0), .core1_req_ready (core1_req_ready), .core1_req_addr (36'b0),
    .core1_req_tag    (6'b0), .core1_req_slot  (2'b0),            .core1_rsp_valid(core1_rsp_valid),
    .core1_rsp_tag    (core1_rsp_tag), .core1_rsp_data (core1_rsp_data), .core1_rsp_err(core1_rsp_err),
    .core1_rsp_credit (1'b0),
    .core2_req_valid  (1'b0), .core2_req_ready (core2_req_ready), .core2_req_addr (36'b0),
    .core2_req_tag    (6'b0), .core2_req_slot  (2'b0),            .core2_rsp_valid(core2_rsp_valid),
    .core2_rsp_tag    (core2_rsp_tag), .core2_rsp_data (core2_rsp_data), .core2_rsp_err(core2_rsp_err),
    .core2_rsp_credit (1'b0),
    .core3_req_valid  (1'b0), .core3_req_ready (core3_req_ready), .core3_req_addr (36'b0),
    .core3_req_tag    (6'b0), .core3_req_slot  (2'b0),            .core3_rsp_valid(core3_rsp_valid),
    .core3_rsp_tag    (core3_rsp_tag), .core3_rsp_data (core3_rsp_data), .core3_rsp_err(core3_rsp_err),
    .core3_rsp_credit (1'b0),
    .core4_req_valid  (1'b0), .core4_req_ready (core4_req_ready), .core4_req_addr (36'b0),
    .core4_req_tag    (6'b0), .core4_req_slot  (2'b0),            .core4_rsp_valid(core4_rsp_valid),
    .core4_rsp_tag    (core4_rsp_tag), .core4_rsp_data (core4_rsp_data), .core4_rsp_err(core4_rsp_err),
    .core4_rsp_credit (1'b0),
    .core5_req_valid  (1'b0), .core5_req_ready (core5_req_ready), .core5_req_addr (36'b0),
    .core5_req_tag    (6'b0), .core5_req_slot  (2'b0),            .core5_rsp_valid(core5_rsp_valid),
    .core5_rsp_tag    (core5_rsp_tag), .core5_rsp_data (core5_rsp_data), .core5_rsp_err(core5_rsp_err),
    .core5_rsp_credit (1'b0),
    .core6_req_valid  (1'b0), .core6_req_ready (core6_req_ready), .core6_req_addr (36'b0),
    .core6_req_tag    (6'b0), .core6_req_slot  (2'b0),            .core6_rsp_valid(core6_rsp_valid),
    .core6_rsp_tag    (core6_rsp_tag), .core6_rsp_data (core6_rsp_data), .core6_rsp_err(core6_rsp_err),
    .core6_rsp_credit (1'b0),
    .core7_req_valid  (1'b0), .core7_req_ready (core7_req_ready), .core7_req_addr (36'b0),
    .core7_req_tag    (6'b0), .core7_req_slot  (2'b0),            .core7_rsp_valid(core7_rsp_valid),
    .core7_rsp_tag    (core7_rsp_tag), .core7_rsp_data (core7_rsp_data), .core7_rsp_err(core7_rsp_err),
    .core7_rsp_credit (1'b0),
    .draw_done        (4'b0),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b0),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rdata        (256'b0),
    .axi_rid          (6'b0),
    .axi_rresp        (2'b0),
    .axi_rlast        (1'b0),
    .paddr            (12'b0),
    .psel             (1'b0),
    .penable          (1'b0),
    .pwrite           (1'b0),
    .pwdata           (32'b0),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (21'b0),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Observation
  // ----------------------------------------------------------------------------

  wire [27:0] control = {
    core0_req_ready, core0_rsp_valid, core0_rsp_err,
    core1_req_ready, core1_rsp_valid, core1_rsp_err,
    core2_req_ready, core2_rsp_valid, core2_rsp_err,
    core3_req_ready, core3_rsp_valid, core3_rsp_err,
    core4_req_ready, core4_rsp_valid, core4_rsp_err,
    core5_req_ready, core5_rsp_valid, core5_rsp_err,
    core6_req_ready, core6_rsp_valid, core6_rsp_err,
    core7_req_ready, core7_rsp_valid, core7_rsp_err,
    axi_arvalid, axi_rready, pready, pslverr
  };

  wire [1023:0] core_data  = {core0_rsp_data, core1_rsp_data, core2_rsp_data, core3_rsp_data,
                              core4_rsp_data, core5_rsp_data, core6_rsp_data, core7_rsp_data};
  wire [47:0]   core_tags  = {core0_rsp_tag, core1_rsp_tag, core2_rsp_tag, core3_rsp_tag,
                              core4_rsp_tag, core5_rsp_tag, core6_rsp_tag, core7_rsp_tag};
  wire [63:0]   axi_fields = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst,
                              axi_arcache, axi_arprot};

  // Samples fall mid-cycle, half a period after the edge that they follow.
  always @(negedge clk)
    $display("sample %0d %0d %b %b %b", cycle, $time, rst_n, presetn, control);

  task automatic unknown_bits(string name, logic [1023:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    $display("data %s %0d %0d", name, count, width);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    $display("columns core0_req_ready core0_rsp_valid core0_rsp_err core1_req_ready core1_rsp_valid",
             " core1_rsp_err core2_req_ready core2_rsp_valid core2_rsp_err core3_req_ready",
             " core3_rsp_valid core3_rsp_err core4_req_ready core4_rsp_valid core4_rsp_err",
             " core5_req_ready core5_rsp_valid core5_rsp_err core6_req_ready core6_rsp_valid",
             " core6_rsp_err core7_req_ready core7_rsp_valid core7_rsp_err axi_arvalid axi_rready",
             " pready pslverr");
    #1 $display("start %0d %b", $time, control);

    // Assertion
    @(posedge clk);
    #(CLK_HIGH / 2);
    rst_n   = 1'b0;
    presetn = 1'b0;
    $display("event rst_n 0 %0d %0d", $time, cycle);
    $display("event presetn 0 %0d %0d", $time, cycle);

    // Releases, each after its minimum low time
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_HIGH / 2);
        rst_n = 1'b1;
        $display("event rst_n 1 %0d %0d", $time, cycle);
      end
      begin
        #(PRESET_CYCLES * 2 * PCLK_HALF);
        presetn = 1'b1;
        $display("event presetn 1 %0d %0d", $time, cycle);
      end
    join

    // Run on, then count unknown data bits
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    unknown_bits("coreN_rsp_data", core_data, 1024);
    unknown_bits("coreN_rsp_tag", core_tags, 48);
    unknown_bits("axi_ar_fields", axi_fields, 64);
    unknown_bits("prdata", prdata, 32);
    unknown_bits("scan_out", scan_out, 21);
    $display("done %0d %0d", cycle, $time);
    $finish;
  end

endmodule

// ============================================================================
// l15_tb_monitor.sv
// Reset, release and unknown-value checks on the top outputs
// ============================================================================

module l15_tb_monitor
  import l15_tb_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic [7:0]   req_ready,
  input  logic [7:0]   rsp_valid,
  input  logic [7:0]   rsp_err,
  input  logic         axi_arvalid,
  input  logic         axi_rready,
  input  logic         pready,
  input  logic         pslverr
);

  localparam int RELEASE_EDGES = 8;

  bit  was_in_reset  = 1'b1;
  bit  watching      = 1'b0;
  int  edges         = 0;
  int  rise_edge     [CORES + 1];

  // ==========================================================================
  // Core domain
  // ==========================================================================

  function automatic void check_core_reset(string when);
    if (req_ready !== 8'd0) begin
      fail($sformatf("ready %b during core reset (%s)", req_ready, when));
    end
    if (rsp_valid !== 8'd0) begin
      fail($sformatf("response valid %b during core reset (%s)", rsp_valid, when));
    end
    if (axi_arvalid !== 1'b0) begin
      fail($sformatf("ARVALID %b during core reset (%s)", axi_arvalid, when));
    end
    if (axi_rready !== 1'b0) begin
      fail($sformatf("RREADY %b during core reset (%s)", axi_rready, when));
    end
  endfunction

  // Every port and RREADY must rise at one edge, the eighth after release at the latest.
  task automatic watch_release();
    logic [CORES:0] high;
    bit             done;
    high = {axi_rready, req_ready};
    edges++;
    done = 1'b1;
    for (int i = 0; i <= CORES; i++) begin
      if (high[i] === 1'b1 && rise_edge[i] < 0) begin
        rise_edge[i] = edges;
      end
      if (rise_edge[i] < 0) begin
        done = 1'b0;
      end
    end
    if (!done && edges <= RELEASE_EDGES + 2) begin
      return;
    end
    watching = 1'b0;
    for (int i = 0; i <= CORES; i++) begin
      if (rise_edge[i] < 0 || rise_edge[i] > RELEASE_EDGES) begin
        fail($sformatf("%s did not rise within %0d edges of the core reset release",
                       i == CORES ? "RREADY" : $sformatf("port %0d ready", i), RELEASE_EDGES));
      end else if (rise_edge[i] != rise_edge[0]) begin
        fail($sformatf("%s rose at edge %0d after release, port 0 at edge %0d",
                       i == CORES ? "RREADY" : $sformatf("port %0d ready", i), rise_edge[i], rise_edge[0]));
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      was_in_reset = 1'b1;
      watching     = 1'b0;
      if (core_reset_acted) begin
        check_core_reset("held");
      end
    end else begin
      if (was_in_reset) begin
        was_in_reset = 1'b0;
        watching     = 1'b1;
        edges        = 0;
        for (int i = 0; i <= CORES; i++) begin
          rise_edge[i] = -1;
        end
      end else if (watching) begin
        watch_release();
      end else if (axi_rready !== 1'b1) begin
        rready_low_cycles++;
      end
      if (checks_armed) begin
        if ($isunknown({req_ready, rsp_valid, axi_arvalid, axi_rready})) begin
          fail($sformatf("unknown control output: ready %b valid %b arvalid %b rready %b",
                         req_ready, rsp_valid, axi_arvalid, axi_rready));
        end
        if (strict_unknowns && $isunknown(rsp_err)) begin
          fail($sformatf("unknown response error bits %b", rsp_err));
        end
      end
    end
  end

  // ==========================================================================
  // APB domain
  // ==========================================================================

  function automatic void check_apb_reset(string when);
    if (pready !== 1'b0) begin
      fail($sformatf("PREADY %b during APB reset (%s)", pready, when));
    end
  endfunction

  always @(negedge pclk) begin
    if (presetn !== 1'b1 && apb_reset_acted) begin
      check_apb_reset("held");
    end
    if (presetn === 1'b1 && checks_armed) begin
      if ($isunknown(pready)) begin
        fail("unknown PREADY");
      end else if (pready === 1'b0 && pslverr !== 1'b0) begin
        fail($sformatf("PSLVERR %b while PREADY is low", pslverr));
      end
      if (strict_unknowns && $isunknown(pslverr)) begin
        fail("unknown PSLVERR");
      end
    end
  end

endmodule

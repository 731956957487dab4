// ============================================================================
// l15_reset.sv
// Reset synchronizers and core reset distribution
// ============================================================================

module l15_reset
  import l15_pkg::*;
#(
  parameter int REGIONS = 1
) (
  input  logic                 clk,
  input  logic                 pclk,
  input  logic                 rst_n,
  input  logic                 presetn,
  input  logic                 test_mode,
  output logic                 core_gate,
  output logic                 core_early_n,
  output logic [NUM_BANKS-1:0] bank_rst_n,
  output logic [REGIONS-1:0]   region_rst_n,
  output logic                 apb_gate,
  output logic                 apb_rst_n,
  output logic                 apb_core_rst_n
);

  logic core_sync;
  logic stage1;
  logic stage2;
  logic apb_sync;
  logic apb_core_sync;

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  l15_sync_reset u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync)
  );

  // Handshake outputs are gated by the synchronizer output, which falls
  // with the pin, ahead of the distributed reset.
  assign core_gate = core_sync;

  // Stage 1 tells the register handshake of a reset two cycles before the
  // distributed reset arrives.
  assign core_early_n = stage1;

  // Banks take stage 2 and add stage 3 at their pins, the top regions take
  // their own stage 3 here, so every region leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    stage1       <= core_sync;
    stage2       <= stage1;
    bank_rst_n   <= {NUM_BANKS{stage1}};
    region_rst_n <= {REGIONS{stage2}};
  end

  // --------------------------------------------------------------------------
  // APB domain and the core side of the handshake
  // --------------------------------------------------------------------------

  l15_sync_reset u_apb_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_sync)
  );

  l15_sync_reset u_apb_core_sync (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_core_sync)
  );

  // pready is gated by the synchronizer output, which falls with the pin.
  assign apb_gate = apb_sync;

  // Each side takes its reset from a distribution register behind its
  // synchronizer, as the core side does, so the pin's asynchronous assertion
  // reaches no flop but the synchronizers' own.
  always_ff @(posedge pclk) begin
    apb_rst_n <= apb_sync;
  end

  always_ff @(posedge clk) begin
    apb_core_rst_n <= apb_core_sync;
  end

endmodule

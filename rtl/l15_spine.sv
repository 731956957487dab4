// ============================================================================
// l15_spine.sv
// Spine registers at the registered pins of one bank
// ============================================================================

module l15_spine
  import l15_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Fill bus towards the bank
  input  logic                          fill_valid_in,
  input  logic [ENTRY_W-1:0]            fill_entry_in,
  input  logic                          fill_err_in,
  input  logic [LINE_BITS-1:0]          fill_data_in,
  output logic                          fill_valid,
  output logic [ENTRY_W-1:0]            fill_entry,
  output logic                          fill_err,
  output logic [LINE_BITS-1:0]          fill_data,

  // Target list from the bank
  input  logic                          tgt_valid_in,
  input  logic [TARGETS-1:0]            tgt_mask_in,
  input  logic [TARGETS*CORE_TAG_W-1:0] tgt_tag_in,
  output logic                          tgt_valid,
  output logic [TARGETS-1:0]            tgt_mask,
  output logic [TARGETS*CORE_TAG_W-1:0] tgt_tag,

  // Miss from the bank
  input  logic                          miss_valid_in,
  input  logic [LINE_W-1:0]             miss_line_in,
  input  logic [ENTRY_W-1:0]            miss_entry_in,
  output logic                          miss_valid,
  output logic [LINE_W-1:0]             miss_line,
  output logic [ENTRY_W-1:0]            miss_entry,

  // Credits
  input  logic                          req_credit_in,
  output logic                          req_credit,
  input  logic                          rsp_credit_in,
  output logic                          rsp_credit,
  input  logic                          miss_credit_in,
  output logic                          miss_credit,

  // Control towards the bank
  input  logic                          ctl_enable_in,
  input  logic                          ctl_invalidate_in,
  input  logic [NUM_SLOTS-1:0]          ctl_draw_done_in,
  output logic                          ctl_enable,
  output logic                          ctl_invalidate,
  output logic [NUM_SLOTS-1:0]          ctl_draw_done,

  // Events from the bank
  input  logic                          evt_hit_in,
  input  logic                          evt_miss_in,
  input  logic                          evt_merge_in,
  input  logic                          evt_replay_in,
  input  logic                          evt_noalloc_in,
  input  logic                          evt_busy_in,
  output logic                          evt_hit,
  output logic                          evt_miss,
  output logic                          evt_merge,
  output logic                          evt_replay,
  output logic                          evt_noalloc,
  output logic                          evt_busy
);

  logic                 fill_clk;
  logic [LINE_BITS-1:0] fill_data_n;
  logic                 tgt_clk;
  logic                 miss_clk;

  // --------------------------------------------------------------------------
  // Wide buses, loaded only with their valid
  // --------------------------------------------------------------------------

  l15_icg u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid_in),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  // The line is held inverted, so that the bank pins take the flops'
  // inverted outputs directly and one inversion of the shared fill bus
  // serves all four spines.
  always_ff @(posedge fill_clk) begin
    fill_entry  <= fill_entry_in;
    fill_err    <= fill_err_in;
    fill_data_n <= ~fill_data_in;
  end

  assign fill_data = ~fill_data_n;

  l15_icg u_tgt_gate (
    .clk         (clk),
    .enable      (tgt_valid_in),
    .test_enable (scan_en),
    .gclk        (tgt_clk)
  );

  always_ff @(posedge tgt_clk) begin
    tgt_mask <= tgt_mask_in;
    tgt_tag  <= tgt_tag_in;
  end

  l15_icg u_miss_gate (
    .clk         (clk),
    .enable      (miss_valid_in),
    .test_enable (scan_en),
    .gclk        (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_line  <= miss_line_in;
    miss_entry <= miss_entry_in;
  end

  // --------------------------------------------------------------------------
  // Valids, pulses and levels
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid     <= 1'b0;
      tgt_valid      <= 1'b0;
      miss_valid     <= 1'b0;
      req_credit     <= 1'b0;
      rsp_credit     <= 1'b0;
      miss_credit    <= 1'b0;
      ctl_enable     <= 1'b1;
      ctl_invalidate <= 1'b0;
      ctl_draw_done  <= '0;
      evt_hit        <= 1'b0;
      evt_miss       <= 1'b0;
      evt_merge      <= 1'b0;
      evt_replay     <= 1'b0;
      evt_noalloc    <= 1'b0;
      evt_busy       <= 1'b0;
    end else begin
      fill_valid     <= fill_valid_in;
      tgt_valid      <= tgt_valid_in;
      miss_valid     <= miss_valid_in;
      req_credit     <= req_credit_in;
      rsp_credit     <= rsp_credit_in;
      miss_credit    <= miss_credit_in;
      ctl_enable     <= ctl_enable_in;
      ctl_invalidate <= ctl_invalidate_in;
      ctl_draw_done  <= ctl_draw_done_in;
      evt_hit        <= evt_hit_in;
      evt_miss       <= evt_miss_in;
      evt_merge      <= evt_merge_in;
      evt_replay     <= evt_replay_in;
      evt_noalloc    <= evt_noalloc_in;
      evt_busy       <= evt_busy_in;
    end
  end

endmodule

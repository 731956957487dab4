// ============================================================================
// l15_bank.sv
// Cache bank partition with tags, data and miss status
// ============================================================================

module l15_bank
  import l15_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Requests
  input  logic                            req_valid,
  input  logic [LINE_W-1:0]               req_line,
  input  logic [CHUNK_W-1:0]              req_chunk,
  input  logic [CORE_W-1:0]               req_core,
  input  logic [CORE_TAG_W-1:0]           req_tag,
  input  logic [SLOT_W-1:0]               req_slot,
  output logic                            req_credit,

  // Hit responses
  output logic                            rsp_valid,
  output logic [CORE_W-1:0]               rsp_core,
  output logic [CORE_TAG_W-1:0]           rsp_tag,
  output logic [CHUNK_BITS-1:0]           rsp_data,
  input  logic                            rsp_credit,

  // Line fetches
  output logic                            miss_valid,
  output logic [LINE_W-1:0]               miss_line,
  output logic [ENTRY_W-1:0]              miss_entry,
  input  logic                            miss_credit,

  // Fills and their target lists
  input  logic                            fill_valid,
  input  logic [ENTRY_W-1:0]              fill_entry,
  input  logic                            fill_err,
  input  logic [LINE_BITS-1:0]            fill_data,
  output logic                            tgt_valid,
  output logic [ENTRY_W-1:0]              tgt_entry,
  output logic [TARGETS-1:0]              tgt_mask,
  output logic [TARGETS*CORE_TAG_W-1:0]   tgt_tag,

  // Control
  input  logic                            ctl_enable,
  input  logic                            ctl_invalidate,
  input  logic [NUM_SLOTS-1:0]            ctl_draw_done,

  // Events and status
  output logic                            evt_hit,
  output logic                            evt_miss,
  output logic                            evt_merge,
  output logic                            evt_replay,
  output logic                            evt_noalloc,
  output logic                            evt_busy,

  // Test, chains stitched after placement
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                      scan_out
);

  localparam int REQUEST_W = LINE_W + CORE_W + CHUNK_W + CORE_TAG_W + SLOT_W;
  localparam int FIELD_W   = $clog2(TARGETS);
  localparam int TARGET_W  = TARGETS * CORE_TAG_W;
  localparam int SET_W     = $clog2(NUM_SETS);
  localparam int REPLAY_W  = $clog2(REPLAY_DEPTH + 1);

  assign scan_out = '0;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  logic                 reset_n;
  logic                 rsp_credit_q;
  logic                 miss_credit_q;
  logic                 fill_valid_q;
  logic [ENTRY_W-1:0]   fill_entry_q;
  logic                 fill_err_q;
  logic [LINE_BITS-1:0] fill_data_q;
  logic                 enable_q;
  logic                 invalidate_q;
  logic [NUM_SLOTS-1:0] draw_done_q;
  logic                 fill_pin_clk;

  // Third reset stage, level with the top regions
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_credit_q  <= 1'b0;
      miss_credit_q <= 1'b0;
      fill_valid_q  <= 1'b0;
      enable_q      <= 1'b0;
      invalidate_q  <= 1'b0;
      draw_done_q   <= '0;
    end else begin
      rsp_credit_q  <= rsp_credit;
      miss_credit_q <= miss_credit;
      fill_valid_q  <= fill_valid;
      enable_q      <= ctl_enable;
      invalidate_q  <= ctl_invalidate;
      draw_done_q   <= ctl_draw_done;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry_q <= fill_entry;
    fill_err_q   <= fill_err;
  end

  l15_icg u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gclk        (fill_pin_clk)
  );

  always_ff @(posedge fill_pin_clk) begin
    fill_data_q <= fill_data;
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic                 queue_valid;
  logic [REQUEST_W-1:0] queue_request;
  logic                 queue_take;
  logic                 replay_valid;
  logic [REQUEST_W-1:0] replay_request;
  logic [REPLAY_W-1:0]  replay_count;
  logic                 replay_take;
  logic                 retire_valid;
  logic                 lookup_replay;
  logic [REQUEST_W-1:0] lookup_request;

  l15_bank_inq u_inq (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_line     (req_line),
    .req_chunk    (req_chunk),
    .req_core     (req_core),
    .req_tag      (req_tag),
    .req_slot     (req_slot),
    .req_credit   (req_credit),
    .head_valid   (queue_valid),
    .head_request (queue_request),
    .head_take    (queue_take)
  );

  l15_bank_replay u_replay (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (lookup_replay),
    .push_request (lookup_request),
    .retire       (retire_valid),
    .head_valid   (replay_valid),
    .head_request (replay_request),
    .head_take    (replay_take),
    .count        (replay_count)
  );

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic                                  lookup_valid;
  logic                                  lookup_hit;
  logic [LINE_W-1:0]                     lookup_line;
  logic [FIELD_W-1:0]                    lookup_field;
  logic [CORE_TAG_W-1:0]                 lookup_tag;
  logic [SLOT_W-1:0]                     lookup_slot;
  logic                                  lookup_merge;
  logic                                  lookup_allocate;
  logic [LINE_W-1:0]                     fill_line;
  logic                                  fill_noalloc;
  logic [ENTRY_W-1:0]                    retire_entry;
  logic [TARGETS-1:0]                    retire_mask;
  logic [TARGET_W-1:0]                   retire_tag;
  logic [NUM_SLOTS-1:0]                  retire_slots;
  logic                                  mshr_busy;
  logic [SET_W-1:0]                      lookup_set;
  logic [NUM_WAYS-1:0]                   lookup_ways;
  logic                                  pin_valid;
  logic [NUM_WAYS-1:0]                   pin_way;
  logic [SET_W-1:0]                      pin_set;
  logic [NUM_SLOTS-1:0]                  pin_slots;
  logic                                  fill_request;
  logic [SET_W-1:0]                      fill_set;
  logic                                  fill_install;
  logic [NUM_WAYS-1:0]                   fill_way;
  logic [NUM_WAYS-1:0]                   tag_ce;
  logic                                  tag_we;
  logic [SET_W-1:0]                      tag_addr;
  logic [TAG_W+1:0]                      tag_wdata;
  logic [NUM_WAYS-1:0][TAG_W+1:0]        tag_rdata;
  logic [NUM_CHUNKS-1:0]                 data_ce;
  logic                                  data_we;
  logic [SET_W+1:0]                      data_addr;
  logic [NUM_CHUNKS-1:0][CHUNK_BITS-1:0] data_wdata;
  logic [NUM_CHUNKS-1:0][CHUNK_BITS-1:0] data_rdata;

  l15_bank_pipe u_pipe (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enable          (enable_q),
    .invalidate      (invalidate_q),
    .queue_valid     (queue_valid),
    .queue_request   (queue_request),
    .queue_take      (queue_take),
    .replay_valid    (replay_valid),
    .replay_request  (replay_request),
    .replay_count    (replay_count),
    .replay_take     (replay_take),
    .rsp_credit      (rsp_credit_q),
    .fill_valid      (fill_valid_q),
    .fill_entry      (fill_entry_q),
    .fill_err        (fill_err_q),
    .fill_data       (fill_data_q),
    .lookup_valid    (lookup_valid),
    .lookup_hit      (lookup_hit),
    .lookup_request  (lookup_request),
    .lookup_line     (lookup_line),
    .lookup_field    (lookup_field),
    .lookup_tag      (lookup_tag),
    .lookup_slot     (lookup_slot),
    .lookup_merge    (lookup_merge),
    .lookup_allocate (lookup_allocate),
    .lookup_replay   (lookup_replay),
    .fill_line       (fill_line),
    .fill_noalloc    (fill_noalloc),
    .retire_valid    (retire_valid),
    .retire_entry    (retire_entry),
    .retire_mask     (retire_mask),
    .retire_tag      (retire_tag),
    .retire_slots    (retire_slots),
    .mshr_busy       (mshr_busy),
    .lookup_set      (lookup_set),
    .lookup_ways     (lookup_ways),
    .pin_valid       (pin_valid),
    .pin_way         (pin_way),
    .pin_set         (pin_set),
    .pin_slots       (pin_slots),
    .fill_request    (fill_request),
    .fill_set        (fill_set),
    .fill_install    (fill_install),
    .fill_way        (fill_way),
    .tag_ce          (tag_ce),
    .tag_we          (tag_we),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_rdata       (tag_rdata),
    .data_ce         (data_ce),
    .data_we         (data_we),
    .data_addr       (data_addr),
    .data_wdata      (data_wdata),
    .data_rdata      (data_rdata),
    .rsp_valid       (rsp_valid),
    .rsp_core        (rsp_core),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .tgt_valid       (tgt_valid),
    .tgt_entry       (tgt_entry),
    .tgt_mask        (tgt_mask),
    .tgt_tag         (tgt_tag),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_merge       (evt_merge),
    .evt_replay      (evt_replay),
    .evt_noalloc     (evt_noalloc),
    .evt_busy        (evt_busy)
  );

  // ==========================================================================
  // Miss status and line state
  // ==========================================================================

  l15_bank_mshr u_mshr (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enable          (enable_q),
    .invalidate      (invalidate_q),
    .lookup_valid    (lookup_valid),
    .lookup_hit      (lookup_hit),
    .lookup_line     (lookup_line),
    .lookup_field    (lookup_field),
    .lookup_tag      (lookup_tag),
    .lookup_slot     (lookup_slot),
    .lookup_merge    (lookup_merge),
    .lookup_allocate (lookup_allocate),
    .lookup_replay   (lookup_replay),
    .fill_entry      (fill_entry_q),
    .fill_line       (fill_line),
    .fill_noalloc    (fill_noalloc),
    .retire_valid    (retire_valid),
    .retire_entry    (retire_entry),
    .retire_mask     (retire_mask),
    .retire_tag      (retire_tag),
    .retire_slots    (retire_slots),
    .miss_credit     (miss_credit_q),
    .miss_valid      (miss_valid),
    .miss_line       (miss_line),
    .miss_entry      (miss_entry),
    .busy            (mshr_busy)
  );

  l15_bank_state u_state (
    .clk          (clk),
    .rst_n        (reset_n),
    .invalidate   (invalidate_q),
    .draw_done    (draw_done_q),
    .lookup_set   (lookup_set),
    .lookup_ways  (lookup_ways),
    .pin_valid    (pin_valid),
    .pin_way      (pin_way),
    .pin_set      (pin_set),
    .pin_slots    (pin_slots),
    .fill_request (fill_request),
    .fill_set     (fill_set),
    .fill_install (fill_install),
    .fill_way     (fill_way)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  l15_sram_tag u_tag0 (
    .clk   (clk),
    .ce    (tag_ce[0]),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[0])
  );

  l15_sram_tag u_tag1 (
    .clk   (clk),
    .ce    (tag_ce[1]),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[1])
  );

  l15_sram_tag u_tag2 (
    .clk   (clk),
    .ce    (tag_ce[2]),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[2])
  );

  l15_sram_tag u_tag3 (
    .clk   (clk),
    .ce    (tag_ce[3]),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata[3])
  );

  l15_sram_data u_data0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[0])
  );

  l15_sram_data u_data1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[1]),
    .rdata (data_rdata[1])
  );

  l15_sram_data u_data2 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[2]),
    .rdata (data_rdata[2])
  );

  l15_sram_data u_data3 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata[3]),
    .rdata (data_rdata[3])
  );

endmodule

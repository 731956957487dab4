// ============================================================================
// l15_bank_pipe.sv
// Bank issue, lookup and response pipeline control
// ============================================================================

module l15_bank_pipe
  import l15_pkg::*;
#(
  localparam int REQUEST_W = LINE_W + CORE_W + CHUNK_W + CORE_TAG_W + SLOT_W,
  localparam int FIELD_W   = $clog2(TARGETS),
  localparam int TARGET_W  = TARGETS * CORE_TAG_W,
  localparam int SET_W     = $clog2(NUM_SETS),
  localparam int REPLAY_W  = $clog2(REPLAY_DEPTH + 1)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 enable,
  input  logic                                 invalidate,

  // Request sources
  input  logic                                 queue_valid,
  input  logic [REQUEST_W-1:0]                 queue_request,
  output logic                                 queue_take,
  input  logic                                 replay_valid,
  input  logic [REQUEST_W-1:0]                 replay_request,
  input  logic [REPLAY_W-1:0]                  replay_count,
  output logic                                 replay_take,
  input  logic                                 rsp_credit,

  // Fill input register
  input  logic                                 fill_valid,
  input  logic [ENTRY_W-1:0]                   fill_entry,
  input  logic                                 fill_err,
  input  logic [LINE_BITS-1:0]                 fill_data,

  // Miss-status table
  output logic                                 lookup_valid,
  output logic                                 lookup_hit,
  output logic [REQUEST_W-1:0]                 lookup_request,
  output logic [LINE_W-1:0]                    lookup_line,
  output logic [FIELD_W-1:0]                   lookup_field,
  output logic [CORE_TAG_W-1:0]                lookup_tag,
  output logic [SLOT_W-1:0]                    lookup_slot,
  input  logic                                 lookup_merge,
  input  logic                                 lookup_allocate,
  input  logic                                 lookup_replay,
  input  logic [LINE_W-1:0]                    fill_line,
  input  logic                                 fill_noalloc,
  output logic                                 retire_valid,
  output logic [ENTRY_W-1:0]                   retire_entry,
  input  logic [TARGETS-1:0]                   retire_mask,
  input  logic [TARGET_W-1:0]                  retire_tag,
  input  logic [NUM_SLOTS-1:0]                 retire_slots,
  input  logic                                 mshr_busy,

  // Line state
  output logic [SET_W-1:0]                     lookup_set,
  input  logic [NUM_WAYS-1:0]                  lookup_ways,
  output logic                                 pin_valid,
  output logic [NUM_WAYS-1:0]                  pin_way,
  output logic [SET_W-1:0]                     pin_set,
  output logic [NUM_SLOTS-1:0]                 pin_slots,
  output logic                                 fill_request,
  output logic [SET_W-1:0]                     fill_set,
  input  logic                                 fill_install,
  input  logic [NUM_WAYS-1:0]                  fill_way,

  // Tag memories
  output logic [NUM_WAYS-1:0]                  tag_ce,
  output logic                                 tag_we,
  output logic [SET_W-1:0]                     tag_addr,
  output logic [TAG_W+1:0]                     tag_wdata,
  input  logic [NUM_WAYS-1:0][TAG_W+1:0]       tag_rdata,

  // Data memories
  output logic [NUM_CHUNKS-1:0]                data_ce,
  output logic                                 data_we,
  output logic [SET_W+1:0]                     data_addr,
  output logic [NUM_CHUNKS-1:0][CHUNK_BITS-1:0] data_wdata,
  input  logic [NUM_CHUNKS-1:0][CHUNK_BITS-1:0] data_rdata,

  // Hit response
  output logic                                 rsp_valid,
  output logic [CORE_W-1:0]                    rsp_core,
  output logic [CORE_TAG_W-1:0]                rsp_tag,
  output logic [CHUNK_BITS-1:0]                rsp_data,

  // Target list
  output logic                                 tgt_valid,
  output logic [ENTRY_W-1:0]                   tgt_entry,
  output logic [TARGETS-1:0]                   tgt_mask,
  output logic [TARGET_W-1:0]                  tgt_tag,

  // Events
  output logic                                 evt_hit,
  output logic                                 evt_miss,
  output logic                                 evt_merge,
  output logic                                 evt_replay,
  output logic                                 evt_noalloc,
  output logic                                 evt_busy
);

  localparam int CREDIT_W = $clog2(RQ_DEPTH + 1);

  // ==========================================================================
  // B1 issue
  // ==========================================================================

  logic [CREDIT_W-1:0]  rsp_credits;
  logic                 credit_held;
  logic                 replay_room;
  logic                 issue;
  logic [REQUEST_W-1:0] issue_request;
  logic [SET_W-1:0]     issue_set;
  logic                 b1_valid;
  logic [REQUEST_W-1:0] b1_request;

  // A replay turns its own queue slot into its reservation, and only a new
  // request needs room in the replay queue. The request now at B2 still
  // holds its reservation in this cycle.
  assign credit_held   = rsp_credits != '0;
  assign replay_room   = (replay_count + REPLAY_W'(b1_valid)) < REPLAY_W'(REPLAY_DEPTH);
  assign replay_take   = !fill_valid & replay_valid & credit_held;
  assign queue_take    = !fill_valid & !replay_valid & queue_valid & credit_held & replay_room;
  assign issue         = replay_take | queue_take;
  assign issue_request = replay_valid ? replay_request : queue_request;
  assign issue_set     = issue_request[SLOT_W+CORE_TAG_W+CHUNK_W+CORE_W +: SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    b1_request <= issue_request;
  end

  // ==========================================================================
  // Fill B1
  // ==========================================================================

  logic                 fill_b1_valid;
  logic                 fill_b1_install;
  logic [ENTRY_W-1:0]   fill_b1_entry;
  logic [NUM_WAYS-1:0]  fill_b1_way;
  logic [SET_W-1:0]     fill_b1_set;
  logic [LINE_BITS-1:0] fill_b1_data;
  logic                 fill_data_clk;

  // A fill in the cycle of an invalidate is not installed, because the clear
  // must win over its valid bit.
  assign fill_set     = fill_line[SET_W-1:0];
  assign fill_request = fill_valid & !fill_err & !fill_noalloc & enable & !invalidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_b1_valid   <= 1'b0;
      fill_b1_install <= 1'b0;
    end else begin
      fill_b1_valid   <= fill_valid;
      fill_b1_install <= fill_install;
    end
  end

  always_ff @(posedge clk) begin
    fill_b1_entry <= fill_entry;
    fill_b1_way   <= fill_way;
    fill_b1_set   <= fill_set;
  end

  l15_icg u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gclk        (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    fill_b1_data <= fill_data;
  end

  // ==========================================================================
  // Tag memories
  // ==========================================================================

  // Fill writes and lookup reads
  assign tag_ce    = {NUM_WAYS{issue}} | (fill_way & {NUM_WAYS{fill_install}});
  assign tag_we    = fill_valid;
  assign tag_addr  = fill_valid ? fill_set : issue_set;
  assign tag_wdata = {2'b00, fill_line[LINE_W-1 -: TAG_W]};

  // ==========================================================================
  // B2 lookup
  // ==========================================================================

  logic [TAG_W-1:0]    b1_tag_bits;
  logic [CHUNK_W-1:0]  b1_chunk;
  logic [CORE_W-1:0]   b1_core;
  logic [NUM_WAYS-1:0] way_hit;
  logic [1:0]          hit_index;

  assign lookup_valid   = b1_valid;
  assign lookup_request = b1_request;
  assign lookup_slot    = b1_request[0 +: SLOT_W];
  assign lookup_tag     = b1_request[SLOT_W +: CORE_TAG_W];
  assign b1_chunk       = b1_request[SLOT_W+CORE_TAG_W +: CHUNK_W];
  assign b1_core        = b1_request[SLOT_W+CORE_TAG_W+CHUNK_W +: CORE_W];
  assign lookup_field   = b1_request[SLOT_W+CORE_TAG_W +: FIELD_W];
  assign lookup_line    = b1_request[REQUEST_W-1 -: LINE_W];
  assign lookup_set     = lookup_line[SET_W-1:0];
  assign b1_tag_bits    = lookup_line[LINE_W-1 -: TAG_W];

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_compare
    assign way_hit[w] = b1_valid & enable & lookup_ways[w] & (tag_rdata[w][TAG_W-1:0] == b1_tag_bits);
  end

  assign lookup_hit = |way_hit;
  assign hit_index  = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // Pin and pseudo-LRU port, shared by hits and fills
  assign pin_valid   = lookup_hit | fill_b1_install;
  assign pin_way     = way_hit | (fill_b1_way & {NUM_WAYS{fill_b1_install}});
  assign pin_set     = fill_b1_valid ? fill_b1_set : lookup_set;
  assign pin_slots   = fill_b1_valid ? retire_slots : NUM_SLOTS'(1) << lookup_slot;

  // ==========================================================================
  // Data memories
  // ==========================================================================

  logic [1:0] fill_index;

  assign fill_index = {fill_b1_way[3] | fill_b1_way[2], fill_b1_way[3] | fill_b1_way[1]};
  assign data_we    = fill_b1_valid;
  assign data_addr  = fill_b1_valid ? {fill_index, fill_b1_set} : {hit_index, lookup_set};

  for (genvar c = 0; c < NUM_CHUNKS; c++) begin : g_data
    assign data_ce[c]    = fill_b1_install | (lookup_hit & (b1_chunk == CHUNK_W'(c)));
    assign data_wdata[c] = fill_b1_data[c*CHUNK_BITS +: CHUNK_BITS];
  end

  // ==========================================================================
  // Response credits
  // ==========================================================================

  // The late hit only selects between two sums that are ready early.
  logic [CREDIT_W-1:0] credit_base;
  logic [CREDIT_W-1:0] credit_back;

  assign credit_base = rsp_credits - CREDIT_W'(issue) + CREDIT_W'(rsp_credit);
  assign credit_back = credit_base + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits <= CREDIT_W'(RQ_DEPTH);
    end else begin
      rsp_credits <= (b1_valid && !lookup_hit) ? credit_back : credit_base;
    end
  end

  // ==========================================================================
  // B3 response
  // ==========================================================================

  logic                  b2_hit;
  logic [CHUNK_W-1:0]    b2_chunk;
  logic [CORE_W-1:0]     b2_core;
  logic [CORE_TAG_W-1:0] b2_tag;
  logic                  rsp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_hit    <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      b2_hit    <= lookup_hit;
      rsp_valid <= b2_hit;
    end
  end

  always_ff @(posedge clk) begin
    b2_chunk <= b1_chunk;
    b2_core  <= b1_core;
    b2_tag   <= lookup_tag;
  end

  l15_icg u_rsp_gate (
    .clk         (clk),
    .enable      (b2_hit),
    .test_enable (scan_en),
    .gclk        (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_core <= b2_core;
    rsp_tag  <= b2_tag;
    rsp_data <= data_rdata[b2_chunk];
  end

  // ==========================================================================
  // Fill B2 and target list
  // ==========================================================================

  logic tgt_clk;

  assign retire_valid = fill_b1_valid;
  assign retire_entry = fill_b1_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tgt_valid   <= 1'b0;
      evt_noalloc <= 1'b0;
    end else begin
      tgt_valid   <= fill_b1_valid;
      evt_noalloc <= fill_b1_valid & !fill_b1_install;
    end
  end

  l15_icg u_tgt_gate (
    .clk         (clk),
    .enable      (fill_b1_valid),
    .test_enable (scan_en),
    .gclk        (tgt_clk)
  );

  always_ff @(posedge tgt_clk) begin
    tgt_entry <= fill_b1_entry;
    tgt_mask  <= retire_mask;
    tgt_tag   <= retire_tag;
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_hit    <= 1'b0;
      evt_miss   <= 1'b0;
      evt_merge  <= 1'b0;
      evt_replay <= 1'b0;
      evt_busy   <= 1'b0;
    end else begin
      evt_hit    <= lookup_hit;
      evt_miss   <= lookup_allocate;
      evt_merge  <= lookup_merge;
      evt_replay <= lookup_replay;
      evt_busy   <= mshr_busy | (replay_count != '0);
    end
  end

endmodule

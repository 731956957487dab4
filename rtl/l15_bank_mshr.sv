// ============================================================================
// l15_bank_mshr.sv
// Miss-status table with per-core chunk targets
// ============================================================================

module l15_bank_mshr
  import l15_pkg::*;
#(
  localparam int FIELD_W    = $clog2(TARGETS),
  localparam int TARGET_W   = TARGETS * CORE_TAG_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  invalidate,

  // Lookup at B2
  input  logic                  lookup_valid,
  input  logic                  lookup_hit,
  input  logic [LINE_W-1:0]     lookup_line,
  input  logic [FIELD_W-1:0]    lookup_field,
  input  logic [CORE_TAG_W-1:0] lookup_tag,
  input  logic [SLOT_W-1:0]     lookup_slot,
  output logic                  lookup_merge,
  output logic                  lookup_allocate,
  output logic                  lookup_replay,

  // Fill at B1
  input  logic [ENTRY_W-1:0]    fill_entry,
  output logic [LINE_W-1:0]     fill_line,
  output logic                  fill_noalloc,

  // Fill at B2
  input  logic                  retire_valid,
  input  logic [ENTRY_W-1:0]    retire_entry,
  output logic [TARGETS-1:0]    retire_mask,
  output logic [TARGET_W-1:0]   retire_tag,
  output logic [NUM_SLOTS-1:0]  retire_slots,

  // Line fetch
  input  logic                  miss_credit,
  output logic                  miss_valid,
  output logic [LINE_W-1:0]     miss_line,
  output logic [ENTRY_W-1:0]    miss_entry,

  output logic                  busy
);

  localparam int QUEUE_W  = $clog2(MSHR_ENTRIES);
  localparam int COUNT_W  = $clog2(MSHR_ENTRIES + 1);
  localparam int CREDIT_W = $clog2(ARQ_DEPTH + 1);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [MSHR_ENTRIES-1:0] entry_valid;
  logic [MSHR_ENTRIES-1:0] entry_closed;
  logic [MSHR_ENTRIES-1:0] entry_noalloc;
  logic [LINE_W-1:0]       entry_line   [MSHR_ENTRIES];
  logic [NUM_SLOTS-1:0]    entry_slots  [MSHR_ENTRIES];
  logic [TARGETS-1:0]      target_valid [MSHR_ENTRIES];
  logic [TARGET_W-1:0]     target_tag   [MSHR_ENTRIES];

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [TARGETS-1:0]      field_select;
  logic [NUM_SLOTS-1:0]    slot_select;
  logic [MSHR_ENTRIES-1:0] line_match;
  logic [MSHR_ENTRIES-1:0] field_taken;
  logic [MSHR_ENTRIES-1:0] free_select;
  logic                    any_match;
  logic                    match_taken;
  logic                    any_free;
  logic                    miss;
  logic [MSHR_ENTRIES-1:0] allocate_select;
  logic [MSHR_ENTRIES-1:0] merge_select;

  assign field_select = TARGETS'(1) << lookup_field;
  assign slot_select  = NUM_SLOTS'(1) << lookup_slot;

  // Only open entries match, and at most one open entry holds a line
  always_comb begin
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      line_match[e]  = entry_valid[e] & !entry_closed[e] & (entry_line[e] == lookup_line);
      field_taken[e] = |(target_valid[e] & field_select);
    end
  end

  assign any_match   = |line_match;
  assign match_taken = |(line_match & field_taken);

  // Lowest free entry
  assign free_select = ~entry_valid & (entry_valid + MSHR_ENTRIES'(1));
  assign any_free    = !(&entry_valid);

  // Outcome of a tag miss
  assign miss            = lookup_valid & !lookup_hit;
  assign lookup_merge    = miss & any_match & !match_taken;
  assign lookup_allocate = miss & !any_match & any_free;
  assign lookup_replay   = miss & (any_match ? match_taken : !any_free);

  assign allocate_select = free_select & {MSHR_ENTRIES{lookup_allocate}};
  assign merge_select    = line_match & {MSHR_ENTRIES{lookup_merge}};

  // ==========================================================================
  // Entry status
  // ==========================================================================

  logic [MSHR_ENTRIES-1:0] retire_select;

  // The entry number of an idle B2 is never reset, so it must not reach the
  // select unqualified.
  assign retire_select = retire_valid ? (MSHR_ENTRIES'(1) << retire_entry) : '0;

  // An invalidate or a low enable acts after an allocation in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_closed  <= '0;
      entry_noalloc <= '0;
    end else begin
      entry_valid   <= (entry_valid & ~retire_select) | allocate_select;
      entry_closed  <= (entry_closed & ~allocate_select) | {MSHR_ENTRIES{invalidate}};
      entry_noalloc <= (entry_noalloc & ~allocate_select) | {MSHR_ENTRIES{invalidate | !enable}};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      if (allocate_select[e]) begin
        entry_slots[e] <= slot_select;
      end else if (merge_select[e]) begin
        entry_slots[e] <= entry_slots[e] | slot_select;
      end
    end
  end

  assign busy = |entry_valid;

  // ==========================================================================
  // Line and target fields
  // ==========================================================================

  // An allocation writes every field of its entry, which clears the other
  // valid bits without a reset. A merge writes its own field only.
  for (genvar e = 0; e < MSHR_ENTRIES; e++) begin : g_entry
    logic              line_clk;
    logic [LINE_W-1:0] line;

    l15_icg u_line_gate (
      .clk         (clk),
      .enable      (allocate_select[e]),
      .test_enable (scan_en),
      .gclk        (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= lookup_line;
    end

    assign entry_line[e] = line;

    // Fields load by enable rather than by a clock gate each: 512 gates of
    // seven flops cost more in clock tree and simulation than their muxes.
    for (genvar f = 0; f < TARGETS; f++) begin : g_field
      logic                  field_load;
      logic                  field_valid;
      logic [CORE_TAG_W-1:0] field_tag;

      assign field_load = allocate_select[e] | (merge_select[e] & field_select[f]);

      always_ff @(posedge clk) begin
        if (field_load) begin
          field_valid <= field_select[f];
          field_tag   <= lookup_tag;
        end
      end

      assign target_valid[e][f]                        = field_valid;
      assign target_tag[e][f*CORE_TAG_W +: CORE_TAG_W] = field_tag;
    end
  end

  // ==========================================================================
  // Reads for a fill
  // ==========================================================================

  logic [MSHR_ENTRIES-1:0] fill_select;

  assign fill_select = MSHR_ENTRIES'(1) << fill_entry;

  always_comb begin
    fill_line    = '0;
    fill_noalloc = 1'b0;
    retire_mask  = '0;
    retire_tag   = '0;
    retire_slots = '0;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      fill_line    = fill_line    | (entry_line[e] & {LINE_W{fill_select[e]}});
      fill_noalloc = fill_noalloc | (entry_noalloc[e] & fill_select[e]);
      retire_mask  = retire_mask  | (target_valid[e] & {TARGETS{retire_select[e]}});
      retire_tag   = retire_tag   | (target_tag[e] & {TARGET_W{retire_select[e]}});
      retire_slots = retire_slots | (entry_slots[e] & {NUM_SLOTS{retire_select[e]}});
    end
  end

  // ==========================================================================
  // Line fetch queue
  // ==========================================================================

  // Entries wait here in allocation order until a miss credit is held.
  logic [ENTRY_W-1:0]      fetch_queue [MSHR_ENTRIES];
  logic [QUEUE_W-1:0]      fetch_head;
  logic [QUEUE_W-1:0]      fetch_tail;
  logic [COUNT_W-1:0]      fetch_count;
  logic [CREDIT_W-1:0]     miss_credits;
  logic [ENTRY_W-1:0]      allocate_entry;
  logic [ENTRY_W-1:0]      offer_entry;
  logic [MSHR_ENTRIES-1:0] offer_select;
  logic [LINE_W-1:0]       offer_line;
  logic                    offer;
  logic                    miss_clk;

  always_comb begin
    allocate_entry = '0;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      if (free_select[e]) begin
        allocate_entry = ENTRY_W'(e);
      end
    end
  end

  assign offer        = (fetch_count != '0) & (miss_credits != '0);
  assign offer_select = MSHR_ENTRIES'(1) << offer_entry;

  always_comb begin
    offer_entry = '0;
    for (int q = 0; q < MSHR_ENTRIES; q++) begin
      if (fetch_head == QUEUE_W'(q)) begin
        offer_entry = fetch_queue[q];
      end
    end
  end

  always_comb begin
    offer_line = '0;
    for (int e = 0; e < MSHR_ENTRIES; e++) begin
      offer_line = offer_line | (entry_line[e] & {LINE_W{offer_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_allocate) begin
      fetch_queue[fetch_tail] <= allocate_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_head   <= '0;
      fetch_tail   <= '0;
      fetch_count  <= '0;
      miss_credits <= CREDIT_W'(ARQ_DEPTH);
      miss_valid   <= 1'b0;
    end else begin
      if (lookup_allocate) begin
        fetch_tail <= (fetch_tail == QUEUE_W'(MSHR_ENTRIES - 1)) ? '0 : fetch_tail + 1'b1;
      end
      if (offer) begin
        fetch_head <= (fetch_head == QUEUE_W'(MSHR_ENTRIES - 1)) ? '0 : fetch_head + 1'b1;
      end
      if (lookup_allocate && !offer) begin
        fetch_count <= fetch_count + 1'b1;
      end else if (!lookup_allocate && offer) begin
        fetch_count <= fetch_count - 1'b1;
      end
      miss_credits <= miss_credits + CREDIT_W'(miss_credit) - CREDIT_W'(offer);
      miss_valid   <= offer;
    end
  end

  l15_icg u_miss_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (scan_en),
    .gclk        (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_line  <= offer_line;
    miss_entry <= offer_entry;
  end

endmodule

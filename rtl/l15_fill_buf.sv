// ============================================================================
// l15_fill_buf.sv
// AXI read data capture, parking and fill queue
// ============================================================================

module l15_fill_buf
  import l15_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 core_gate,
  input  logic                                                 scan_en,

  // AXI read data
  input  logic                                                 axi_rvalid,
  output logic                                                 axi_rready,
  input  logic [BEAT_BITS-1:0]                                 axi_rdata,
  input  logic [AXI_ID_W-1:0]                                  axi_rid,
  input  logic [1:0]                                           axi_rresp,
  input  logic                                                 axi_rlast,

  // Fill SRAMs, beat 0 and beat 1 of each slot
  output logic                                                 fill0_ce,
  output logic                                                 fill0_we,
  output logic [AXI_ID_W-1:0]                                  fill0_addr,
  input  logic [BEAT_BITS-1:0]                                 fill0_rdata,
  output logic                                                 fill1_ce,
  output logic                                                 fill1_we,
  output logic [AXI_ID_W-1:0]                                  fill1_addr,
  input  logic [BEAT_BITS-1:0]                                 fill1_rdata,
  output logic [BEAT_BITS-1:0]                                 fill_wdata,

  // Fill bus towards the bank spines
  output logic [NUM_BANKS-1:0]                                 fill_valid,
  output logic [ENTRY_W-1:0]                                   fill_entry,
  output logic                                                 fill_err,
  output logic [LINE_BITS-1:0]                                 fill_data,

  // Target lists from the bank spines
  input  logic [NUM_BANKS-1:0]                                 tgt_valid,
  input  logic [NUM_BANKS-1:0][TARGETS-1:0]                    tgt_mask,
  input  logic [NUM_BANKS-1:0][TARGETS*CORE_TAG_W-1:0]         tgt_tag,

  // Queue towards delivery
  output logic [FILL_QUEUE_DEPTH-1:0]                          entry_ready,
  output logic [FILL_QUEUE_DEPTH-1:0][TARGETS-1:0]             entry_mask,
  output logic [FILL_QUEUE_DEPTH-1:0][NUM_CORES-1:0]           entry_ports,
  output logic [FILL_QUEUE_DEPTH-1:0][TARGETS*CORE_TAG_W-1:0]  entry_tag,
  output logic [FILL_QUEUE_DEPTH-1:0][LINE_BITS-1:0]           entry_data,
  output logic [FILL_QUEUE_DEPTH-1:0]                          entry_err,
  output logic [FILL_QUEUE_DEPTH-1:0][FILL_QUEUE_DEPTH-1:0]    entry_older,
  output logic [FILL_QUEUE_DEPTH-1:0]                          target_load,
  output logic [TARGETS-1:0]                                   target_mask,
  output logic [NUM_CORES-1:0]                                 target_ports,
  input  logic [FILL_QUEUE_DEPTH-1:0]                          start,
  input  logic [FILL_QUEUE_DEPTH-1:0]                          done,

  // Status and events
  output logic                                                 line_received,
  output logic                                                 fill_error,
  output logic                                                 busy
);

  localparam int FQ     = FILL_QUEUE_DEPTH;
  localparam int SLOTS  = 1 << AXI_ID_W;
  localparam int PAIRS  = FQ * (FQ - 1) / 2;
  localparam int BANK_W = 2;

  // Bit of the age triangle that says entry e was allocated before f, e < f
  function automatic int pair(input int e, input int f);
    return e * FQ - e * (e + 1) / 2 + f - e - 1;
  endfunction

  // Register slice on the read data channel
  logic                                    r_open;
  logic                                    r_in_fire;
  logic                                    r_take;
  logic                                    r_main_load;
  logic                                    r_skid_load;
  logic                                    r_main_clk;
  logic                                    r_skid_clk;
  logic                                    r_valid;
  logic [BEAT_BITS-1:0]                    r_data;
  logic [AXI_ID_W-1:0]                     r_id;
  logic [1:0]                              r_resp;
  logic                                    r_last;
  logic                                    r_skid_valid;
  logic [BEAT_BITS-1:0]                    r_skid_data;
  logic [AXI_ID_W-1:0]                     r_skid_id;
  logic [1:0]                              r_skid_resp;
  logic                                    r_skid_last;

  // Read data
  logic                                    rready_q;
  logic                                    r_fire;
  logic                                    beat0;
  logic                                    last;
  logic                                    rresp_err;
  logic [SLOTS-1:0]                        slot_err;
  logic                                    beat0_q;
  logic                                    park_last_q;
  logic [AXI_ID_W-1:0]                     rid_q;
  logic                                    rresp_err_q;
  logic                                    beat1_clk;
  logic [BEAT_BITS-1:0]                    beat1;

  // Parking
  logic [SLOTS-1:0]                        parked;
  logic [SLOTS-1:0]                        park_first;
  logic [SLOTS-1:0]                        park_clear;
  logic [AXI_ID_W-1:0]                     park_pick;
  logic                                    park_last;
  logic                                    park_read_next;
  logic                                    park_read_q;
  logic [AXI_ID_W-1:0]                     park_slot_q;

  // Allocation
  logic [FQ-1:0]                           used;
  logic [FQ-1:0]                           free;
  logic [FQ-1:0]                           free_first;
  logic                                    any_free;
  logic                                    two_free;
  logic                                    alloc_direct;
  logic                                    alloc;
  logic [FQ-1:0]                           alloc_entry;
  logic [PAIRS-1:0]                        earlier;

  // Line load, one cycle after the SRAM read
  logic                                    load_q;
  logic [FQ-1:0]                           load_entry_q;
  logic [AXI_ID_W-1:0]                     load_slot_q;
  logic                                    load_err;
  logic                                    load_parked_q;
  logic [LINE_BITS-1:0]                    line;
  logic [FQ-1:0]                           data_clk;

  // Target lists
  logic [FQ-1:0]                           sent;
  logic [FQ-1:0][NUM_BANKS-1:0]            entry_bank;
  logic [FQ-1:0]                           expected;
  logic [TARGETS*CORE_TAG_W-1:0]           target_tag;
  logic [FQ-1:0]                           target_clk;

  // --------------------------------------------------------------------------
  // Register slice
  // --------------------------------------------------------------------------

  // Every beat is registered before it reaches the fill SRAMs, beat 1 or the
  // error bits, so the read data pins drive flops only. A second register
  // takes the beat that arrives while the first one waits, and axi_rready is
  // low while it is full, so the slice passes a beat every cycle.
  // The transfer is judged without the reset gate of axi_rready, which
  // falls asynchronously with rst_n; a beat taken in the cycles before the
  // distributed reset arrives is cleared with the rest of the domain.
  assign r_in_fire   = axi_rvalid & r_open & ~r_skid_valid;
  assign r_take      = r_valid & rready_q;
  assign r_main_load = ~r_valid | r_take;
  assign r_skid_load = ~r_skid_valid & ~r_main_load;

  // The slice opens in the first cycle after the fill buffer's reset, with
  // the core ports, so no beat is taken while a register would drop it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_open       <= 1'b0;
      r_valid      <= 1'b0;
      r_skid_valid <= 1'b0;
    end else begin
      r_open       <= 1'b1;
      if (r_main_load) begin
        r_valid <= r_skid_valid | r_in_fire;
      end
      if (r_skid_valid) begin
        r_skid_valid <= ~r_main_load;
      end else begin
        r_skid_valid <= r_in_fire & ~r_main_load;
      end
    end
  end

  // The loads do not wait for axi_rvalid, so no input pin reaches a clock
  // gate's enable. A register loaded without a beat holds no valid one.
  l15_icg u_r_main_gate (
    .clk         (clk),
    .enable      (r_main_load),
    .test_enable (scan_en),
    .gclk        (r_main_clk)
  );

  l15_icg u_r_skid_gate (
    .clk         (clk),
    .enable      (r_skid_load),
    .test_enable (scan_en),
    .gclk        (r_skid_clk)
  );

  always_ff @(posedge r_main_clk) begin
    r_data <= r_skid_valid ? r_skid_data : axi_rdata;
    r_id   <= r_skid_valid ? r_skid_id   : axi_rid;
    r_resp <= r_skid_valid ? r_skid_resp : axi_rresp;
    r_last <= r_skid_valid ? r_skid_last : axi_rlast;
  end

  always_ff @(posedge r_skid_clk) begin
    r_skid_data <= axi_rdata;
    r_skid_id   <= axi_rid;
    r_skid_resp <= axi_rresp;
    r_skid_last <= axi_rlast;
  end

  // --------------------------------------------------------------------------
  // Read data channel
  // --------------------------------------------------------------------------

  assign r_fire       = r_take;
  assign beat0        = r_fire & ~r_last;
  assign last         = r_fire & r_last;
  assign rresp_err    = r_resp != 2'b00;
  assign alloc_direct = last & (park_read_next ? two_free : any_free);
  assign park_last    = last & ~alloc_direct;

  // Error per slot, kept from beat 0 and across parking. It is written a
  // cycle late from registered beat fields, which keeps the read data pins
  // off the 64-way decode; the line load reads it no earlier than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_q     <= 1'b0;
      park_last_q <= 1'b0;
    end else begin
      beat0_q     <= beat0;
      park_last_q <= park_last;
    end
  end

  always_ff @(posedge clk) begin
    rid_q       <= r_id;
    rresp_err_q <= rresp_err;
  end

  always_ff @(posedge clk) begin
    if (beat0_q) begin
      slot_err[rid_q] <= rresp_err_q;
    end else if (park_last_q) begin
      slot_err[rid_q] <= slot_err[rid_q] | rresp_err_q;
    end
  end

  // Beat 1 of a line that goes straight to the queue
  l15_icg u_beat1_gate (
    .clk         (clk),
    .enable      (alloc_direct),
    .test_enable (scan_en),
    .gclk        (beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1 <= r_data;
  end

  // --------------------------------------------------------------------------
  // Fill SRAMs
  // --------------------------------------------------------------------------

  // A parked read only happens with RREADY low, so each SRAM sees one access
  assign fill0_ce   = beat0 | alloc_direct | park_read_q;
  assign fill0_we   = beat0;
  assign fill1_ce   = park_last | park_read_q;
  assign fill1_we   = park_last;
  assign fill0_addr = park_read_q ? park_slot_q : r_id;
  assign fill1_addr = fill0_addr;
  assign fill_wdata = r_data;

  // --------------------------------------------------------------------------
  // Parking
  // --------------------------------------------------------------------------

  // Lowest parked slot, as one-hot for the clear and encoded for the address
  always_comb begin : park_lowest
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      park_first[s] = parked[s] & ~seen;
      seen          = seen | parked[s];
    end
    park_pick = '0;
    for (int s = 0; s < SLOTS; s++) begin
      park_pick = park_pick | (AXI_ID_W'(s) & {AXI_ID_W{park_first[s]}});
    end
  end

  assign park_clear = park_first & {SLOTS{park_read_next}};

  // A parked line takes the next free entry ahead of new last beats, which
  // park behind it, so the choice never waits for the read data pins.
  assign park_read_next = (|parked) & (park_read_q ? two_free : any_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked      <= '0;
      park_read_q <= 1'b0;
      rready_q    <= 1'b0;
    end else begin
      parked      <= (parked | ((SLOTS'(1) << rid_q) & {SLOTS{park_last_q}}))
                     & ~park_clear;
      park_read_q <= park_read_next;
      rready_q    <= ~park_read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (park_read_next) begin
      park_slot_q <= park_pick;
    end
  end

  assign axi_rready = r_open & ~r_skid_valid & core_gate;

  // --------------------------------------------------------------------------
  // Queue allocation
  // --------------------------------------------------------------------------

  assign free        = ~used;
  assign free_first  = free & (~free + FQ'(1));
  assign any_free    = |free;
  assign two_free    = |(free & ~free_first);
  assign alloc       = alloc_direct | park_read_q;
  assign alloc_entry = free_first & {FQ{alloc}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used        <= '0;
      entry_ready <= '0;
    end else begin
      used        <= (used | alloc_entry) & ~done;
      entry_ready <= (entry_ready | target_load) & ~start;
    end
  end

  // Allocation order, read only for entries in use
  always_ff @(posedge clk) begin
    for (int e = 0; e < FQ; e++) begin
      for (int f = e + 1; f < FQ; f++) begin
        if (alloc_entry[f]) begin
          earlier[pair(e, f)] <= 1'b1;
        end else if (alloc_entry[e]) begin
          earlier[pair(e, f)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < FQ; e++) begin
      for (int f = 0; f < FQ; f++) begin
        if (e < f) begin
          entry_older[e][f] = earlier[pair(e, f)];
        end else if (e > f) begin
          entry_older[e][f] = ~earlier[pair(f, e)];
        end else begin
          entry_older[e][f] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line load and fill bus
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    load_entry_q  <= alloc_entry;
    load_parked_q <= park_read_q;
    load_slot_q   <= park_read_q ? park_slot_q : r_id;
  end

  // A direct line adds the error of its last beat
  assign load_err = slot_err[load_slot_q] | (rresp_err_q & ~load_parked_q);

  assign line = {load_parked_q ? fill1_rdata : beat1, fill0_rdata};

  assign fill_valid = (NUM_BANKS'(1) << load_slot_q[AXI_ID_W-1 -: BANK_W]) & {NUM_BANKS{load_q}};
  assign fill_entry = load_slot_q[ENTRY_W-1:0];
  assign fill_err   = load_err;
  assign fill_data  = line;

  // Queue entries
  for (genvar e = 0; e < FQ; e++) begin : g_data
    l15_icg u_gate (
      .clk         (clk),
      .enable      (load_q & load_entry_q[e]),
      .test_enable (scan_en),
      .gclk        (data_clk[e])
    );

    logic [LINE_BITS-1:0] data;
    logic                 err;

    always_ff @(posedge data_clk[e]) begin
      data <= line;
      err  <= load_err;
    end

    assign entry_data[e] = data;
    assign entry_err[e]  = err;
  end

  // --------------------------------------------------------------------------
  // Target lists, matched in order per bank
  // --------------------------------------------------------------------------

  // A bank answers its fills in order, so its list belongs to its oldest
  // line that is still waiting for one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      sent <= (sent | (load_entry_q & {FQ{load_q}})) & ~target_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FQ; e++) begin
      if (load_entry_q[e]) begin
        entry_bank[e] <= fill_valid;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < FQ; e++) begin
      expected[e] = sent[e];
      for (int f = 0; f < FQ; f++) begin
        expected[e] = expected[e] & ~(sent[f] & entry_older[f][e] & (|(entry_bank[f] & entry_bank[e])));
      end
      target_load[e] = expected[e] & (|(entry_bank[e] & tgt_valid));
    end
  end

  // Fills leave one a cycle and banks answer after a fixed time, so at most
  // one target list arrives per cycle and the four can share one bus.
  always_comb begin
    target_mask  = '0;
    target_tag   = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      target_mask  = target_mask  | (tgt_mask[b] & {TARGETS{tgt_valid[b]}});
      target_tag   = target_tag   | (tgt_tag[b]  & {(TARGETS*CORE_TAG_W){tgt_valid[b]}});
    end
  end

  // Ports that a list names, kept beside it for the start choice
  always_comb begin
    for (int p = 0; p < NUM_CORES; p++) begin
      target_ports[p] = |target_mask[p*NUM_CHUNKS +: NUM_CHUNKS];
    end
  end

  for (genvar e = 0; e < FQ; e++) begin : g_target
    l15_icg u_gate (
      .clk         (clk),
      .enable      (target_load[e]),
      .test_enable (scan_en),
      .gclk        (target_clk[e])
    );

    logic [TARGETS-1:0]            mask;
    logic [TARGETS*CORE_TAG_W-1:0] tag;
    logic [NUM_CORES-1:0]          ports;

    always_ff @(posedge target_clk[e]) begin
      mask  <= target_mask;
      tag   <= target_tag;
      ports <= target_ports;
    end

    assign entry_mask[e]  = mask;
    assign entry_tag[e]   = tag;
    assign entry_ports[e] = ports;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign line_received = last;
  assign busy          = (|used) | (|parked) | park_last_q | park_read_q | r_valid | r_skid_valid;

  // Error lines, counted once each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_error <= 1'b0;
    end else begin
      fill_error <= load_q & load_err;
    end
  end

endmodule

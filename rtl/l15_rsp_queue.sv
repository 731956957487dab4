// ============================================================================
// l15_rsp_queue.sv
// Hit response queue of one bank with starvation guard
// ============================================================================

module l15_rsp_queue
  import l15_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Bank hit response pins
  input  logic                  bank_valid,
  input  logic [CORE_W-1:0]     bank_core,
  input  logic [CORE_TAG_W-1:0] bank_tag,
  input  logic [CHUNK_BITS-1:0] bank_data,

  // Queue head towards the ports, stored or falling through
  output logic [NUM_CORES-1:0]  stored_port,
  output logic [NUM_CORES-1:0]  arriving_port,
  output logic [CORE_TAG_W-1:0] head_tag,
  output logic [CHUNK_BITS-1:0] head_data,
  input  logic [NUM_CORES-1:0]  stored_grant,
  input  logic [NUM_CORES-1:0]  arriving_grant,

  // Fill delivery per port, and the port on which no line may start next
  input  logic [NUM_CORES-1:0]  fill_busy,
  output logic [NUM_CORES-1:0]  claim,

  // Response credit back to the bank, through the spine
  output logic                  credit
);

  localparam int COUNT_W  = $clog2(RQ_DEPTH + 1);
  localparam int STARVE_W = $clog2(STARVE_LIMIT + 1);

  logic [RQ_DEPTH-1:0]                  read_pointer;
  logic [RQ_DEPTH-1:0]                  write_pointer;
  logic [COUNT_W-1:0]                   count;
  logic [RQ_DEPTH-1:0]                  entry_clk;
  logic [RQ_DEPTH-1:0][CORE_W-1:0]      entry_core;
  logic [RQ_DEPTH-1:0][CORE_TAG_W-1:0]  entry_tag;
  logic [RQ_DEPTH-1:0][CHUNK_BITS-1:0]  entry_data;
  logic [RQ_DEPTH-1:0]                  next_pointer;
  logic [CORE_W-1:0]                    next_core;
  logic [NUM_CORES-1:0]                 stored_next;
  logic [COUNT_W-1:0]                   count_next;
  logic                                 more_stored;
  logic                                 take_bank;
  logic [CORE_TAG_W-1:0]                stored_tag;
  logic [CHUNK_BITS-1:0]                stored_data;
  logic [NUM_CORES-1:0]                 head_port;
  logic                                 empty;
  logic                                 sent;
  logic                                 sent_through;
  logic                                 push;
  logic                                 pop;
  logic                                 lost;
  logic [STARVE_W-1:0]                  starve;
  logic                                 claim_q;
  logic                                 at_limit;
  logic                                 lost_stored;
  logic                                 claiming;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The response is written into the tail entry even when it falls through,
  // which keeps the send decision out of the clock gate enable.
  for (genvar i = 0; i < RQ_DEPTH; i++) begin : g_entry
    l15_icg u_gate (
      .clk         (clk),
      .enable      (bank_valid & write_pointer[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    logic [CORE_W-1:0]     core;
    logic [CORE_TAG_W-1:0] tag;
    logic [CHUNK_BITS-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      core <= bank_core;
      tag  <= bank_tag;
      data <= bank_data;
    end

    assign entry_core[i] = core;
    assign entry_tag[i]  = tag;
    assign entry_data[i] = data;
  end

  // Stored head
  always_comb begin
    stored_tag  = '0;
    stored_data = '0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      stored_tag  = stored_tag  | (entry_tag[i]  & {CORE_TAG_W{read_pointer[i]}});
      stored_data = stored_data | (entry_data[i] & {CHUNK_BITS{read_pointer[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Head, fall-through when empty
  // --------------------------------------------------------------------------

  assign empty         = count == '0;
  assign arriving_port = (NUM_CORES'(1) << bank_core) & {NUM_CORES{bank_valid & empty}};

  assign head_port = stored_port | arriving_port;
  assign head_tag  = empty ? bank_tag  : stored_tag;
  assign head_data = empty ? bank_data : stored_data;

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------

  // A stored head is granted from registers alone, so the queue state does
  // not wait for the other banks' pins except while it falls through.
  assign pop          = |stored_grant;
  assign sent_through = |arriving_grant;
  assign sent         = pop | sent_through;
  assign credit       = sent;
  assign push         = bank_valid & ~sent_through;

  // Port of the stored head, kept in a register for the hit path
  assign next_pointer = {read_pointer[RQ_DEPTH-2:0], read_pointer[RQ_DEPTH-1]};

  always_comb begin
    next_core = '0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      next_core = next_core | (entry_core[i] & {CORE_W{next_pointer[i]}});
    end
  end

  // Written as selects of prepared values, because sent comes late from
  // the port arbitration of this cycle's bank responses
  assign more_stored = count > COUNT_W'(1);
  assign take_bank   = bank_valid & (empty ? ~sent_through : (pop & ~more_stored));

  assign stored_next = (stored_port & {NUM_CORES{~pop}})
                     | ((NUM_CORES'(1) << next_core) & {NUM_CORES{pop & more_stored}})
                     | ((NUM_CORES'(1) << bank_core) & {NUM_CORES{take_bank}});

  always_comb begin
    case ({push, pop})
      2'b10:   count_next = count + COUNT_W'(1);
      2'b01:   count_next = count - COUNT_W'(1);
      default: count_next = count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= RQ_DEPTH'(1);
      write_pointer <= RQ_DEPTH'(1);
      count         <= '0;
      stored_port   <= '0;
    end else begin
      if (pop) begin
        read_pointer <= next_pointer;
      end
      if (push) begin
        write_pointer <= {write_pointer[RQ_DEPTH-2:0], write_pointer[RQ_DEPTH-1]};
      end
      count       <= count_next;
      stored_port <= stored_next;
    end
  end

  // --------------------------------------------------------------------------
  // Starvation guard
  // --------------------------------------------------------------------------

  // A head that loses its port to fill delivery STARVE_LIMIT cycles in a row
  // claims the port until it is sent. A claimed head is always stored.
  assign lost = |(head_port & fill_busy);

  assign at_limit    = starve == STARVE_W'(STARVE_LIMIT - 1);
  assign lost_stored = |(stored_port & fill_busy);

  // Line starts are chosen a cycle ahead, so the claim is shown to them
  // already in the cycle of the loss that sets it
  assign claiming = claim_q | (lost_stored & at_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve  <= '0;
      claim_q <= 1'b0;
    end else begin
      if (lost & ~claim_q) begin
        starve <= starve + STARVE_W'(1);
      end else begin
        starve <= '0;
      end
      if (sent) begin
        claim_q <= 1'b0;
      end else if (lost & at_limit) begin
        claim_q <= 1'b1;
      end
    end
  end

  assign claim = stored_port & {NUM_CORES{claiming}};

endmodule

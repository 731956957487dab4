// ============================================================================
// l15_bank_arb.sv
// Round-robin request arbiter of one bank
// ============================================================================

module l15_bank_arb
  import l15_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Skid heads of every port, with their values for the next cycle
  input  logic [NUM_CORES-1:0]                 request_next,
  input  logic [NUM_CORES-1:0][LINE_W-1:0]     line,
  input  logic [NUM_CORES-1:0][CHUNK_W-1:0]    chunk,
  input  logic [NUM_CORES-1:0][CORE_TAG_W-1:0] tag,
  input  logic [NUM_CORES-1:0][SLOT_W-1:0]     slot,
  output logic [NUM_CORES-1:0]                 grant,

  // Request credit back from the bank, through the spine
  input  logic                                 credit_return,

  // Bank request pins
  output logic                                 bank_valid,
  output logic [LINE_W-1:0]                    bank_line,
  output logic [CHUNK_W-1:0]                   bank_chunk,
  output logic [CORE_W-1:0]                    bank_core,
  output logic [CORE_TAG_W-1:0]                bank_tag,
  output logic [SLOT_W-1:0]                    bank_slot
);

  localparam int CREDIT_W = $clog2(IQ_DEPTH + 1);

  logic [NUM_CORES-1:0]                pointer;
  logic [NUM_CORES-1:0]                pointer_next;
  logic [NUM_CORES-1:0][NUM_CORES-1:0] window;
  logic [NUM_CORES-1:0]                beaten;
  logic [NUM_CORES-1:0]                grant_next;
  logic [CREDIT_W-1:0]                 credits;
  logic [CREDIT_W-1:0]                 credits_next;

  // --------------------------------------------------------------------------
  // Grant, chosen a cycle ahead
  // --------------------------------------------------------------------------

  // The grant depends on registers only, so it is computed from their next
  // values and registered, and the bank pins see a one-hot select from a
  // flop. Port p+d goes ahead of port p when the pointer lies in p+1 .. p+d.
  assign pointer_next = bank_valid ? {grant[NUM_CORES-2:0], grant[NUM_CORES-1]} : pointer;
  assign credits_next = credits - CREDIT_W'(bank_valid) + CREDIT_W'(credit_return);

  always_comb begin
    for (int p = 0; p < NUM_CORES; p++) begin
      window[p][0] = 1'b0;
      beaten[p]    = 1'b0;
      for (int d = 1; d < NUM_CORES; d++) begin
        window[p][d] = window[p][d-1] | pointer_next[(p + d) % NUM_CORES];
        beaten[p]    = beaten[p] | (request_next[(p + d) % NUM_CORES] & window[p][d]);
      end
    end
  end

  assign grant_next = request_next & ~beaten & {NUM_CORES{credits_next != '0}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant   <= '0;
      pointer <= NUM_CORES'(1);
      credits <= CREDIT_W'(IQ_DEPTH);
    end else begin
      grant   <= grant_next;
      pointer <= pointer_next;
      credits <= credits_next;
    end
  end

  assign bank_valid = |grant;

  // --------------------------------------------------------------------------
  // Request fields
  // --------------------------------------------------------------------------

  always_comb begin
    bank_line  = '0;
    bank_chunk = '0;
    bank_core  = '0;
    bank_tag   = '0;
    bank_slot  = '0;
    for (int p = 0; p < NUM_CORES; p++) begin
      bank_line  = bank_line  | (line[p]  & {LINE_W{grant[p]}});
      bank_chunk = bank_chunk | (chunk[p] & {CHUNK_W{grant[p]}});
      bank_core  = bank_core  | (CORE_W'(p) & {CORE_W{grant[p]}});
      bank_tag   = bank_tag   | (tag[p]   & {CORE_TAG_W{grant[p]}});
      bank_slot  = bank_slot  | (slot[p]  & {SLOT_W{grant[p]}});
    end
  end

endmodule

// ============================================================================
// l15_req_port.sv
// Core request port with skid buffer and response credits
// ============================================================================

module l15_req_port
  import l15_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_gate,
  input  logic                  scan_en,
  input  logic                  port_enable,

  // Core request
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [CORE_TAG_W-1:0] req_tag,
  input  logic [SLOT_W-1:0]     req_slot,
  input  logic                  rsp_credit,

  // Skid head towards the bank arbiters
  output logic [NUM_BANKS-1:0]  head_request_next,
  output logic [LINE_W-1:0]     head_line,
  output logic [CHUNK_W-1:0]    head_chunk,
  output logic [CORE_TAG_W-1:0] head_tag,
  output logic [SLOT_W-1:0]     head_slot,
  input  logic                  head_grant
);

  localparam int BANK_W   = 2;
  localparam int CREDIT_W = $clog2(RSP_CREDITS + 1);

  typedef struct packed {
    logic [LINE_W-1:0]     line;
    logic [BANK_W-1:0]     bank;
    logic [CHUNK_W-1:0]    chunk;
    logic [CORE_TAG_W-1:0] tag;
    logic [SLOT_W-1:0]     slot;
  } request_t;

  request_t              incoming;
  request_t              tail;
  request_t              head_next;
  logic [NUM_BANKS-1:0]  head_request;
  logic                  head_valid;
  logic [NUM_BANKS-1:0]  request_if_accept;
  logic [NUM_BANKS-1:0]  request_if_idle;
  logic                  tail_valid;
  logic                  tail_valid_next;
  logic                  accept;
  logic                  head_load;
  logic                  tail_load;
  logic                  head_clk;
  logic                  tail_clk;
  logic                  ready_q;
  logic                  credit_in;
  logic [CREDIT_W-1:0]   credits;
  logic [CREDIT_W-1:0]   credits_kept;
  logic [CREDIT_W-1:0]   credits_next;
  logic                  ready_if_accept;
  logic                  ready_if_idle;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Address fields
  assign incoming.line  = req_addr[ADDR_W-1:4];
  assign incoming.bank  = req_addr[3:2];
  assign incoming.chunk = req_addr[1:0];
  assign incoming.tag   = req_tag;
  assign incoming.slot  = req_slot;

  assign head_valid = |head_request;
  assign accept     = req_valid & ready_q;

  // The head is refilled from the tail first, so requests leave in order
  assign head_load       = (accept & ~head_valid) | (head_grant & (tail_valid | accept));
  assign tail_load       = accept & head_valid & ~head_grant;
  assign tail_valid_next = (tail_valid & ~head_grant) | tail_load;
  assign head_next       = tail_valid ? tail : incoming;

  l15_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  l15_icg u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_line  <= head_next.line;
    head_chunk <= head_next.chunk;
    head_tag   <= head_next.tag;
    head_slot  <= head_next.slot;
  end

  always_ff @(posedge tail_clk) begin
    tail <= incoming;
  end

  // Head valid is kept as a one-hot bank request. The arbiters take its next
  // value to register their grant a cycle ahead, so it is prepared for both
  // outcomes and the late valid only chooses between them.
  always_comb begin
    if (tail_valid & head_grant) begin
      request_if_idle = NUM_BANKS'(1) << head_next.bank;
    end else if (head_grant) begin
      request_if_idle = '0;
    end else begin
      request_if_idle = head_request;
    end
    if (~head_valid | head_grant) begin
      request_if_accept = NUM_BANKS'(1) << head_next.bank;
    end else begin
      request_if_accept = head_request;
    end
  end

  assign head_request_next = accept ? request_if_accept : request_if_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= '0;
      tail_valid   <= 1'b0;
    end else begin
      head_request <= head_request_next;
      tail_valid   <= tail_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Response credits and ready
  // --------------------------------------------------------------------------

  assign credits_kept = credits + CREDIT_W'(credit_in);
  assign credits_next = credits_kept - CREDIT_W'(accept);

  // Prepared the same way for both outcomes of valid
  assign ready_if_accept = (credits_kept != CREDIT_W'(1)) & ~((tail_valid | head_valid) & ~head_grant);
  assign ready_if_idle   = (credits_kept != '0) & ~(tail_valid & ~head_grant);

  // Ready is a register, so it never follows valid in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= CREDIT_W'(RSP_CREDITS);
      ready_q   <= 1'b0;
    end else begin
      credit_in <= rsp_credit;
      credits   <= credits_next;
      ready_q   <= port_enable & (accept ? ready_if_accept : ready_if_idle);
    end
  end

  assign req_ready = ready_q & core_gate;

endmodule

// ============================================================================
// l15_rsp_port.sv
// Response multiplexer and output register of one port
// ============================================================================

module l15_rsp_port
  import l15_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 core_gate,

  // Bank queue heads that target this port
  input  logic [NUM_BANKS-1:0]                 stored_request,
  input  logic [NUM_BANKS-1:0]                 arriving_request,
  input  logic [NUM_BANKS-1:0][CORE_TAG_W-1:0] head_tag,
  input  logic [NUM_BANKS-1:0][CHUNK_BITS-1:0] head_data,
  output logic [NUM_BANKS-1:0]                 stored_grant,
  output logic [NUM_BANKS-1:0]                 arriving_grant,

  // Fill delivery, zero while not valid
  input  logic                                 fill_valid,
  input  logic                                 fill_err,
  input  logic [CORE_TAG_W-1:0]                fill_tag,
  input  logic [CHUNK_BITS-1:0]                fill_data,

  // Core response
  output logic                                 rsp_valid,
  output logic [CORE_TAG_W-1:0]                rsp_tag,
  output logic [CHUNK_BITS-1:0]                rsp_data,
  output logic                                 rsp_err
);

  logic [NUM_BANKS-1:0]                pointer;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] window;
  logic [NUM_BANKS-1:0]                stored_beaten;
  logic [NUM_BANKS-1:0]                arriving_beaten;
  logic [NUM_BANKS-1:0]                grant;
  logic                                any_stored;
  logic                                hit;
  logic [CORE_TAG_W-1:0]               tag_next;
  logic [CHUNK_BITS-1:0]               data_next;
  logic                                valid_q;

  // --------------------------------------------------------------------------
  // Bank round robin, fill first
  // --------------------------------------------------------------------------

  // Stored heads go before heads that fall through from the bank pins, so
  // a stored head is granted from registers alone. A head that loses is
  // stored in the next cycle and joins the round robin there.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      window[b][0]       = 1'b0;
      stored_beaten[b]   = 1'b0;
      arriving_beaten[b] = 1'b0;
      for (int d = 1; d < NUM_BANKS; d++) begin
        window[b][d]       = window[b][d-1] | pointer[(b + d) % NUM_BANKS];
        stored_beaten[b]   = stored_beaten[b]   | (stored_request[(b + d) % NUM_BANKS]   & window[b][d]);
        arriving_beaten[b] = arriving_beaten[b] | (arriving_request[(b + d) % NUM_BANKS] & window[b][d]);
      end
    end
  end

  assign any_stored     = |stored_request;
  assign stored_grant   = stored_request & ~stored_beaten & {NUM_BANKS{~fill_valid}};
  assign arriving_grant = arriving_request & ~arriving_beaten & {NUM_BANKS{~fill_valid & ~any_stored}};
  assign grant          = stored_grant | arriving_grant;
  assign hit            = (any_stored | (|arriving_request)) & ~fill_valid;

  // Output multiplexer
  always_comb begin
    tag_next  = fill_tag;
    data_next = fill_data;
    for (int b = 0; b < NUM_BANKS; b++) begin
      tag_next  = tag_next  | (head_tag[b]  & {CORE_TAG_W{grant[b]}});
      data_next = data_next | (head_data[b] & {CHUNK_BITS{grant[b]}});
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= NUM_BANKS'(1);
      valid_q <= 1'b0;
      rsp_err <= 1'b0;
    end else begin
      if (hit) begin
        pointer <= {grant[NUM_BANKS-2:0], grant[NUM_BANKS-1]};
      end
      valid_q <= fill_valid | hit;
      rsp_err <= fill_err;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag  <= tag_next;
    rsp_data <= data_next;
  end

  assign rsp_valid = valid_q & core_gate;

endmodule

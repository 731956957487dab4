// ============================================================================
// l15_rsp_net.sv
// Response network from bank queues to core ports
// ============================================================================

module l15_rsp_net
  import l15_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  core_gate,
  input  logic                                  scan_en,

  // Bank hit response pins
  input  logic [NUM_BANKS-1:0]                  bank_valid,
  input  logic [NUM_BANKS-1:0][CORE_W-1:0]      bank_core,
  input  logic [NUM_BANKS-1:0][CORE_TAG_W-1:0]  bank_tag,
  input  logic [NUM_BANKS-1:0][CHUNK_BITS-1:0]  bank_data,
  output logic [NUM_BANKS-1:0]                  bank_credit,

  // Fill delivery per port
  input  logic [NUM_CORES-1:0]                  fill_valid,
  input  logic [NUM_CORES-1:0]                  fill_err,
  input  logic [NUM_CORES-1:0][CORE_TAG_W-1:0]  fill_tag,
  input  logic [NUM_CORES-1:0][CHUNK_BITS-1:0]  fill_data,
  output logic [NUM_CORES-1:0]                  claimed,

  // Core responses
  output logic [NUM_CORES-1:0]                  rsp_valid,
  output logic [NUM_CORES-1:0][CORE_TAG_W-1:0]  rsp_tag,
  output logic [NUM_CORES-1:0][CHUNK_BITS-1:0]  rsp_data,
  output logic [NUM_CORES-1:0]                  rsp_err
);

  logic [NUM_BANKS-1:0][NUM_CORES-1:0]  stored_port;
  logic [NUM_BANKS-1:0][NUM_CORES-1:0]  arriving_port;
  logic [NUM_BANKS-1:0][CORE_TAG_W-1:0] head_tag;
  logic [NUM_BANKS-1:0][CHUNK_BITS-1:0] head_data;
  logic [NUM_BANKS-1:0][NUM_CORES-1:0]  bank_stored_grant;
  logic [NUM_BANKS-1:0][NUM_CORES-1:0]  bank_arriving_grant;
  logic [NUM_BANKS-1:0][NUM_CORES-1:0]  bank_claim;
  logic [NUM_CORES-1:0][NUM_BANKS-1:0]  port_stored_request;
  logic [NUM_CORES-1:0][NUM_BANKS-1:0]  port_arriving_request;
  logic [NUM_CORES-1:0][NUM_BANKS-1:0]  port_stored_grant;
  logic [NUM_CORES-1:0][NUM_BANKS-1:0]  port_arriving_grant;

  // --------------------------------------------------------------------------
  // Bank queues
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    l15_rsp_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .bank_valid     (bank_valid[b]),
      .bank_core      (bank_core[b]),
      .bank_tag       (bank_tag[b]),
      .bank_data      (bank_data[b]),
      .stored_port    (stored_port[b]),
      .arriving_port  (arriving_port[b]),
      .head_tag       (head_tag[b]),
      .head_data      (head_data[b]),
      .stored_grant   (bank_stored_grant[b]),
      .arriving_grant (bank_arriving_grant[b]),
      .fill_busy      (fill_valid),
      .claim          (bank_claim[b]),
      .credit         (bank_credit[b])
    );
  end

  // Transpose between bank and port views
  always_comb begin
    claimed = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      claimed = claimed | bank_claim[b];
      for (int p = 0; p < NUM_CORES; p++) begin
        port_stored_request[p][b]   = stored_port[b][p];
        port_arriving_request[p][b] = arriving_port[b][p];
        bank_stored_grant[b][p]     = port_stored_grant[p][b];
        bank_arriving_grant[b][p]   = port_arriving_grant[p][b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < NUM_CORES; p++) begin : g_port
    l15_rsp_port u_port (
      .clk              (clk),
      .rst_n            (rst_n),
      .core_gate        (core_gate),
      .stored_request   (port_stored_request[p]),
      .arriving_request (port_arriving_request[p]),
      .head_tag         (head_tag),
      .head_data        (head_data),
      .stored_grant     (port_stored_grant[p]),
      .arriving_grant   (port_arriving_grant[p]),
      .fill_valid       (fill_valid[p]),
      .fill_err         (fill_err[p]),
      .fill_tag         (fill_tag[p]),
      .fill_data        (fill_data[p]),
      .rsp_valid        (rsp_valid[p]),
      .rsp_tag          (rsp_tag[p]),
      .rsp_data         (rsp_data[p]),
      .rsp_err          (rsp_err[p])
    );
  end

endmodule

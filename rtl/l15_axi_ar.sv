// ============================================================================
// l15_axi_ar.sv
// Miss queues per bank and the AXI read address channel
// ============================================================================

module l15_axi_ar
  import l15_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              core_gate,
  input  logic                              scan_en,

  // Misses from the bank spines
  input  logic [NUM_BANKS-1:0]              miss_valid,
  input  logic [NUM_BANKS-1:0][LINE_W-1:0]  miss_line,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0] miss_entry,
  output logic [NUM_BANKS-1:0]              miss_credit,

  // AXI read address
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [AXI_ADDR_W-1:0]             axi_araddr,
  output logic [AXI_ID_W-1:0]               axi_arid,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,
  output logic [3:0]                        axi_arcache,
  output logic [2:0]                        axi_arprot,

  // Last beat of a line accepted
  input  logic                              line_received,
  output logic                              busy
);

  localparam int BANK_W        = 2;
  localparam int COUNT_W       = $clog2(ARQ_DEPTH + 1);
  localparam int POINTER_W     = $clog2(ARQ_DEPTH);
  localparam int OUTSTANDING_W = AXI_ID_W + 1;
  localparam int MISS_W        = LINE_W + ENTRY_W;

  typedef struct packed {
    logic [LINE_W-1:0]  line;
    logic [ENTRY_W-1:0] entry;
  } miss_t;

  miss_t [NUM_BANKS-1:0][ARQ_DEPTH-1:0]   queue;
  logic  [NUM_BANKS-1:0][ARQ_DEPTH-1:0]   queue_clk;
  logic  [NUM_BANKS-1:0][POINTER_W-1:0]   read_pointer;
  logic  [NUM_BANKS-1:0][POINTER_W-1:0]   write_pointer;
  logic  [NUM_BANKS-1:0][COUNT_W-1:0]     count;
  miss_t [NUM_BANKS-1:0]                  head;
  logic  [NUM_BANKS-1:0]                  request;
  logic  [NUM_BANKS-1:0]                  pointer;
  logic  [NUM_BANKS-1:0][NUM_BANKS-1:0]   window;
  logic  [NUM_BANKS-1:0]                  beaten;
  logic  [NUM_BANKS-1:0]                  pick;
  logic  [NUM_BANKS-1:0]                  grant;
  miss_t                                  chosen;
  logic  [BANK_W-1:0]                     chosen_bank;
  logic                                   load;
  logic                                   arvalid_q;
  logic                                   ar_fire;
  logic                                   ar_fire_q;
  logic                                   line_received_q;
  logic                                   ar_clk;
  miss_t                                  ar;
  logic  [BANK_W-1:0]                     ar_bank;
  logic  [OUTSTANDING_W-1:0]              outstanding;

  // --------------------------------------------------------------------------
  // Queues per bank
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar i = 0; i < ARQ_DEPTH; i++) begin : g_entry
      l15_icg u_gate (
        .clk         (clk),
        .enable      (miss_valid[b] & (write_pointer[b] == POINTER_W'(i))),
        .test_enable (scan_en),
        .gclk        (queue_clk[b][i])
      );

      miss_t stored;

      always_ff @(posedge queue_clk[b][i]) begin
        stored.line  <= miss_line[b];
        stored.entry <= miss_entry[b];
      end

      assign queue[b][i] = stored;
    end

    assign head[b]    = queue[b][read_pointer[b]];
    assign request[b] = count[b] != '0;
  end

  // An entry leaves its queue, and returns its credit, when it moves into
  // the address register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (miss_valid[b]) begin
          write_pointer[b] <= write_pointer[b] + POINTER_W'(1);
        end
        if (grant[b]) begin
          read_pointer[b] <= read_pointer[b] + POINTER_W'(1);
        end
        // ARREADY comes late, so it only chooses between prepared counts
        if (load) begin
          count[b] <= count[b] + COUNT_W'(miss_valid[b]) - COUNT_W'(pick[b]);
        end else begin
          count[b] <= count[b] + COUNT_W'(miss_valid[b]);
        end
      end
    end
  end

  assign miss_credit = grant;

  // --------------------------------------------------------------------------
  // Bank round robin
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      window[b][0] = 1'b0;
      beaten[b]    = 1'b0;
      for (int d = 1; d < NUM_BANKS; d++) begin
        window[b][d] = window[b][d-1] | pointer[(b + d) % NUM_BANKS];
        beaten[b]    = beaten[b] | (request[(b + d) % NUM_BANKS] & window[b][d]);
      end
    end
  end

  // The choice does not wait for ARREADY, which only enables the load
  assign ar_fire = arvalid_q & axi_arready;
  assign load    = ~arvalid_q | axi_arready;
  assign pick    = request & ~beaten;
  assign grant   = pick & {NUM_BANKS{load}};

  always_comb begin
    chosen      = '0;
    chosen_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      chosen      = chosen      | (head[b] & {MISS_W{pick[b]}});
      chosen_bank = chosen_bank | (BANK_W'(b) & {BANK_W{pick[b]}});
    end
  end

  // --------------------------------------------------------------------------
  // Address register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer         <= NUM_BANKS'(1);
      arvalid_q       <= 1'b0;
      ar_fire_q       <= 1'b0;
      line_received_q <= 1'b0;
      outstanding     <= '0;
    end else begin
      if (|grant) begin
        pointer <= {grant[NUM_BANKS-2:0], grant[NUM_BANKS-1]};
      end
      if (load) begin
        arvalid_q <= |request;
      end
      // Both ends are counted a cycle late, which keeps the AXI pins off
      // the adder and keeps their order
      ar_fire_q       <= ar_fire;
      line_received_q <= line_received;
      outstanding     <= outstanding + OUTSTANDING_W'(ar_fire_q) - OUTSTANDING_W'(line_received_q);
    end
  end

  l15_icg u_ar_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gclk        (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar      <= chosen;
    ar_bank <= chosen_bank;
  end

  assign axi_arvalid = arvalid_q & core_gate;
  assign axi_araddr  = {ar.line, ar_bank, 6'b0};
  assign axi_arid    = {ar_bank, ar.entry};
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0010;
  assign axi_arprot  = 3'b000;

  assign busy = (|request) | arvalid_q | ar_fire_q | (outstanding != '0);

endmodule

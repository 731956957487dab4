// ============================================================================
// l15_regs.sv
// Control, status and event counter registers
// ============================================================================

module l15_regs
  import l15_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_early_n,
  input  logic                 handshake_rst_n,

  // Handshake from the APB side
  input  logic                 request,
  input  logic [11:0]          address,
  input  logic                 write,
  input  logic [31:0]          write_data,
  output logic                 acknowledge,
  output logic [31:0]          read_data,
  output logic                 error,

  // Control
  output logic                 cache_enable,
  output logic [NUM_CORES-1:0] port_enable,
  output logic                 invalidate,
  input  logic [NUM_SLOTS-1:0] draw_done,
  output logic [NUM_SLOTS-1:0] draw_done_q,

  // Events and status
  input  logic [NUM_BANKS-1:0] evt_hit,
  input  logic [NUM_BANKS-1:0] evt_miss,
  input  logic [NUM_BANKS-1:0] evt_merge,
  input  logic [NUM_BANKS-1:0] evt_replay,
  input  logic [NUM_BANKS-1:0] evt_noalloc,
  input  logic [NUM_BANKS-1:0] evt_busy,
  input  logic                 fill_error,
  input  logic                 fill_busy
);

  // Word offsets
  localparam logic [9:0] CTRL             = 10'h000;
  localparam logic [9:0] INVALIDATE       = 10'h001;
  localparam logic [9:0] STATUS           = 10'h002;
  localparam logic [9:0] COUNTER_CLEAR    = 10'h003;
  localparam logic [9:0] HIT_COUNT        = 10'h004;
  localparam logic [9:0] MISS_COUNT       = 10'h005;
  localparam logic [9:0] MERGE_COUNT      = 10'h006;
  localparam logic [9:0] REPLAY_COUNT     = 10'h007;
  localparam logic [9:0] NOALLOC_COUNT    = 10'h008;
  localparam logic [9:0] FILL_ERROR_COUNT = 10'h009;

  // Cycles the acknowledge of a write waits, until the new control values
  // have passed the spine and the bank input registers
  localparam int WRITE_WAIT = 3;
  localparam int WAIT_W     = 2;

  localparam int COUNTERS = 6;
  localparam int EVENT_W  = $clog2(NUM_BANKS + 1);

  logic                                request_sync;
  logic                                taken;
  logic                                access;
  logic                                write_access;
  logic [9:0]                          word;
  logic                                unmapped;
  logic [31:0]                         read_value;
  logic [WAIT_W-1:0]                   wait_count;
  logic [WAIT_W-1:0]                   wait_next;
  logic                                counter_enable;
  logic                                clear;
  logic [COUNTERS-1:0][31:0]           counter;
  logic [COUNTERS-1:0][EVENT_W-1:0]    increment;
  logic [21:0]                         unused_write_data;

  // --------------------------------------------------------------------------
  // Core side of the handshake
  // --------------------------------------------------------------------------

  // Reset by the APB reset only, so a core reset holds the transfer back
  // and it is still performed once, with stable read data.
  l15_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // No access from the cycle after the core reset pin falls until the
  // distributed reset has ended
  assign access = request_sync & ~taken & rst_n & core_early_n;

  always_comb begin
    if (access & write) begin
      wait_next = WAIT_W'(WRITE_WAIT);
    end else if (wait_count != '0) begin
      wait_next = wait_count - WAIT_W'(1);
    end else begin
      wait_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      taken       <= 1'b0;
      wait_count  <= '0;
      acknowledge <= 1'b0;
      read_data   <= '0;
      error       <= 1'b0;
    end else begin
      if (access) begin
        taken     <= 1'b1;
        read_data <= read_value;
        error     <= unmapped;
      end else if (!request_sync) begin
        taken <= 1'b0;
      end
      wait_count  <= wait_next;
      acknowledge <= request_sync & (taken | access) & (wait_next == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  assign word         = address[11:2];
  assign unmapped     = (address[1:0] != 2'b00) | (word > FILL_ERROR_COUNT);
  assign write_access = write & ~unmapped;

  // Bits that no register holds
  assign unused_write_data = {write_data[31:16], write_data[7:2]};

  always_comb begin
    read_value = '0;
    if (!write & !unmapped) begin
      case (word)
        CTRL:             read_value = {16'b0, port_enable, 6'b0, counter_enable, cache_enable};
        STATUS:           read_value = {27'b0, fill_busy, evt_busy};
        HIT_COUNT:        read_value = counter[0];
        MISS_COUNT:       read_value = counter[1];
        MERGE_COUNT:      read_value = counter[2];
        REPLAY_COUNT:     read_value = counter[3];
        NOALLOC_COUNT:    read_value = counter[4];
        FILL_ERROR_COUNT: read_value = counter[5];
        default:          read_value = '0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_enable   <= 1'b1;
      counter_enable <= 1'b1;
      port_enable    <= '1;
      invalidate     <= 1'b0;
      clear          <= 1'b0;
      draw_done_q    <= '0;
    end else begin
      if (access & write_access & (word == CTRL)) begin
        cache_enable   <= write_data[0];
        counter_enable <= write_data[1];
        port_enable    <= write_data[15:8];
      end
      invalidate  <= access & write_access & (word == INVALIDATE) & write_data[0];
      draw_done_q <= draw_done;

      // The clear acts in the cycle after the access, which keeps the
      // decode off the counter adders; it still ends before the acknowledge
      clear <= access & write_access & (word == COUNTER_CLEAR) & write_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_comb begin
    increment = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      increment[0] = increment[0] + EVENT_W'(evt_hit[b]);
      increment[1] = increment[1] + EVENT_W'(evt_miss[b]);
      increment[2] = increment[2] + EVENT_W'(evt_merge[b]);
      increment[3] = increment[3] + EVENT_W'(evt_replay[b]);
      increment[4] = increment[4] + EVENT_W'(evt_noalloc[b]);
    end
    increment[5] = EVENT_W'(fill_error);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else if (clear) begin
      counter <= '0;
    end else if (counter_enable) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

endmodule

// ============================================================================
// l15_tb_l2.sv
// AXI4 read slave standing in for the L2
// ============================================================================

module l15_tb_l2
  import l15_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [5:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [5:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  typedef struct {
    logic [5:0]      id;
    longint unsigned line;
    int              version;
    bit [1:0]        error_beats;
    logic [1:0]      error_code;
    logic [255:0]    garbage;
    longint          ready_cycle;
    int              beat;
  } l2_burst_t;

  l2_burst_t   bursts       [$];
  bit [63:0]   rng          = 64'd1;
  bit          ar_waiting   = 1'b0;
  logic [65:0] ar_held      = '0;
  bit          beat_shown   = 1'b0;
  int          shown_index  = 0;
  int          rotate       = 0;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rdata   = '0;
    axi_rid     = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    #0;
    rng = stream(40);
  end

  // ==========================================================================
  // Read address channel
  // ==========================================================================

  function automatic logic [65:0] ar_payload();
    return {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot};
  endfunction

  task automatic take_address();
    bit        ready;
    bit        transient;
    int        snapshot;
    bit        err;
    string     message;
    l2_burst_t burst;

    if (ar_waiting) begin
      if (axi_arvalid !== 1'b1) begin
        fail("ARVALID dropped before ARREADY");
      end else if (ar_payload() !== ar_held) begin
        fail("AR payload changed while waiting for ARREADY");
      end
    end

    ready = !l2_hold_ar && chance(rng, l2_ar_ready_pct);
    axi_arready <= ready;

    if (axi_arvalid !== 1'b1) begin
      ar_waiting = 1'b0;
      return;
    end
    ar_waiting = !ready;
    ar_held    = ar_payload();
    if (!ready) begin
      return;
    end

    if (axi_arlen !== 8'd1 || axi_arsize !== 3'd5 || axi_arburst !== 2'b01) begin
      fail($sformatf("AR with ARLEN %0d ARSIZE %0d ARBURST %0d", axi_arlen, axi_arsize, axi_arburst));
    end
    if (axi_arcache !== 4'b0010 || axi_arprot !== 3'b000) begin
      fail($sformatf("AR with ARCACHE %b ARPROT %b", axi_arcache, axi_arprot));
    end
    if ($isunknown({axi_araddr, axi_arid})) begin
      fail("AR with unknown address or ID");
      return;
    end

    transient = chance(rng, l2_error_pct);
    message   = model.ar_accept(axi_araddr, axi_arid, cycle, transient, snapshot, err);
    if (message != "") begin
      fail(message);
    end

    burst.id          = axi_arid;
    burst.line        = longint'(axi_araddr[39:6]);
    burst.version     = snapshot;
    burst.error_beats = err ? 2'(pick(rng, 1, 3)) : 2'b00;
    burst.error_code  = 2'(pick(rng, 1, 3));
    burst.garbage     = {8{draw(rng)}};
    burst.ready_cycle = cycle + longint'(pick(rng, l2_latency_min, l2_latency_max));
    burst.beat        = 0;
    bursts.push_back(burst);

    l2_ar_total++;
    l2_open_bursts = bursts.size();
    if (l2_ar_by_line.exists(burst.line)) begin
      l2_ar_by_line[burst.line]++;
    end else begin
      l2_ar_by_line[burst.line] = 1;
    end
  endtask

  // ==========================================================================
  // Read data channel
  // ==========================================================================

  function automatic bit eligible(int index);
    return bursts[index].ready_cycle <= cycle;
  endfunction

  // Last beats of order 5 go by ID rotated right by l2_last_rotate bits, so
  // IDs that differ in one chosen bit end next to each other.
  function automatic int last_key(logic [5:0] id);
    logic [11:0] twice;
    twice = {id, id} >> l2_last_rotate;
    return int'(twice[5:0]);
  endfunction

  // Beat order: 0 in order, 1 round robin over bursts, 2 any burst and beat,
  // 3 any burst but whole bursts, 4 newest burst first, 5 every first beat
  // before any last beat, so that lines end one a cycle.
  function automatic int choose_burst();
    int count;
    int start;
    int index;

    count = bursts.size();
    if (count == 0) begin
      return -1;
    end
    case (l2_order)
      0: begin
        return eligible(0) ? 0 : -1;
      end
      1: begin
        for (int i = 0; i < count; i++) begin
          index = (rotate + i) % count;
          if (eligible(index)) begin
            return index;
          end
        end
      end
      4: begin
        for (int i = 0; i < count; i++) begin
          if (bursts[i].beat == 1) begin
            return i;
          end
        end
        for (int i = count - 1; i >= 0; i--) begin
          if (eligible(i)) begin
            return i;
          end
        end
      end
      5: begin
        for (int i = 0; i < count; i++) begin
          if (bursts[i].beat == 0 && eligible(i)) begin
            return i;
          end
        end
        index = -1;
        for (int i = 0; i < count; i++) begin
          if (eligible(i) && (index < 0 || last_key(bursts[i].id) < last_key(bursts[index].id))) begin
            index = i;
          end
        end
        return index;
      end
      default: begin
        if (l2_order == 3) begin
          for (int i = 0; i < count; i++) begin
            if (bursts[i].beat == 1) begin
              return i;
            end
          end
        end
        start = pick(rng, 0, count - 1);
        for (int i = 0; i < count; i++) begin
          index = (start + i) % count;
          if (eligible(index)) begin
            return index;
          end
        end
      end
    endcase
    return -1;
  endfunction

  task automatic send_data();
    l2_burst_t burst;
    string     message;
    bit        beat_error;

    if (!beat_shown && !l2_hold_r && !chance(rng, l2_gap_pct)) begin
      shown_index = choose_burst();
      beat_shown  = shown_index >= 0;
    end

    if (!beat_shown) begin
      axi_rvalid <= 1'b0;
      axi_rlast  <= 1'b0;
      axi_rdata  <= {8{draw(rng)}};
      return;
    end

    burst      = bursts[shown_index];
    beat_error = burst.error_beats[burst.beat];
    axi_rvalid <= 1'b1;
    axi_rid    <= burst.id;
    axi_rlast  <= burst.beat == 1;
    axi_rresp  <= beat_error ? burst.error_code : 2'b00;
    axi_rdata  <= beat_error ? burst.garbage : model.beat_data(burst.line, burst.version, burst.beat);

    if (axi_rready !== 1'b1) begin
      return;
    end

    beat_shown = 1'b0;
    if (burst.beat == 0) begin
      bursts[shown_index].beat = 1;
    end else begin
      l2_last_beat[burst.line] = cycle;
      message = model.burst_done(burst.id, cycle);
      if (message != "") begin
        fail(message);
      end
      l2_bursts_done++;
      if (burst.error_beats != 2'b00) begin
        l2_error_bursts++;
      end
      bursts.delete(shown_index);
      l2_open_bursts = bursts.size();
    end
    rotate = shown_index + 1;
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      bursts.delete();
      l2_open_bursts = 0;
      ar_waiting  = 1'b0;
      beat_shown  = 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rlast   <= 1'b0;
    end else begin
      take_address();
      send_data();
    end
  end

endmodule

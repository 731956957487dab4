// ============================================================================
// l15_fill_deliver.sv
// Fill delivery scheduler from the fill queue to the ports
// ============================================================================

module l15_fill_deliver
  import l15_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,

  // Fill queue, and the target lists written in this cycle
  input  logic [FILL_QUEUE_DEPTH-1:0]                          entry_ready,
  input  logic [FILL_QUEUE_DEPTH-1:0][TARGETS-1:0]             entry_mask,
  input  logic [FILL_QUEUE_DEPTH-1:0][NUM_CORES-1:0]           entry_ports,
  input  logic [FILL_QUEUE_DEPTH-1:0][TARGETS*CORE_TAG_W-1:0]  entry_tag,
  input  logic [FILL_QUEUE_DEPTH-1:0][LINE_BITS-1:0]           entry_data,
  input  logic [FILL_QUEUE_DEPTH-1:0]                          entry_err,
  input  logic [FILL_QUEUE_DEPTH-1:0][FILL_QUEUE_DEPTH-1:0]    entry_older,
  input  logic [FILL_QUEUE_DEPTH-1:0]                          target_load,
  input  logic [TARGETS-1:0]                                   target_mask,
  input  logic [NUM_CORES-1:0]                                 target_ports,
  output logic [FILL_QUEUE_DEPTH-1:0]                          start,
  output logic [FILL_QUEUE_DEPTH-1:0]                          done,

  // Ports that no line may start on in the next cycle
  input  logic [NUM_CORES-1:0]                                 claimed,

  // Delivery per port, zero while not valid
  output logic [NUM_CORES-1:0]                                 deliver_valid,
  output logic [NUM_CORES-1:0]                                 deliver_err,
  output logic [NUM_CORES-1:0][CORE_TAG_W-1:0]                 deliver_tag,
  output logic [NUM_CORES-1:0][CHUNK_BITS-1:0]                 deliver_data
);

  localparam int FQ = FILL_QUEUE_DEPTH;

  // Two lines in delivery at once sustain one line every two cycles when
  // each line takes up to four cycles.
  localparam int LANES = 2;

  // Delivery state of this cycle
  logic [NUM_CORES-1:0][NUM_CHUNKS-1:0]  chunk_q;
  logic [NUM_CORES-1:0][NUM_CHUNKS-1:0]  rest_q;
  logic [NUM_CORES-1:0][LANES-1:0]       lane_q;
  logic [LANES-1:0][FQ-1:0]              lane_entry;

  // Start choice for the next cycle
  logic                                  arriving_start;
  logic [NUM_CORES-1:0]                  blocked;
  logic [FQ-1:0][NUM_CORES-1:0]          wanted;
  logic [FQ-1:0]                         eligible;
  logic [FQ-1:0]                         pick;
  logic [LANES-1:0]                      lane_continues;
  logic [LANES-1:0]                      new_lane;
  logic [NUM_CORES-1:0][NUM_CHUNKS-1:0]  start_mask;
  logic [NUM_CORES-1:0][NUM_CHUNKS-1:0]  current;
  logic [NUM_CORES-1:0][NUM_CHUNKS-1:0]  chunk_next;

  // Data of this cycle
  logic [LANES-1:0]                      lane_used;
  logic [LANES-1:0][LINE_BITS-1:0]       lane_data;
  logic [LANES-1:0]                      lane_err;
  logic [NUM_CORES-1:0][FQ-1:0]          port_entry;

  // --------------------------------------------------------------------------
  // Start choice
  // --------------------------------------------------------------------------

  // The choice is made a cycle ahead and registered, so that the wide data
  // multiplexers below run from flops. Ports still delivering in the next
  // cycle, or claimed, are blocked.
  always_comb begin
    for (int p = 0; p < NUM_CORES; p++) begin
      blocked[p] = (|rest_q[p]) | claimed[p];
    end
  end

  // A line also keeps off the ports of older waiting lines, so a line that
  // waits for a busy port cannot be passed over for ever.
  always_comb begin
    for (int e = 0; e < FQ; e++) begin
      wanted[e] = '0;
      for (int f = 0; f < FQ; f++) begin
        wanted[e] = wanted[e] | (entry_ports[f] & {NUM_CORES{entry_ready[f] & entry_older[f][e]}});
      end
      eligible[e] = entry_ready[e] & ~(|(entry_ports[e] & (blocked | wanted[e])));
    end
  end

  // Oldest eligible line
  always_comb begin
    for (int e = 0; e < FQ; e++) begin
      pick[e] = eligible[e];
      for (int f = 0; f < FQ; f++) begin
        pick[e] = pick[e] & ~(eligible[f] & entry_older[f][e]);
      end
    end
  end

  // Lanes free in the next cycle
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_continues[l] = 1'b0;
      for (int p = 0; p < NUM_CORES; p++) begin
        lane_continues[l] = lane_continues[l] | (lane_q[p][l] & (|rest_q[p]));
      end
    end
  end

  // A line whose target list arrives in this cycle starts at once only
  // while no older line waits, which keeps the arriving list off the age
  // order logic
  assign new_lane       = ~lane_continues & (lane_continues + LANES'(1));
  assign arriving_start = (|target_load) & ~(|entry_ready) & ~(|(target_ports & blocked)) & (|new_lane);
  assign start          = (pick & {FQ{|new_lane}}) | (target_load & {FQ{arriving_start}});

  // --------------------------------------------------------------------------
  // Chunk order per port
  // --------------------------------------------------------------------------

  // Each target port takes its lowest waiting chunk in the first cycle and
  // one further chunk a cycle after that.
  always_comb begin
    for (int p = 0; p < NUM_CORES; p++) begin
      start_mask[p] = target_mask[p*NUM_CHUNKS +: NUM_CHUNKS] & {NUM_CHUNKS{arriving_start}};
      for (int e = 0; e < FQ; e++) begin
        start_mask[p] = start_mask[p] | (entry_mask[e][p*NUM_CHUNKS +: NUM_CHUNKS] & {NUM_CHUNKS{pick[e] & (|new_lane)}});
      end
      current[p]    = rest_q[p] | start_mask[p];
      chunk_next[p] = current[p] & (~current[p] + NUM_CHUNKS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_q <= '0;
      rest_q  <= '0;
    end else begin
      chunk_q <= chunk_next;
      for (int p = 0; p < NUM_CORES; p++) begin
        rest_q[p] <= current[p] & ~chunk_next[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_CORES; p++) begin
      if (|start_mask[p]) begin
        lane_q[p] <= new_lane;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (new_lane[l] & (|start)) begin
        lane_entry[l] <= start;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // An entry is freed in the cycle of its last chunk
  always_comb begin
    done = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_used[l] = 1'b0;
      for (int p = 0; p < NUM_CORES; p++) begin
        lane_used[l] = lane_used[l] | (lane_q[p][l] & (|chunk_q[p]));
      end
      done = done | (lane_entry[l] & {FQ{lane_used[l] & ~lane_continues[l]}});
    end
  end

  // --------------------------------------------------------------------------
  // Data, tag and error per port
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = '0;
      for (int e = 0; e < FQ; e++) begin
        lane_data[l] = lane_data[l] | (entry_data[e] & {LINE_BITS{lane_entry[l][e]}});
      end
      lane_err[l] = |(lane_entry[l] & entry_err);
    end
  end

  // Error lines deliver zero data
  always_comb begin
    for (int p = 0; p < NUM_CORES; p++) begin
      deliver_valid[p] = |chunk_q[p];
      deliver_data[p]  = '0;
      port_entry[p]    = '0;
      for (int l = 0; l < LANES; l++) begin
        port_entry[p] = port_entry[p] | (lane_entry[l] & {FQ{lane_q[p][l]}});
        for (int c = 0; c < NUM_CHUNKS; c++) begin
          deliver_data[p] = deliver_data[p]
                            | (lane_data[l][c*CHUNK_BITS +: CHUNK_BITS]
                               & {CHUNK_BITS{lane_q[p][l] & chunk_q[p][c] & ~lane_err[l]}});
        end
      end
      deliver_err[p] = (|(lane_q[p] & lane_err)) & deliver_valid[p];
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_CORES; p++) begin
      deliver_tag[p] = '0;
      for (int e = 0; e < FQ; e++) begin
        for (int c = 0; c < NUM_CHUNKS; c++) begin
          deliver_tag[p] = deliver_tag[p]
                           | (entry_tag[e][(p*NUM_CHUNKS + c)*CORE_TAG_W +: CORE_TAG_W]
                              & {CORE_TAG_W{port_entry[p][e] & chunk_q[p][c]}});
        end
      end
    end
  end

endmodule

// ============================================================================
// l15_bank_state.sv
// Line valid, pin and pseudo-LRU state with victim choice
// ============================================================================

module l15_bank_state
  import l15_pkg::*;
#(
  localparam int SET_W = $clog2(NUM_SETS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 invalidate,
  input  logic [NUM_SLOTS-1:0] draw_done,

  // Lookup at B2
  input  logic [SET_W-1:0]     lookup_set,
  output logic [NUM_WAYS-1:0]  lookup_ways,

  // Pin set and touch at B2, from a hit or an installed fill
  input  logic                 pin_valid,
  input  logic [NUM_WAYS-1:0]  pin_way,
  input  logic [SET_W-1:0]     pin_set,
  input  logic [NUM_SLOTS-1:0] pin_slots,

  // Fill at B1
  input  logic                 fill_request,
  input  logic [SET_W-1:0]     fill_set,
  output logic                 fill_install,
  output logic [NUM_WAYS-1:0]  fill_way
);

  // ==========================================================================
  // State
  // ==========================================================================

  logic [NUM_WAYS-1:0]  line_valid  [NUM_SETS];
  logic [NUM_SLOTS-1:0] line_pins   [NUM_SETS][NUM_WAYS];
  logic [NUM_WAYS-1:0]  line_pinned [NUM_SETS];
  logic [2:0]           plru        [NUM_SETS];

  always_comb begin
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        line_pinned[s][w] = |line_pins[s][w];
      end
    end
  end

  assign lookup_ways = line_valid[lookup_set];

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  logic [NUM_WAYS-1:0] fill_valid_ways;
  logic [NUM_WAYS-1:0] way_pinned;
  logic [2:0]          fill_plru;
  logic                forward_set;
  logic                left_blocked;
  logic                right_blocked;
  logic                take_right;
  logic                left_pick;
  logic                right_pick;
  logic [1:0]          victim_index;

  assign fill_valid_ways = line_valid[fill_set];
  assign fill_plru       = plru[fill_set];

  // Pins set at B2 in this cycle reach the flops only at the clock edge.
  // They are merged here to keep those lines out of the choice.
  assign forward_set = pin_valid & (pin_set == fill_set);
  assign way_pinned  = line_pinned[fill_set] | (pin_way & {NUM_WAYS{forward_set}});

  // Tree walk that steps around pinned ways
  assign left_blocked  = way_pinned[0] & way_pinned[1];
  assign right_blocked = way_pinned[2] & way_pinned[3];
  assign take_right    = fill_plru[0] ? !right_blocked : left_blocked;
  assign left_pick     = fill_plru[1] ? !way_pinned[1] : way_pinned[0];
  assign right_pick    = fill_plru[2] ? !way_pinned[3] : way_pinned[2];

  // Invalid ways first, lowest number
  always_comb begin
    if (!fill_valid_ways[0]) begin
      victim_index = 2'd0;
    end else if (!fill_valid_ways[1]) begin
      victim_index = 2'd1;
    end else if (!fill_valid_ways[2]) begin
      victim_index = 2'd2;
    end else if (!fill_valid_ways[3]) begin
      victim_index = 2'd3;
    end else if (take_right) begin
      victim_index = {1'b1, right_pick};
    end else begin
      victim_index = {1'b0, left_pick};
    end
  end

  assign fill_install = fill_request & !(&way_pinned);
  assign fill_way     = NUM_WAYS'(1) << victim_index;

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      for (int s = 0; s < NUM_SETS; s++) begin
        line_valid[s] <= '0;
      end
    end else if (fill_install) begin
      line_valid[fill_set] <= fill_valid_ways | fill_way;
    end
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  // An install clears no pins, because a victim never holds one.
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int w = 0; w < NUM_WAYS; w++) begin
          line_pins[s][w] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int w = 0; w < NUM_WAYS; w++) begin
          if (pin_valid && pin_way[w] && pin_set == SET_W'(s)) begin
            line_pins[s][w] <= (line_pins[s][w] & ~draw_done) | pin_slots;
          end else begin
            line_pins[s][w] <= line_pins[s][w] & ~draw_done;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pseudo-LRU
  // ==========================================================================

  // Each bit points at the less recent side. A fill touches its way at B2
  // with its pins, which keeps the touch off the victim path at B1.
  logic [1:0] touch_index;

  assign touch_index = {pin_way[3] | pin_way[2], pin_way[3] | pin_way[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SETS; s++) begin
        plru[s] <= '0;
      end
    end else if (pin_valid) begin
      plru[pin_set][0] <= !touch_index[1];
      if (touch_index[1]) begin
        plru[pin_set][2] <= !touch_index[0];
      end else begin
        plru[pin_set][1] <= !touch_index[0];
      end
    end
  end

endmodule

// ============================================================================
// l15_bank_replay.sv
// Replay queue for requests that could not merge or allocate
// ============================================================================

module l15_bank_replay
  import l15_pkg::*;
#(
  localparam int REQUEST_W = LINE_W + CORE_W + CHUNK_W + CORE_TAG_W + SLOT_W,
  localparam int COUNT_W   = $clog2(REPLAY_DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Request at B2 that replays
  input  logic                 push,
  input  logic [REQUEST_W-1:0] push_request,

  // Miss-status entry retired
  input  logic                 retire,

  // Queue head
  output logic                 head_valid,
  output logic [REQUEST_W-1:0] head_request,
  input  logic                 head_take,
  output logic [COUNT_W-1:0]   count
);

  localparam int INDEX_W = $clog2(REPLAY_DEPTH);

  logic [REQUEST_W-1:0]    entry [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] eligible;
  logic [REPLAY_DEPTH-1:0] load;
  logic [INDEX_W-1:0]      head;
  logic [INDEX_W-1:0]      tail;

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [REQUEST_W-1:0] entry_request;

    assign load[i] = push && tail == INDEX_W'(i);

    l15_icg u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_request <= push_request;
    end

    assign entry[i] = entry_request;
  end

  // ==========================================================================
  // Eligibility and pointers
  // ==========================================================================

  // An entry may reissue once any miss-status entry has retired after it was
  // queued. Eligibility then rises in queue order, and only the head is
  // looked at.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= (eligible | {REPLAY_DEPTH{retire}}) & ~load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == INDEX_W'(REPLAY_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (head_take) begin
        head <= (head == INDEX_W'(REPLAY_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (push && !head_take) begin
        count <= count + 1'b1;
      end else if (!push && head_take) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_valid   = (count != '0) & eligible[head];
  assign head_request = entry[head];

endmodule

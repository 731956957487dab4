// ============================================================================
// l15_bank_inq.sv
// Bank input queue with request credit return
// ============================================================================

module l15_bank_inq
  import l15_pkg::*;
#(
  localparam int REQUEST_W = LINE_W + CORE_W + CHUNK_W + CORE_TAG_W + SLOT_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Request pins
  input  logic                  req_valid,
  input  logic [LINE_W-1:0]     req_line,
  input  logic [CHUNK_W-1:0]    req_chunk,
  input  logic [CORE_W-1:0]     req_core,
  input  logic [CORE_TAG_W-1:0] req_tag,
  input  logic [SLOT_W-1:0]     req_slot,
  output logic                  req_credit,

  // Queue head
  output logic                  head_valid,
  output logic [REQUEST_W-1:0]  head_request,
  input  logic                  head_take
);

  localparam int INDEX_W = $clog2(IQ_DEPTH);
  localparam int COUNT_W = $clog2(IQ_DEPTH + 1);

  logic [REQUEST_W-1:0] entry [IQ_DEPTH];
  logic [INDEX_W-1:0]   head;
  logic [INDEX_W-1:0]   tail;
  logic [COUNT_W-1:0]   count;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Entries load straight from the pins
  for (genvar i = 0; i < IQ_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [REQUEST_W-1:0] entry_request;

    l15_icg u_gate (
      .clk         (clk),
      .enable      (req_valid && tail == INDEX_W'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_request <= {req_line, req_core, req_chunk, req_tag, req_slot};
    end

    assign entry[i] = entry_request;
  end

  // ==========================================================================
  // Pointers and credit return
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      req_credit <= 1'b0;
    end else begin
      if (req_valid) begin
        tail <= (tail == INDEX_W'(IQ_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (head_take) begin
        head <= (head == INDEX_W'(IQ_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (req_valid && !head_take) begin
        count <= count + 1'b1;
      end else if (!req_valid && head_take) begin
        count <= count - 1'b1;
      end
      req_credit <= head_take;
    end
  end

  assign head_valid   = count != '0;
  assign head_request = entry[head];

endmodule

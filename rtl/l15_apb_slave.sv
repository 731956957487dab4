// ============================================================================
// l15_apb_slave.sv
// APB side of the register handshake
// ============================================================================

module l15_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        gate,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Handshake, held stable while the request level crosses
  output logic        request,
  output logic [11:0] address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error
);

  logic        acknowledge_sync;
  logic        pending;
  logic        take;
  logic [31:0] read_data_q;
  logic        error_q;

  l15_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Four-phase request
  // --------------------------------------------------------------------------

  // A new transfer waits until the previous acknowledge has fallen
  assign pending = request | acknowledge_sync;
  assign take    = psel & penable & ~pending;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Plain load enable here, not a clock gate: the enable comes straight
  // from the bus in the cycle before, which the bench simulator's scheduling
  // of a latch gate on pclk does not follow.
  always_ff @(posedge pclk) begin
    if (take) begin
      address    <= paddr;
      write      <= pwrite;
      write_data <= pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  // Read data and error are taken into pclk flops while the request waits.
  // The last load is at the edge at which the synchronized acknowledge
  // rises, when the core side has held them for more than a pclk period;
  // earlier loads are never presented.
  always_ff @(posedge pclk) begin
    if (request & ~acknowledge_sync) begin
      read_data_q <= read_data;
      error_q     <= error;
    end
  end

  assign pready  = request & acknowledge_sync & gate;
  assign prdata  = read_data_q;
  assign pslverr = pready & error_q;

endmodule

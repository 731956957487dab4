// ============================================================================
// l15_apb_slave.sv
// APB side of the register handshake
// ============================================================================

module l15_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  logic acknowledge_sync;
  logic pending;
  logic take;
  logic hold_clk;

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

  l15_icg u_hold_gate (
    .clk         (pclk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    address    <= paddr;
    write      <= pwrite;
    write_data <= pwdata;
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  assign pready  = request & acknowledge_sync & rst_n;
  assign prdata  = read_data;
  assign pslverr = pready & error;

endmodule

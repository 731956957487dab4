// ============================================================================
// l15_tb_apb.sv
// APB3 master with protocol checks
// ============================================================================

module l15_tb_apb
  import l15_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  typedef enum int {
    IDLE,
    SETUP,
    ACCESS,
    DONE
  } apb_state_t;

  apb_state_t   state   = IDLE;
  apb_command_t command;
  apb_result_t  result;
  int           waited  = 0;
  bit [63:0]    rng     = 64'd1;

  initial begin
    paddr   = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = '0;
    #0;
    rng = stream(50);
  end

  // ==========================================================================
  // Transfer steps
  // ==========================================================================

  // Inputs change on the falling edge, so the PREADY seen here belongs to the
  // setup cycle being driven.
  task automatic start_setup();
    command = apb_commands.pop_front();
    if (pready === 1'b1) begin
      fail("PREADY high in the setup phase");
    end
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = command.addr;
    pwrite  = command.write;
    pwdata  = command.write ? command.data : draw(rng);
    result.data        = '0;
    result.slverr      = 1'b0;
    result.aborted     = 1'b0;
    result.waits       = 0;
    result.start_cycle = cycle;
    result.end_cycle   = 0;
    apb_setup_cycle    = cycle;
    waited  = 0;
    state   = SETUP;
  endtask

  task automatic go_idle();
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = draw(rng);
    pwrite  = draw(rng) % 2 == 1;
    pwdata  = draw(rng);
    state   = IDLE;
    apb_busy = apb_commands.size() > 0;
  endtask

  task automatic sample_ready();
    if (pready === 1'b1) begin
      if ($isunknown({pslverr, command.write ? 32'd0 : prdata})) begin
        fail($sformatf("APB %s of %h completes with unknown PRDATA or PSLVERR",
                       command.write ? "write" : "read", command.addr));
      end
      result.data      = prdata;
      result.slverr    = pslverr;
      result.waits     = waited;
      result.end_cycle = cycle;
      state = DONE;
    end else begin
      waited++;
      if (waited > apb_timeout) begin
        fail($sformatf("APB %s of %h has waited %0d PCLK cycles for PREADY",
                       command.write ? "write" : "read", command.addr, waited));
        result.aborted = 1'b1;
        apb_results.push_back(result);
        go_idle();
      end
    end
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================

  always @(negedge pclk) begin
    if (presetn !== 1'b1) begin
      if (state != IDLE) begin
        result.aborted = 1'b1;
        apb_results.push_back(result);
      end
      while (apb_commands.size() > 0) begin
        void'(apb_commands.pop_front());
        result.aborted     = 1'b1;
        result.start_cycle = cycle;
        apb_results.push_back(result);
      end
      go_idle();
    end else begin
      case (state)
        IDLE: begin
          if (pready === 1'b1) begin
            fail("PREADY high outside a transfer");
          end
          if (apb_commands.size() > 0) begin
            apb_busy = 1'b1;
            start_setup();
          end
        end
        SETUP: begin
          penable = 1'b1;
          state   = ACCESS;
          sample_ready();
        end
        ACCESS: begin
          sample_ready();
        end
        DONE: begin
          apb_results.push_back(result);
          if (apb_commands.size() > 0) begin
            start_setup();
          end else begin
            if (pready === 1'b1) begin
              fail("PREADY held for more than one cycle");
            end
            go_idle();
          end
        end
        default: begin
          go_idle();
        end
      endcase
    end
  end

endmodule

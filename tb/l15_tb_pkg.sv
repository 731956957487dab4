// ============================================================================
// l15_tb_pkg.sv
// Shared state, settings and utilities of the bench
// ============================================================================

package l15_tb_pkg;

  import l15_ref_model_pkg::*;

  // ==========================================================================
  // Design constants
  // ==========================================================================

  localparam int          CORES         = 8;
  localparam int          BANKS         = 4;
  localparam int          WAYS          = 4;
  localparam int          SETS          = 64;
  localparam int          SLOTS         = 4;
  localparam int          TAGS          = 64;
  localparam int          MSHR_ENTRIES  = l15_pkg::MSHR_ENTRIES;
  localparam int          REPLAY_DEPTH  = 4;
  localparam int          RSP_CREDITS   = 8;
  localparam int          STARVE_LIMIT  = 4;
  localparam int          HIT_LATENCY   = 6;
  localparam int          CORE_RESET_MIN = 16;
  localparam int          APB_RESET_MIN  = 4;

  // Register offsets
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_INVALIDATE  = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CLEAR       = 12'h00C;
  localparam logic [11:0] REG_HIT         = 12'h010;
  localparam logic [11:0] REG_MISS        = 12'h014;
  localparam logic [11:0] REG_MERGE       = 12'h018;
  localparam logic [11:0] REG_REPLAY      = 12'h01C;
  localparam logic [11:0] REG_NOALLOC     = 12'h020;
  localparam logic [11:0] REG_FILL_ERROR  = 12'h024;

  localparam logic [31:0] CTRL_MASK       = 32'h0000_FF03;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    logic [35:0] addr;
    logic [1:0]  slot;
    int          tag;
    int          gap;
  } core_item_t;

  typedef struct {
    int          core;
    int          tag;
    logic [35:0] addr;
    logic [1:0]  slot;
    longint      accept_cycle;
    longint      response_cycle;
    bit          err;
  } response_record_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
  } apb_command_t;

  typedef struct {
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          waits;
    longint      start_cycle;
    longint      end_cycle;
  } apb_result_t;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  l15_ref_model     model;

  longint           cycle              = 0;
  int               errors             = 0;
  int               error_limit        = 40;
  bit               checks_armed       = 1'b0;
  bit               strict_unknowns    = 1'b0;
  bit               core_reset_acted   = 1'b0;
  bit               apb_reset_acted    = 1'b0;
  int unsigned      seed               = 1;

  // Core ports
  core_item_t       core_queue         [CORES][$];
  bit               core_loaded        [CORES];
  int               core_accepted      [CORES];
  bit               core_hold_credit   [CORES];
  int               core_release       [CORES];
  int               core_free_min      [CORES];
  int               core_free_max      [CORES];
  int               core_entries       [CORES];
  longint           core_last_accept   [CORES];
  longint           core_last_credit   [CORES];
  longint           core_ready_seen    [CORES];
  bit               core_idle_noise    = 1'b0;
  int               slot_open          [SLOTS];
  longint           total_accepted     = 0;
  longint           total_responses    = 0;
  longint           last_response_cycle = 0;
  bit               log_responses      = 1'b0;
  response_record_t response_log       [$];

  // L2 behaviour
  int               l2_ar_ready_pct    = 100;
  int               l2_latency_min     = 4;
  int               l2_latency_max     = 4;
  int               l2_gap_pct         = 0;
  int               l2_order           = 0;
  int               l2_error_pct       = 0;
  int               l2_last_rotate     = 0;
  bit               l2_hold_ar         = 1'b0;
  bit               l2_hold_r          = 1'b0;

  // L2 statistics
  longint           l2_ar_total        = 0;
  longint           l2_bursts_done     = 0;
  longint           l2_error_bursts    = 0;
  int               l2_ar_by_line      [longint unsigned];
  int               l2_open_bursts     = 0;
  longint           l2_last_beat       [longint unsigned];
  longint           rready_low_cycles  = 0;
  bit               traffic_stop       = 1'b0;

  // APB master
  apb_command_t     apb_commands       [$];
  apb_result_t      apb_results        [$];
  int               apb_timeout        = 60;
  bit               apb_busy           = 1'b0;
  longint           apb_setup_cycle    = 0;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  at cycle %0d: %s", cycle, message);
  endfunction

  // Each user draws from its own xorshift stream, so that results do not
  // depend on the order in which processes run.
  function automatic bit [31:0] draw(inout bit [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int pick(inout bit [63:0] state, input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(draw(state) % (high - low + 1));
  endfunction

  function automatic bit chance(inout bit [63:0] state, input int percent);
    return int'(draw(state) % 100) < percent;
  endfunction

  function automatic bit [63:0] stream(int index);
    return {seed * 32'h9E37_79B1 + 32'h1234_5677, 32'h7F4A_7C15 ^ (index * 32'h0101_0111 + 1)};
  endfunction

  // Address fields
  function automatic logic [35:0] chunk_addr(int tag, int set, int bank, int chunk);
    return {tag[25:0], set[5:0], bank[1:0], chunk[1:0]};
  endfunction

  function automatic longint unsigned line_of(logic [35:0] addr);
    return longint'(addr[35:2]);
  endfunction

  function automatic int ar_count(logic [35:0] addr);
    longint unsigned line;
    line = line_of(addr);
    return l2_ar_by_line.exists(line) ? l2_ar_by_line[line] : 0;
  endfunction

endpackage

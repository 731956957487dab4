// ============================================================================
// l15_tb_core.sv
// Core port driver, response monitor and entry model
// ============================================================================

module l15_tb_core
  import l15_tb_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [35:0]  req_addr,
  output logic [5:0]   req_tag,
  output logic [1:0]   req_slot,
  input  logic         rsp_valid,
  input  logic [5:0]   rsp_tag,
  input  logic [127:0] rsp_data,
  input  logic         rsp_err,
  output logic         rsp_credit
);

  bit [63:0]   rng          = 64'd1;
  core_item_t  item;
  bit          loaded       = 1'b0;
  bit          presenting   = 1'b0;
  int          gap_left     = 0;
  int          tag          = 0;
  int          credits      = RSP_CREDITS;
  int          entries      = 0;
  longint      free_at      [$];
  bit          tag_busy     [TAGS];
  logic [35:0] tag_addr     [TAGS];
  logic [1:0]  tag_slot     [TAGS];
  longint      tag_cycle    [TAGS];

  initial begin
    req_valid  = 1'b0;
    req_addr   = '0;
    req_tag    = '0;
    req_slot   = '0;
    rsp_credit = 1'b0;
    for (int i = 0; i < TAGS; i++) begin
      tag_busy[i]  = 1'b0;
      tag_addr[i]  = '0;
      tag_slot[i]  = '0;
      tag_cycle[i] = 0;
    end
    #0;
    rng = stream(CORE + 1);
  end

  // ==========================================================================
  // Core side reset
  // ==========================================================================

  task automatic flush();
    loaded     = 1'b0;
    presenting = 1'b0;
    gap_left   = 0;
    credits    = RSP_CREDITS;
    entries    = 0;
    free_at.delete();
    core_queue[CORE].delete();
    for (int i = 0; i < TAGS; i++) begin
      tag_busy[i] = 1'b0;
    end
    core_loaded[CORE]  = 1'b0;
    core_entries[CORE] = 0;
    req_valid  <= 1'b0;
    rsp_credit <= 1'b0;
  endtask

  // ==========================================================================
  // Responses into entries
  // ==========================================================================

  task automatic take_response();
    string            message;
    int               delay;
    response_record_t record;

    if (rsp_valid !== 1'b1) begin
      return;
    end
    if ($isunknown(rsp_tag)) begin
      fail($sformatf("core %0d: response with unknown tag", CORE));
      return;
    end
    if (!tag_busy[rsp_tag]) begin
      fail($sformatf("core %0d: response with tag %0d that is not outstanding", CORE, rsp_tag));
      return;
    end

    message = model.respond(CORE, int'(rsp_tag), rsp_data, rsp_err, cycle);
    if (message != "") begin
      fail(message);
    end

    record.core           = CORE;
    record.tag            = int'(rsp_tag);
    record.addr           = tag_addr[rsp_tag];
    record.slot           = tag_slot[rsp_tag];
    record.accept_cycle   = tag_cycle[rsp_tag];
    record.response_cycle = cycle;
    record.err            = rsp_err;
    if (log_responses) begin
      response_log.push_back(record);
    end

    tag_busy[rsp_tag] = 1'b0;
    slot_open[tag_slot[rsp_tag]]--;
    total_responses++;
    last_response_cycle = cycle;

    entries++;
    if (entries > RSP_CREDITS) begin
      fail($sformatf("core %0d: response overruns the %0d response entries", CORE, RSP_CREDITS));
    end
    delay = pick(rng, core_free_min[CORE], core_free_max[CORE]);
    free_at.push_back(cycle + longint'(delay));
    core_entries[CORE] = entries;
  endtask

  // ==========================================================================
  // Entry release and credit
  // ==========================================================================

  task automatic return_credit();
    bit pulse;
    pulse = 1'b0;
    if (free_at.size() > 0) begin
      if (core_hold_credit[CORE]) begin
        if (core_release[CORE] > 0) begin
          core_release[CORE]--;
          pulse = 1'b1;
        end
      end else if (free_at[0] <= cycle) begin
        pulse = 1'b1;
      end
    end
    if (pulse) begin
      core_last_credit[CORE] = cycle;
      void'(free_at.pop_front());
      entries--;
      credits++;
      core_entries[CORE] = entries;
    end
    rsp_credit <= pulse;
  endtask

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  function automatic int free_tag();
    int start;
    start = pick(rng, 0, TAGS - 1);
    for (int i = 0; i < TAGS; i++) begin
      if (!tag_busy[(start + i) % TAGS]) begin
        return (start + i) % TAGS;
      end
    end
    return -1;
  endfunction

  task automatic drive_request();
    string message;

    if (req_ready === 1'b1) begin
      core_ready_seen[CORE] = cycle;
    end
    if (req_ready === 1'b1 && credits <= 0) begin
      fail($sformatf("core %0d: ready high with no response credit left", CORE));
    end

    if (!loaded && core_queue[CORE].size() > 0) begin
      item     = core_queue[CORE].pop_front();
      loaded   = 1'b1;
      gap_left = item.gap;
      core_loaded[CORE] = 1'b1;
    end

    if (loaded && !presenting && gap_left == 0) begin
      tag = (item.tag < 0) ? free_tag() : item.tag;
      if (tag < 0 || tag_busy[tag]) begin
        fail($sformatf("core %0d: no free tag for a request", CORE));
        loaded = 1'b0;
        core_loaded[CORE] = 1'b0;
      end else begin
        presenting = 1'b1;
      end
    end else if (loaded && gap_left > 0) begin
      gap_left--;
    end

    if (presenting) begin
      req_valid <= 1'b1;
      req_addr  <= item.addr;
      req_tag   <= tag[5:0];
      req_slot  <= item.slot;
      if (req_ready === 1'b1) begin
        credits--;
        tag_busy[tag]  = 1'b1;
        tag_addr[tag]  = item.addr;
        tag_slot[tag]  = item.slot;
        tag_cycle[tag] = cycle;
        message = model.accept(CORE, tag, item.addr, item.slot, cycle);
        if (message != "") begin
          fail(message);
        end
        core_accepted[CORE]++;
        core_last_accept[CORE] = cycle;
        total_accepted++;
        presenting = 1'b0;
        loaded     = 1'b0;
        core_loaded[CORE] = 1'b0;
      end
    end else begin
      req_valid <= 1'b0;
      if (core_idle_noise) begin
        req_addr <= {draw(rng), draw(rng)};
        req_tag  <= draw(rng);
        req_slot <= draw(rng);
      end
    end
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      flush();
    end else begin
      take_response();
      return_credit();
      drive_request();
    end
  end

endmodule

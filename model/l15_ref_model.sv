// ============================================================================
// l15_ref_model.sv
// Reference model of responses, fetches and counters
// ============================================================================

package l15_ref_model_pkg;

  // ==========================================================================
  // Sizes and register values
  // ==========================================================================

  localparam int          MODEL_CORES   = 8;
  localparam int          HISTORY_DEPTH = 24;
  localparam logic [31:0] CTRL_RESET    = 32'h0000_FF03;

  // An error fill may serve a request accepted a few cycles before its last beat.
  localparam int          MERGE_SLACK   = 8;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    int     version;
    bit     err;
    longint ar_cycle;
    longint done_cycle;
  } fetch_t;

  typedef struct {
    longint unsigned line;
    int              version;
    bit              err;
    longint          ar_cycle;
  } burst_t;

  typedef struct {
    logic [35:0] addr;
    logic [1:0]  slot;
    longint      accept_cycle;
    int          floor;
  } request_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class l15_ref_model;

    // L2 image
    int              version       [longint unsigned];
    int              floor_version [longint unsigned];
    bit              changed       [longint unsigned];
    bit              poison        [longint unsigned];

    // Fetches and requests
    fetch_t          history       [longint unsigned][$];
    burst_t          inflight      [int];
    request_t        pending       [MODEL_CORES][int];
    int              entries;
    int              invalidates_open;
    longint          invalidate_done_cycle;

    // Counter predictions
    logic [31:0]     ctrl;
    longint          counted_requests;
    longint          counted_fetches;
    longint          counted_errors;
    longint          counted_responses;

    function new(int entry_count);
      entries               = entry_count;
      invalidates_open      = 0;
      invalidate_done_cycle = -1;
      ctrl                  = CTRL_RESET;
      counted_requests      = 0;
      counted_fetches       = 0;
      counted_errors        = 0;
      counted_responses     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Line image
    // ------------------------------------------------------------------------

    static function logic [63:0] mix(logic [63:0] value);
      logic [63:0] x;
      x = value + 64'h9E37_79B9_7F4A_7C15;
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      return x ^ (x >> 31);
    endfunction

    static function logic [127:0] chunk_data(longint unsigned line, int version, int chunk);
      logic [63:0] seed;
      seed = {line[33:0], 30'd0} ^ {32'd0, version[23:0], 6'd0, chunk[1:0]};
      return {mix(seed ^ 64'h5555_0000_0000_0001), mix(seed ^ 64'hAAAA_0000_0000_0002)};
    endfunction

    static function logic [255:0] beat_data(longint unsigned line, int version, int beat);
      return {chunk_data(line, version, 2 * beat + 1), chunk_data(line, version, 2 * beat)};
    endfunction

    function int current_version(longint unsigned line);
      return version.exists(line) ? version[line] : 0;
    endfunction

    function int floor_of(longint unsigned line);
      return floor_version.exists(line) ? floor_version[line] : 0;
    endfunction

    // Copies fetched before a change stay legal until an invalidate completes.
    function void change_line(longint unsigned line);
      version[line] = current_version(line) + 1;
      changed[line] = 1'b1;
    endfunction

    function void set_poison(longint unsigned line, bit value);
      poison[line] = value;
    endfunction

    function bit is_poisoned(longint unsigned line);
      return poison.exists(line) ? poison[line] : 1'b0;
    endfunction

    function void invalidate_started();
      invalidates_open++;
    endfunction

    // Requests accepted from here on must see the newest contents.
    function void invalidate_done(longint cycle);
      longint unsigned line;
      invalidates_open--;
      invalidate_done_cycle = cycle;
      if (changed.first(line) != 0) begin
        do begin
          floor_version[line] = current_version(line);
        end while (changed.next(line) != 0);
      end
      changed.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Control and counters
    // ------------------------------------------------------------------------

    function void write_ctrl(logic [31:0] value);
      ctrl = value & 32'h0000_FF03;
    endfunction

    function bit counting();
      return ctrl[1];
    endfunction

    function void clear_counters();
      counted_requests  = 0;
      counted_fetches   = 0;
      counted_errors    = 0;
      counted_responses = 0;
    endfunction

    function void core_reset();
      longint unsigned line;
      for (int core = 0; core < MODEL_CORES; core++) begin
        pending[core].delete();
      end
      inflight.delete();
      if (version.first(line) != 0) begin
        do begin
          floor_version[line] = version[line];
        end while (version.next(line) != 0);
      end
      changed.delete();
      ctrl = CTRL_RESET;
      clear_counters();
    endfunction

    // ------------------------------------------------------------------------
    // L2 side
    // ------------------------------------------------------------------------

    // Oldest request for a line
    function longint oldest_request(longint unsigned line);
      int     tag;
      longint oldest;
      oldest = -1;
      for (int core = 0; core < MODEL_CORES; core++) begin
        if (pending[core].first(tag) != 0) begin
          do begin
            if (pending[core][tag].addr[35:2] == line[33:0] &&
                (oldest < 0 || pending[core][tag].accept_cycle < oldest)) begin
              oldest = pending[core][tag].accept_cycle;
            end
          end while (pending[core].next(tag) != 0);
        end
      end
      return oldest;
    endfunction

    function string ar_accept(logic [39:0] araddr, logic [5:0] arid, longint cycle,
                              bit transient_error, output int snapshot, output bit err);
      longint unsigned line;
      int              key;
      longint          oldest;
      burst_t          burst;
      string           message;

      line     = longint'(araddr[39:6]);
      snapshot = current_version(line);
      err      = is_poisoned(line) || transient_error;
      message  = "";

      if (araddr[5:0] != 6'd0) begin
        message = $sformatf("AR address %h is not line aligned", araddr);
      end else if (arid[5:4] != araddr[7:6]) begin
        message = $sformatf("ARID %h names bank %0d, address %h is in bank %0d",
                            arid, arid[5:4], araddr, araddr[7:6]);
      end else if (int'(arid[3:0]) >= entries) begin
        message = $sformatf("ARID %h names entry %0d of %0d", arid, arid[3:0], entries);
      end else if (inflight.exists(int'(arid))) begin
        message = $sformatf("ARID %h reused while its burst is outstanding", arid);
      end else begin
        oldest = oldest_request(line);
        if (oldest < 0) begin
          message = $sformatf("AR for line %h that no outstanding request wants", araddr);
        end else if (invalidates_open == 0 && invalidate_done_cycle < oldest && inflight.first(key) != 0) begin
          // Two open entries for one line need an invalidate between their allocations.
          do begin
            if (inflight[key].line == line) begin
              message = $sformatf("second AR for line %h while ARID %h is outstanding", araddr, key);
            end
          end while (inflight.next(key) != 0);
        end
      end

      burst.line     = line;
      burst.version  = snapshot;
      burst.err      = err;
      burst.ar_cycle = cycle;
      inflight[int'(arid)] = burst;
      if (counting()) begin
        counted_fetches++;
      end
      return message;
    endfunction

    function string burst_done(logic [5:0] arid, longint cycle);
      burst_t burst;
      fetch_t fetch;
      if (!inflight.exists(int'(arid))) begin
        return $sformatf("R burst for ARID %h that has no AR", arid);
      end
      burst = inflight[int'(arid)];
      inflight.delete(int'(arid));
      fetch.version    = burst.version;
      fetch.err        = burst.err;
      fetch.ar_cycle   = burst.ar_cycle;
      fetch.done_cycle = cycle;
      remember(burst.line, fetch);
      if (burst.err && counting()) begin
        counted_errors++;
      end
      return "";
    endfunction

    function void remember(longint unsigned line, fetch_t fetch);
      if (!fetch.err && history.exists(line)) begin
        for (int i = 0; i < history[line].size(); i++) begin
          if (!history[line][i].err && history[line][i].version == fetch.version) begin
            return;
          end
        end
      end
      history[line].push_back(fetch);
      if (history[line].size() > HISTORY_DEPTH) begin
        void'(history[line].pop_front());
      end
    endfunction

    function int fetches_outstanding();
      return inflight.num();
    endfunction

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    function string accept(int core, int tag, logic [35:0] addr, logic [1:0] slot, longint cycle);
      request_t request;
      if (pending[core].exists(tag)) begin
        return $sformatf("core %0d reuses tag %0d while outstanding", core, tag);
      end
      request.addr         = addr;
      request.slot         = slot;
      request.accept_cycle = cycle;
      request.floor        = floor_of(longint'(addr[35:2]));
      pending[core][tag]   = request;
      if (counting()) begin
        counted_requests++;
      end
      return "";
    endfunction

    function string respond(int core, int tag, logic [127:0] data, logic err, longint cycle);
      request_t        request;
      longint unsigned line;
      int              chunk;
      logic [127:0]    expected;
      string           seen;

      if (!pending[core].exists(tag)) begin
        return $sformatf("core %0d: response with tag %0d that is not outstanding", core, tag);
      end
      request = pending[core][tag];
      pending[core].delete(tag);
      if (counting()) begin
        counted_responses++;
      end
      line  = longint'(request.addr[35:2]);
      chunk = int'(request.addr[1:0]);
      seen  = "";

      if (err === 1'b1) begin
        if (data !== 128'd0) begin
          return $sformatf("core %0d tag %0d addr %h: error response with data %h",
                           core, tag, request.addr, data);
        end
        if (history.exists(line)) begin
          for (int i = 0; i < history[line].size(); i++) begin
            if (history[line][i].err && history[line][i].version >= request.floor &&
                history[line][i].done_cycle + longint'(MERGE_SLACK) >= request.accept_cycle &&
                history[line][i].done_cycle <= cycle) begin
              return "";
            end
          end
        end
        return $sformatf("core %0d tag %0d addr %h: error response with no failed fetch to serve it",
                         core, tag, request.addr);
      end

      if (err !== 1'b0) begin
        return $sformatf("core %0d tag %0d: unknown error bit", core, tag);
      end

      if (history.exists(line)) begin
        for (int i = 0; i < history[line].size(); i++) begin
          if (!history[line][i].err && history[line][i].version >= request.floor &&
              history[line][i].done_cycle <= cycle) begin
            expected = chunk_data(line, history[line][i].version, chunk);
            if (data === expected) begin
              return "";
            end
            seen = $sformatf("%s v%0d=%h", seen, history[line][i].version, expected);
          end
        end
      end
      return $sformatf("core %0d tag %0d addr %h: data %h matches no legal fetch (floor v%0d:%s)",
                       core, tag, request.addr, data, request.floor, seen);
    endfunction

    function int outstanding(int core);
      return pending[core].num();
    endfunction

    function int outstanding_total();
      int count;
      count = 0;
      for (int core = 0; core < MODEL_CORES; core++) begin
        count += pending[core].num();
      end
      return count;
    endfunction

    function string missing_report();
      string text;
      int    tag;
      text = "";
      for (int core = 0; core < MODEL_CORES; core++) begin
        if (pending[core].first(tag) != 0) begin
          do begin
            text = $sformatf("%s [core %0d tag %0d addr %h accepted %0d]", text, core, tag,
                             pending[core][tag].addr, pending[core][tag].accept_cycle);
          end while (pending[core].next(tag) != 0);
        end
      end
      return text;
    endfunction

  endclass

endpackage

// ============================================================================
// l15.sv
// L1.5 uniform-buffer cache, top level
// ============================================================================

module l15
  import l15_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Core 0
  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [35:0]  core0_req_addr,
  input  logic [5:0]   core0_req_tag,
  input  logic [1:0]   core0_req_slot,
  output logic         core0_rsp_valid,
  output logic [5:0]   core0_rsp_tag,
  output logic [127:0] core0_rsp_data,
  output logic         core0_rsp_err,
  input  logic         core0_rsp_credit,

  // Core 1
  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [35:0]  core1_req_addr,
  input  logic [5:0]   core1_req_tag,
  input  logic [1:0]   core1_req_slot,
  output logic         core1_rsp_valid,
  output logic [5:0]   core1_rsp_tag,
  output logic [127:0] core1_rsp_data,
  output logic         core1_rsp_err,
  input  logic         core1_rsp_credit,

  // Core 2
  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [35:0]  core2_req_addr,
  input  logic [5:0]   core2_req_tag,
  input  logic [1:0]   core2_req_slot,
  output logic         core2_rsp_valid,
  output logic [5:0]   core2_rsp_tag,
  output logic [127:0] core2_rsp_data,
  output logic         core2_rsp_err,
  input  logic         core2_rsp_credit,

  // Core 3
  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [35:0]  core3_req_addr,
  input  logic [5:0]   core3_req_tag,
  input  logic [1:0]   core3_req_slot,
  output logic         core3_rsp_valid,
  output logic [5:0]   core3_rsp_tag,
  output logic [127:0] core3_rsp_data,
  output logic         core3_rsp_err,
  input  logic         core3_rsp_credit,

  // Core 4
  input  logic         core4_req_valid,
  output logic         core4_req_ready,
  input  logic [35:0]  core4_req_addr,
  input  logic [5:0]   core4_req_tag,
  input  logic [1:0]   core4_req_slot,
  output logic         core4_rsp_valid,
  output logic [5:0]   core4_rsp_tag,
  output logic [127:0] core4_rsp_data,
  output logic         core4_rsp_err,
  input  logic         core4_rsp_credit,

  // Core 5
  input  logic         core5_req_valid,
  output logic         core5_req_ready,
  input  logic [35:0]  core5_req_addr,
  input  logic [5:0]   core5_req_tag,
  input  logic [1:0]   core5_req_slot,
  output logic         core5_rsp_valid,
  output logic [5:0]   core5_rsp_tag,
  output logic [127:0] core5_rsp_data,
  output logic         core5_rsp_err,
  input  logic         core5_rsp_credit,

  // Core 6
  input  logic         core6_req_valid,
  output logic         core6_req_ready,
  input  logic [35:0]  core6_req_addr,
  input  logic [5:0]   core6_req_tag,
  input  logic [1:0]   core6_req_slot,
  output logic         core6_rsp_valid,
  output logic [5:0]   core6_rsp_tag,
  output logic [127:0] core6_rsp_data,
  output logic         core6_rsp_err,
  input  logic         core6_rsp_credit,

  // Core 7
  input  logic         core7_req_valid,
  output logic         core7_req_ready,
  input  logic [35:0]  core7_req_addr,
  input  logic [5:0]   core7_req_tag,
  input  logic [1:0]   core7_req_slot,
  output logic         core7_rsp_valid,
  output logic [5:0]   core7_rsp_tag,
  output logic [127:0] core7_rsp_data,
  output logic         core7_rsp_err,
  input  logic         core7_rsp_credit,

  // Draw completion
  input  logic [3:0]   draw_done,

  // AXI read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,

  // AXI read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // Reset regions, each with its own last distribution stage
  localparam int REGION_PORT    = 0;
  localparam int REGION_ARB     = REGION_PORT + NUM_CORES;
  localparam int REGION_SPINE   = REGION_ARB + NUM_BANKS;
  localparam int REGION_RSP     = REGION_SPINE + NUM_BANKS;
  localparam int REGION_FILL    = REGION_RSP + 1;
  localparam int REGION_DELIVER = REGION_FILL + 1;
  localparam int REGION_AXI     = REGION_DELIVER + 1;
  localparam int REGION_REGS    = REGION_AXI + 1;
  localparam int REGIONS        = REGION_REGS + 1;

  localparam int FQ = FILL_QUEUE_DEPTH;

  // Resets
  logic                                        core_gate;
  logic                                        core_early_n;
  logic [NUM_BANKS-1:0]                        bank_rst_n;
  logic [REGIONS-1:0]                          region_rst_n;

  // The synchronizer wrappers clear asynchronously, every other flop of
  // these domains resets synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic                                        apb_gate;
  logic                                        apb_rst_n;
  logic                                        apb_core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // Core ports
  logic [NUM_CORES-1:0]                        req_valid;
  logic [NUM_CORES-1:0]                        req_ready;
  logic [NUM_CORES-1:0][ADDR_W-1:0]            req_addr;
  logic [NUM_CORES-1:0][CORE_TAG_W-1:0]        req_tag;
  logic [NUM_CORES-1:0][SLOT_W-1:0]            req_slot;
  logic [NUM_CORES-1:0]                        rsp_credit;
  logic [NUM_CORES-1:0]                        rsp_valid;
  logic [NUM_CORES-1:0][CORE_TAG_W-1:0]        rsp_tag;
  logic [NUM_CORES-1:0][CHUNK_BITS-1:0]        rsp_data;
  logic [NUM_CORES-1:0]                        rsp_err;

  // Request network
  logic [NUM_CORES-1:0][NUM_BANKS-1:0]         head_request_next;
  logic [NUM_CORES-1:0][LINE_W-1:0]            head_line;
  logic [NUM_CORES-1:0][CHUNK_W-1:0]           head_chunk;
  logic [NUM_CORES-1:0][CORE_TAG_W-1:0]        head_tag;
  logic [NUM_CORES-1:0][SLOT_W-1:0]            head_slot;
  logic [NUM_CORES-1:0]                        head_grant;
  logic [NUM_BANKS-1:0][NUM_CORES-1:0]         arb_request;
  logic [NUM_BANKS-1:0][NUM_CORES-1:0]         arb_grant;

  // Bank pins
  logic [NUM_BANKS-1:0]                        req_valid_b;
  logic [NUM_BANKS-1:0][LINE_W-1:0]            req_line_b;
  logic [NUM_BANKS-1:0][CHUNK_W-1:0]           req_chunk_b;
  logic [NUM_BANKS-1:0][CORE_W-1:0]            req_core_b;
  logic [NUM_BANKS-1:0][CORE_TAG_W-1:0]        req_tag_b;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]            req_slot_b;
  logic [NUM_BANKS-1:0]                        req_credit_b;
  logic [NUM_BANKS-1:0]                        rsp_valid_b;
  logic [NUM_BANKS-1:0][CORE_W-1:0]            rsp_core_b;
  logic [NUM_BANKS-1:0][CORE_TAG_W-1:0]        rsp_tag_b;
  logic [NUM_BANKS-1:0][CHUNK_BITS-1:0]        rsp_data_b;
  logic [NUM_BANKS-1:0]                        rsp_credit_b;
  logic [NUM_BANKS-1:0]                        miss_valid_b;
  logic [NUM_BANKS-1:0][LINE_W-1:0]            miss_line_b;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]           miss_entry_b;
  logic [NUM_BANKS-1:0]                        miss_credit_b;
  logic [NUM_BANKS-1:0]                        fill_valid_b;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]           fill_entry_b;
  logic [NUM_BANKS-1:0]                        fill_err_b;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0]         fill_data_b;
  logic [NUM_BANKS-1:0]                        tgt_valid_b;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]           unused_tgt_entry_b;
  logic [NUM_BANKS-1:0][TARGETS-1:0]           tgt_mask_b;
  logic [NUM_BANKS-1:0][TARGETS*CORE_TAG_W-1:0] tgt_tag_b;
  logic [NUM_BANKS-1:0]                        ctl_enable_b;
  logic [NUM_BANKS-1:0]                        ctl_invalidate_b;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0]         ctl_draw_done_b;
  logic [NUM_BANKS-1:0]                        evt_hit_b;
  logic [NUM_BANKS-1:0]                        evt_miss_b;
  logic [NUM_BANKS-1:0]                        evt_merge_b;
  logic [NUM_BANKS-1:0]                        evt_replay_b;
  logic [NUM_BANKS-1:0]                        evt_noalloc_b;
  logic [NUM_BANKS-1:0]                        evt_busy_b;

  // Top side of the spine registers
  logic [NUM_BANKS-1:0]                        req_credit_s;
  logic [NUM_BANKS-1:0]                        rsp_credit_s;
  logic [NUM_BANKS-1:0]                        miss_valid_s;
  logic [NUM_BANKS-1:0][LINE_W-1:0]            miss_line_s;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]           miss_entry_s;
  logic [NUM_BANKS-1:0]                        miss_credit_s;
  logic [NUM_BANKS-1:0]                        fill_valid_s;
  logic [ENTRY_W-1:0]                          fill_entry_s;
  logic                                        fill_err_s;
  logic [LINE_BITS-1:0]                        fill_data_s;
  logic [NUM_BANKS-1:0]                        tgt_valid_s;
  logic [NUM_BANKS-1:0][TARGETS-1:0]           tgt_mask_s;
  logic [NUM_BANKS-1:0][TARGETS*CORE_TAG_W-1:0] tgt_tag_s;
  logic [NUM_BANKS-1:0]                        evt_hit_s;
  logic [NUM_BANKS-1:0]                        evt_miss_s;
  logic [NUM_BANKS-1:0]                        evt_merge_s;
  logic [NUM_BANKS-1:0]                        evt_replay_s;
  logic [NUM_BANKS-1:0]                        evt_noalloc_s;
  logic [NUM_BANKS-1:0]                        evt_busy_s;

  // Fill path
  logic                                        fill0_ce;
  logic                                        fill0_we;
  logic [AXI_ID_W-1:0]                         fill0_addr;
  logic [BEAT_BITS-1:0]                        fill0_rdata;
  logic                                        fill1_ce;
  logic                                        fill1_we;
  logic [AXI_ID_W-1:0]                         fill1_addr;
  logic [BEAT_BITS-1:0]                        fill1_rdata;
  logic [BEAT_BITS-1:0]                        fill_wdata;
  logic [FQ-1:0]                               entry_ready;
  logic [FQ-1:0][TARGETS-1:0]                  entry_mask;
  logic [FQ-1:0][NUM_CORES-1:0]                entry_ports;
  logic [FQ-1:0][TARGETS*CORE_TAG_W-1:0]       entry_tag;
  logic [FQ-1:0][LINE_BITS-1:0]                entry_data;
  logic [FQ-1:0]                               entry_err;
  logic [FQ-1:0][FQ-1:0]                       entry_older;
  logic [FQ-1:0]                               target_load;
  logic [TARGETS-1:0]                          target_mask;
  logic [NUM_CORES-1:0]                        target_ports;
  logic [FQ-1:0]                               entry_start;
  logic [FQ-1:0]                               entry_done;
  logic [NUM_CORES-1:0]                        deliver_valid;
  logic [NUM_CORES-1:0]                        deliver_err;
  logic [NUM_CORES-1:0][CORE_TAG_W-1:0]        deliver_tag;
  logic [NUM_CORES-1:0][CHUNK_BITS-1:0]        deliver_data;
  logic [NUM_CORES-1:0]                        claimed;
  logic                                        line_received;
  logic                                        fill_error;
  logic                                        fill_busy;
  logic                                        ar_busy;

  // Registers
  logic                                        apb_request;
  logic [11:0]                                 apb_address;
  logic                                        apb_write;
  logic [31:0]                                 apb_write_data;
  logic                                        apb_acknowledge;
  logic [31:0]                                 apb_read_data;
  logic                                        apb_error;
  logic                                        cache_enable;
  logic [NUM_CORES-1:0]                        port_enable;
  logic                                        invalidate;
  logic [NUM_SLOTS-1:0]                        draw_done_q;
  logic [4:0]                                  unused_scan_in;

  // --------------------------------------------------------------------------
  // Core port mapping
  // --------------------------------------------------------------------------

  assign req_valid[0]       = core0_req_valid;
  assign req_addr[0]        = core0_req_addr;
  assign req_tag[0]         = core0_req_tag;
  assign req_slot[0]        = core0_req_slot;
  assign rsp_credit[0]      = core0_rsp_credit;
  assign core0_req_ready    = req_ready[0];
  assign core0_rsp_valid    = rsp_valid[0];
  assign core0_rsp_tag      = rsp_tag[0];
  assign core0_rsp_data     = rsp_data[0];
  assign core0_rsp_err      = rsp_err[0];

  assign req_valid[1]       = core1_req_valid;
  assign req_addr[1]        = core1_req_addr;
  assign req_tag[1]         = core1_req_tag;
  assign req_slot[1]        = core1_req_slot;
  assign rsp_credit[1]      = core1_rsp_credit;
  assign core1_req_ready    = req_ready[1];
  assign core1_rsp_valid    = rsp_valid[1];
  assign core1_rsp_tag      = rsp_tag[1];
  assign core1_rsp_data     = rsp_data[1];
  assign core1_rsp_err      = rsp_err[1];

  assign req_valid[2]       = core2_req_valid;
  assign req_addr[2]        = core2_req_addr;
  assign req_tag[2]         = core2_req_tag;
  assign req_slot[2]        = core2_req_slot;
  assign rsp_credit[2]      = core2_rsp_credit;
  assign core2_req_ready    = req_ready[2];
  assign core2_rsp_valid    = rsp_valid[2];
  assign core2_rsp_tag      = rsp_tag[2];
  assign core2_rsp_data     = rsp_data[2];
  assign core2_rsp_err      = rsp_err[2];

  assign req_valid[3]       = core3_req_valid;
  assign req_addr[3]        = core3_req_addr;
  assign req_tag[3]         = core3_req_tag;
  assign req_slot[3]        = core3_req_slot;
  assign rsp_credit[3]      = core3_rsp_credit;
  assign core3_req_ready    = req_ready[3];
  assign core3_rsp_valid    = rsp_valid[3];
  assign core3_rsp_tag      = rsp_tag[3];
  assign core3_rsp_data     = rsp_data[3];
  assign core3_rsp_err      = rsp_err[3];

  assign req_valid[4]       = core4_req_valid;
  assign req_addr[4]        = core4_req_addr;
  assign req_tag[4]         = core4_req_tag;
  assign req_slot[4]        = core4_req_slot;
  assign rsp_credit[4]      = core4_rsp_credit;
  assign core4_req_ready    = req_ready[4];
  assign core4_rsp_valid    = rsp_valid[4];
  assign core4_rsp_tag      = rsp_tag[4];
  assign core4_rsp_data     = rsp_data[4];
  assign core4_rsp_err      = rsp_err[4];

  assign req_valid[5]       = core5_req_valid;
  assign req_addr[5]        = core5_req_addr;
  assign req_tag[5]         = core5_req_tag;
  assign req_slot[5]        = core5_req_slot;
  assign rsp_credit[5]      = core5_rsp_credit;
  assign core5_req_ready    = req_ready[5];
  assign core5_rsp_valid    = rsp_valid[5];
  assign core5_rsp_tag      = rsp_tag[5];
  assign core5_rsp_data     = rsp_data[5];
  assign core5_rsp_err      = rsp_err[5];

  assign req_valid[6]       = core6_req_valid;
  assign req_addr[6]        = core6_req_addr;
  assign req_tag[6]         = core6_req_tag;
  assign req_slot[6]        = core6_req_slot;
  assign rsp_credit[6]      = core6_rsp_credit;
  assign core6_req_ready    = req_ready[6];
  assign core6_rsp_valid    = rsp_valid[6];
  assign core6_rsp_tag      = rsp_tag[6];
  assign core6_rsp_data     = rsp_data[6];
  assign core6_rsp_err      = rsp_err[6];

  assign req_valid[7]       = core7_req_valid;
  assign req_addr[7]        = core7_req_addr;
  assign req_tag[7]         = core7_req_tag;
  assign req_slot[7]        = core7_req_slot;
  assign rsp_credit[7]      = core7_rsp_credit;
  assign core7_req_ready    = req_ready[7];
  assign core7_rsp_valid    = rsp_valid[7];
  assign core7_rsp_tag      = rsp_tag[7];
  assign core7_rsp_data     = rsp_data[7];
  assign core7_rsp_err      = rsp_err[7];

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  l15_reset #(
    .REGIONS (REGIONS)
  ) u_reset (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .core_gate      (core_gate),
    .core_early_n   (core_early_n),
    .bank_rst_n     (bank_rst_n),
    .region_rst_n   (region_rst_n),
    .apb_gate       (apb_gate),
    .apb_rst_n      (apb_rst_n),
    .apb_core_rst_n (apb_core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Request network
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < NUM_CORES; p++) begin : g_port
    l15_req_port u_port (
      .clk               (clk),
      .rst_n             (region_rst_n[REGION_PORT + p]),
      .core_gate         (core_gate),
      .scan_en           (scan_en),
      .port_enable       (port_enable[p]),
      .req_valid         (req_valid[p]),
      .req_ready         (req_ready[p]),
      .req_addr          (req_addr[p]),
      .req_tag           (req_tag[p]),
      .req_slot          (req_slot[p]),
      .rsp_credit        (rsp_credit[p]),
      .head_request_next (head_request_next[p]),
      .head_line         (head_line[p]),
      .head_chunk        (head_chunk[p]),
      .head_tag          (head_tag[p]),
      .head_slot         (head_slot[p]),
      .head_grant        (head_grant[p])
    );
  end

  // Transpose between port and bank views
  always_comb begin
    head_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      head_grant = head_grant | arb_grant[b];
      for (int p = 0; p < NUM_CORES; p++) begin
        arb_request[b][p] = head_request_next[p][b];
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arb
    l15_bank_arb u_arb (
      .clk           (clk),
      .rst_n         (region_rst_n[REGION_ARB + b]),
      .request_next  (arb_request[b]),
      .line          (head_line),
      .chunk         (head_chunk),
      .tag           (head_tag),
      .slot          (head_slot),
      .grant         (arb_grant[b]),
      .credit_return (req_credit_s[b]),
      .bank_valid    (req_valid_b[b]),
      .bank_line     (req_line_b[b]),
      .bank_chunk    (req_chunk_b[b]),
      .bank_core     (req_core_b[b]),
      .bank_tag      (req_tag_b[b]),
      .bank_slot     (req_slot_b[b])
    );
  end

  // --------------------------------------------------------------------------
  // Banks and their spine registers
  // --------------------------------------------------------------------------

  l15_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .req_valid      (req_valid_b[0]),
    .req_line       (req_line_b[0]),
    .req_chunk      (req_chunk_b[0]),
    .req_core       (req_core_b[0]),
    .req_tag        (req_tag_b[0]),
    .req_slot       (req_slot_b[0]),
    .req_credit     (req_credit_b[0]),
    .rsp_valid      (rsp_valid_b[0]),
    .rsp_core       (rsp_core_b[0]),
    .rsp_tag        (rsp_tag_b[0]),
    .rsp_data       (rsp_data_b[0]),
    .rsp_credit     (rsp_credit_b[0]),
    .miss_valid     (miss_valid_b[0]),
    .miss_line      (miss_line_b[0]),
    .miss_entry     (miss_entry_b[0]),
    .miss_credit    (miss_credit_b[0]),
    .fill_valid     (fill_valid_b[0]),
    .fill_entry     (fill_entry_b[0]),
    .fill_err       (fill_err_b[0]),
    .fill_data      (fill_data_b[0]),
    .tgt_valid      (tgt_valid_b[0]),
    .tgt_entry      (unused_tgt_entry_b[0]),
    .tgt_mask       (tgt_mask_b[0]),
    .tgt_tag        (tgt_tag_b[0]),
    .ctl_enable     (ctl_enable_b[0]),
    .ctl_invalidate (ctl_invalidate_b[0]),
    .ctl_draw_done  (ctl_draw_done_b[0]),
    .evt_hit        (evt_hit_b[0]),
    .evt_miss       (evt_miss_b[0]),
    .evt_merge      (evt_merge_b[0]),
    .evt_replay     (evt_replay_b[0]),
    .evt_noalloc    (evt_noalloc_b[0]),
    .evt_busy       (evt_busy_b[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  l15_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .req_valid      (req_valid_b[1]),
    .req_line       (req_line_b[1]),
    .req_chunk      (req_chunk_b[1]),
    .req_core       (req_core_b[1]),
    .req_tag        (req_tag_b[1]),
    .req_slot       (req_slot_b[1]),
    .req_credit     (req_credit_b[1]),
    .rsp_valid      (rsp_valid_b[1]),
    .rsp_core       (rsp_core_b[1]),
    .rsp_tag        (rsp_tag_b[1]),
    .rsp_data       (rsp_data_b[1]),
    .rsp_credit     (rsp_credit_b[1]),
    .miss_valid     (miss_valid_b[1]),
    .miss_line      (miss_line_b[1]),
    .miss_entry     (miss_entry_b[1]),
    .miss_credit    (miss_credit_b[1]),
    .fill_valid     (fill_valid_b[1]),
    .fill_entry     (fill_entry_b[1]),
    .fill_err       (fill_err_b[1]),
    .fill_data      (fill_data_b[1]),
    .tgt_valid      (tgt_valid_b[1]),
    .tgt_entry      (unused_tgt_entry_b[1]),
    .tgt_mask       (tgt_mask_b[1]),
    .tgt_tag        (tgt_tag_b[1]),
    .ctl_enable     (ctl_enable_b[1]),
    .ctl_invalidate (ctl_invalidate_b[1]),
    .ctl_draw_done  (ctl_draw_done_b[1]),
    .evt_hit        (evt_hit_b[1]),
    .evt_miss       (evt_miss_b[1]),
    .evt_merge      (evt_merge_b[1]),
    .evt_replay     (evt_replay_b[1]),
    .evt_noalloc    (evt_noalloc_b[1]),
    .evt_busy       (evt_busy_b[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  l15_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .req_valid      (req_valid_b[2]),
    .req_line       (req_line_b[2]),
    .req_chunk      (req_chunk_b[2]),
    .req_core       (req_core_b[2]),
    .req_tag        (req_tag_b[2]),
    .req_slot       (req_slot_b[2]),
    .req_credit     (req_credit_b[2]),
    .rsp_valid      (rsp_valid_b[2]),
    .rsp_core       (rsp_core_b[2]),
    .rsp_tag        (rsp_tag_b[2]),
    .rsp_data       (rsp_data_b[2]),
    .rsp_credit     (rsp_credit_b[2]),
    .miss_valid     (miss_valid_b[2]),
    .miss_line      (miss_line_b[2]),
    .miss_entry     (miss_entry_b[2]),
    .miss_credit    (miss_credit_b[2]),
    .fill_valid     (fill_valid_b[2]),
    .fill_entry     (fill_entry_b[2]),
    .fill_err       (fill_err_b[2]),
    .fill_data      (fill_data_b[2]),
    .tgt_valid      (tgt_valid_b[2]),
    .tgt_entry      (unused_tgt_entry_b[2]),
    .tgt_mask       (tgt_mask_b[2]),
    .tgt_tag        (tgt_tag_b[2]),
    .ctl_enable     (ctl_enable_b[2]),
    .ctl_invalidate (ctl_invalidate_b[2]),
    .ctl_draw_done  (ctl_draw_done_b[2]),
    .evt_hit        (evt_hit_b[2]),
    .evt_miss       (evt_miss_b[2]),
    .evt_merge      (evt_merge_b[2]),
    .evt_replay     (evt_replay_b[2]),
    .evt_noalloc    (evt_noalloc_b[2]),
    .evt_busy       (evt_busy_b[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  l15_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .req_valid      (req_valid_b[3]),
    .req_line       (req_line_b[3]),
    .req_chunk      (req_chunk_b[3]),
    .req_core       (req_core_b[3]),
    .req_tag        (req_tag_b[3]),
    .req_slot       (req_slot_b[3]),
    .req_credit     (req_credit_b[3]),
    .rsp_valid      (rsp_valid_b[3]),
    .rsp_core       (rsp_core_b[3]),
    .rsp_tag        (rsp_tag_b[3]),
    .rsp_data       (rsp_data_b[3]),
    .rsp_credit     (rsp_credit_b[3]),
    .miss_valid     (miss_valid_b[3]),
    .miss_line      (miss_line_b[3]),
    .miss_entry     (miss_entry_b[3]),
    .miss_credit    (miss_credit_b[3]),
    .fill_valid     (fill_valid_b[3]),
    .fill_entry     (fill_entry_b[3]),
    .fill_err       (fill_err_b[3]),
    .fill_data      (fill_data_b[3]),
    .tgt_valid      (tgt_valid_b[3]),
    .tgt_entry      (unused_tgt_entry_b[3]),
    .tgt_mask       (tgt_mask_b[3]),
    .tgt_tag        (tgt_tag_b[3]),
    .ctl_enable     (ctl_enable_b[3]),
    .ctl_invalidate (ctl_invalidate_b[3]),
    .ctl_draw_done  (ctl_draw_done_b[3]),
    .evt_hit        (evt_hit_b[3]),
    .evt_miss       (evt_miss_b[3]),
    .evt_merge      (evt_merge_b[3]),
    .evt_replay     (evt_replay_b[3]),
    .evt_noalloc    (evt_noalloc_b[3]),
    .evt_busy       (evt_busy_b[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_spine
    l15_spine u_spine (
      .clk               (clk),
      .rst_n             (region_rst_n[REGION_SPINE + b]),
      .scan_en           (scan_en),
      .fill_valid_in     (fill_valid_s[b]),
      .fill_entry_in     (fill_entry_s),
      .fill_err_in       (fill_err_s),
      .fill_data_in      (fill_data_s),
      .fill_valid        (fill_valid_b[b]),
      .fill_entry        (fill_entry_b[b]),
      .fill_err          (fill_err_b[b]),
      .fill_data         (fill_data_b[b]),
      .tgt_valid_in      (tgt_valid_b[b]),
      .tgt_mask_in       (tgt_mask_b[b]),
      .tgt_tag_in        (tgt_tag_b[b]),
      .tgt_valid         (tgt_valid_s[b]),
      .tgt_mask          (tgt_mask_s[b]),
      .tgt_tag           (tgt_tag_s[b]),
      .miss_valid_in     (miss_valid_b[b]),
      .miss_line_in      (miss_line_b[b]),
      .miss_entry_in     (miss_entry_b[b]),
      .miss_valid        (miss_valid_s[b]),
      .miss_line         (miss_line_s[b]),
      .miss_entry        (miss_entry_s[b]),
      .req_credit_in     (req_credit_b[b]),
      .req_credit        (req_credit_s[b]),
      .rsp_credit_in     (rsp_credit_s[b]),
      .rsp_credit        (rsp_credit_b[b]),
      .miss_credit_in    (miss_credit_s[b]),
      .miss_credit       (miss_credit_b[b]),
      .ctl_enable_in     (cache_enable),
      .ctl_invalidate_in (invalidate),
      .ctl_draw_done_in  (draw_done_q),
      .ctl_enable        (ctl_enable_b[b]),
      .ctl_invalidate    (ctl_invalidate_b[b]),
      .ctl_draw_done     (ctl_draw_done_b[b]),
      .evt_hit_in        (evt_hit_b[b]),
      .evt_miss_in       (evt_miss_b[b]),
      .evt_merge_in      (evt_merge_b[b]),
      .evt_replay_in     (evt_replay_b[b]),
      .evt_noalloc_in    (evt_noalloc_b[b]),
      .evt_busy_in       (evt_busy_b[b]),
      .evt_hit           (evt_hit_s[b]),
      .evt_miss          (evt_miss_s[b]),
      .evt_merge         (evt_merge_s[b]),
      .evt_replay        (evt_replay_s[b]),
      .evt_noalloc       (evt_noalloc_s[b]),
      .evt_busy          (evt_busy_s[b])
    );
  end

  // The top's own chains are stitched after placement
  assign scan_out[20:16] = '0;
  assign unused_scan_in  = scan_in[20:16];

  // --------------------------------------------------------------------------
  // Response network
  // --------------------------------------------------------------------------

  l15_rsp_net u_rsp_net (
    .clk         (clk),
    .rst_n       (region_rst_n[REGION_RSP]),
    .core_gate   (core_gate),
    .scan_en     (scan_en),
    .bank_valid  (rsp_valid_b),
    .bank_core   (rsp_core_b),
    .bank_tag    (rsp_tag_b),
    .bank_data   (rsp_data_b),
    .bank_credit (rsp_credit_s),
    .fill_valid  (deliver_valid),
    .fill_err    (deliver_err),
    .fill_tag    (deliver_tag),
    .fill_data   (deliver_data),
    .claimed     (claimed),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .rsp_data    (rsp_data),
    .rsp_err     (rsp_err)
  );

  // --------------------------------------------------------------------------
  // Fill path
  // --------------------------------------------------------------------------

  l15_sram_fill u_fill0 (
    .clk   (clk),
    .ce    (fill0_ce),
    .we    (fill0_we),
    .addr  (fill0_addr),
    .wdata (fill_wdata),
    .rdata (fill0_rdata)
  );

  l15_sram_fill u_fill1 (
    .clk   (clk),
    .ce    (fill1_ce),
    .we    (fill1_we),
    .addr  (fill1_addr),
    .wdata (fill_wdata),
    .rdata (fill1_rdata)
  );

  l15_fill_buf u_fill_buf (
    .clk           (clk),
    .rst_n         (region_rst_n[REGION_FILL]),
    .core_gate     (core_gate),
    .scan_en       (scan_en),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .fill0_ce      (fill0_ce),
    .fill0_we      (fill0_we),
    .fill0_addr    (fill0_addr),
    .fill0_rdata   (fill0_rdata),
    .fill1_ce      (fill1_ce),
    .fill1_we      (fill1_we),
    .fill1_addr    (fill1_addr),
    .fill1_rdata   (fill1_rdata),
    .fill_wdata    (fill_wdata),
    .fill_valid    (fill_valid_s),
    .fill_entry    (fill_entry_s),
    .fill_err      (fill_err_s),
    .fill_data     (fill_data_s),
    .tgt_valid     (tgt_valid_s),
    .tgt_mask      (tgt_mask_s),
    .tgt_tag       (tgt_tag_s),
    .entry_ready   (entry_ready),
    .entry_mask    (entry_mask),
    .entry_ports   (entry_ports),
    .entry_tag     (entry_tag),
    .entry_data    (entry_data),
    .entry_err     (entry_err),
    .entry_older   (entry_older),
    .target_load   (target_load),
    .target_mask   (target_mask),
    .target_ports  (target_ports),
    .start         (entry_start),
    .done          (entry_done),
    .line_received (line_received),
    .fill_error    (fill_error),
    .busy          (fill_busy)
  );

  l15_fill_deliver u_fill_deliver (
    .clk           (clk),
    .rst_n         (region_rst_n[REGION_DELIVER]),
    .entry_ready   (entry_ready),
    .entry_mask    (entry_mask),
    .entry_ports   (entry_ports),
    .entry_tag     (entry_tag),
    .entry_data    (entry_data),
    .entry_err     (entry_err),
    .entry_older   (entry_older),
    .target_load   (target_load),
    .target_mask   (target_mask),
    .target_ports  (target_ports),
    .start         (entry_start),
    .done          (entry_done),
    .claimed       (claimed),
    .deliver_valid (deliver_valid),
    .deliver_err   (deliver_err),
    .deliver_tag   (deliver_tag),
    .deliver_data  (deliver_data)
  );

  // --------------------------------------------------------------------------
  // AXI read address
  // --------------------------------------------------------------------------

  l15_axi_ar u_axi_ar (
    .clk           (clk),
    .rst_n         (region_rst_n[REGION_AXI]),
    .core_gate     (core_gate),
    .scan_en       (scan_en),
    .miss_valid    (miss_valid_s),
    .miss_line     (miss_line_s),
    .miss_entry    (miss_entry_s),
    .miss_credit   (miss_credit_s),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .line_received (line_received),
    .busy          (ar_busy)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  l15_apb_slave u_apb_slave (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .gate        (apb_gate),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .request     (apb_request),
    .address     (apb_address),
    .write       (apb_write),
    .write_data  (apb_write_data),
    .acknowledge (apb_acknowledge),
    .read_data   (apb_read_data),
    .error       (apb_error)
  );

  l15_regs u_regs (
    .clk             (clk),
    .rst_n           (region_rst_n[REGION_REGS]),
    .core_early_n    (core_early_n),
    .handshake_rst_n (apb_core_rst_n),
    .request         (apb_request),
    .address         (apb_address),
    .write           (apb_write),
    .write_data      (apb_write_data),
    .acknowledge     (apb_acknowledge),
    .read_data       (apb_read_data),
    .error           (apb_error),
    .cache_enable    (cache_enable),
    .port_enable     (port_enable),
    .invalidate      (invalidate),
    .draw_done       (draw_done),
    .draw_done_q     (draw_done_q),
    .evt_hit         (evt_hit_s),
    .evt_miss        (evt_miss_s),
    .evt_merge       (evt_merge_s),
    .evt_replay      (evt_replay_s),
    .evt_noalloc     (evt_noalloc_s),
    .evt_busy        (evt_busy_s),
    .fill_error      (fill_error),
    .fill_busy       (fill_busy | ar_busy)
  );

endmodule

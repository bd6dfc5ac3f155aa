// ============================================================================
// gather_engine.sv : indexed gather engine, top level
// ============================================================================

module gather_engine
  import ge_pkg::*;
#(
  parameter int TABLE_DEPTH = ge_pkg::TABLE_DEPTH
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         idx_tvalid,
  output logic         idx_tready,
  input  logic [255:0] idx_tdata,

  output logic         line_tvalid,
  input  logic         line_tready,
  output logic [511:0] line_tdata,
  output logic [63:0]  line_tkeep,
  output logic         line_tlast,
  output logic         line_tuser,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [27:0]  cmd_addr,
  output logic [6:0]   cmd_tag,

  input  logic         ret_valid,
  input  logic [6:0]   ret_tag,
  input  logic [511:0] ret_data,
  input  logic         ret_poison,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [7:0]   csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic control_reset_n;
  logic core_reset_last;
  logic reset_hold;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_rst_ctl (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (control_reset_n)
  );

  // Root gates stay open through reset and one cycle after it, so that every flop behind them
  // sees its synchronous reset.
  always_ff @(posedge clk) begin
    core_reset_last <= ~core_reset_n;
  end

  assign reset_hold = ~core_reset_n | core_reset_last;

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  logic clk_idx_in;
  logic clk_table;
  logic clk_return;
  logic clk_line_out;
  logic enable_idx_in;
  logic enable_table;
  logic enable_return;
  logic enable_line_out;

  logic job_pending;
  logic core_busy;
  logic in_flight_any;
  logic idx_in_active;
  logic addr_gen_active;
  logic line_table_active;
  logic return_active;
  logic return_stages_active;
  logic line_out_active;

  // enables, one cycle ahead
  always_ff @(posedge clk) begin
    enable_idx_in   <= job_pending | core_busy | idx_in_active | reset_hold;
    enable_table    <= job_pending | core_busy | addr_gen_active | line_table_active | in_flight_any
                       | ret_valid | return_active | reset_hold;
    enable_return   <= in_flight_any | ret_valid | return_active | reset_hold;
    enable_line_out <= job_pending | core_busy | return_active | line_out_active | reset_hold;
  end

  clock_gate u_cg_idx_in (
    .clk_in      (clk),
    .enable      (enable_idx_in),
    .test_enable (scan_en),
    .clk_out     (clk_idx_in)
  );

  clock_gate u_cg_table (
    .clk_in      (clk),
    .enable      (enable_table),
    .test_enable (scan_en),
    .clk_out     (clk_table)
  );

  clock_gate u_cg_return (
    .clk_in      (clk),
    .enable      (enable_return),
    .test_enable (scan_en),
    .clk_out     (clk_return)
  );

  clock_gate u_cg_line_out (
    .clk_in      (clk),
    .enable      (enable_line_out),
    .test_enable (scan_en),
    .clk_out     (clk_line_out)
  );

  // ==========================================================================
  // Forward path
  // ==========================================================================

  logic                 job_start;
  logic [ADDRESS_W-1:0] job_base;
  logic [COUNT_W-1:0]   job_count;
  logic                 job_done;
  logic                 line_sent;
  logic                 idx_tready_q;

  logic                     beat_valid;
  logic                     beat_ready;
  logic [LANES*INDEX_W-1:0] beat_index;
  logic [LANES-1:0]         beat_lane_valid;
  logic [SLOT_W-1:0]        beat_slot;
  logic                     beat_half;

  logic                           req_valid;
  logic                           req_ready;
  logic [1:0][LINE_W-1:0]         req_line;
  logic [1:0][LANES-1:0]          req_lanes;
  logic [LANES-1:0][OFFSET_W-1:0] req_offset;
  logic [LANES-1:0][BANK_W-1:0]   req_bank;
  logic [LANES-1:0]               req_repeat;
  logic [SLOT_W-1:0]              req_slot;
  logic                           req_half;

  logic [TABLE_DEPTH-1:0]                  entry_pending;
  logic [TABLE_DEPTH-1:0][LINE_W-1:0]      entry_line;
  logic [TABLE_DEPTH-1:0][TAG_W-1:0]       entry_tag;
  logic [TABLE_DEPTH-1:0][TABLE_DEPTH-1:0] entry_older;
  logic                                    issue_valid;
  logic [TABLE_DEPTH-1:0]                  issue_entry;
  logic [TAG_W-1:0]                        issue_tag;
  logic                                    cmd_valid_q;

  logic [LANES-1:0]               hit_valid;
  logic [LANES-1:0][TAG_W-1:0]    hit_tag;
  logic [LANES-1:0][1:0]          hit_macro;
  logic [LANES-1:0][1:0]          hit_record_index;
  logic [LANES-1:0][RECORD_W-1:0] hit_record;

  logic             ret0_valid;
  logic             ret0_live;
  logic [TAG_W-1:0] ret0_tag;
  logic             ret1_valid;
  logic [TAG_W-1:0] ret1_tag;
  logic [4:0]       ret2_count;
  logic [1:0]       ret2_rotation;
  logic [15:0]      dropped_count;

  logic [DEFER_BANKS-1:0]                defer_valid;
  logic [DEFER_BANKS-1:0][SLOT_W-1:0]    defer_slot;
  logic [DEFER_BANKS-1:0][3:0]           defer_lane;
  logic [DEFER_BANKS-1:0][ELEMENT_W-1:0] defer_data;
  logic [BANK_W-1:0]                     defer_rotation;
  logic                                  defer_poison;
  logic                                  drain_take;
  logic [ELEMENTS-1:0]                   drain_lane_write;
  logic [ELEMENTS-1:0][BANK_W-1:0]       drain_lane_bank;
  logic [LINE_MACROS-1:0][SLOT_W-1:0]    drain_pair_slot;
  logic [DEFER_BANKS-1:0][ELEMENT_W-1:0] drain_data;
  logic                                  drain_poison;
  logic [DEFER_BANKS-1:0]                defer_release;
  logic                                  defer_active;
  logic [SLOT_W-1:0]                     oldest_slot;
  logic                                  oldest_take;
  logic                                  oldest_found;
  logic [ELEMENT_W-1:0]                  oldest_data;
  logic                                  oldest_poison;

  idx_in u_idx_in (
    .clk             (clk_idx_in),
    .rst_n           (core_reset_n),
    .job_start       (job_start),
    .job_count       (job_count),
    .job_done        (job_done),
    .core_busy       (core_busy),
    .idx_tvalid      (idx_tvalid),
    .idx_tready      (idx_tready_q),
    .idx_tdata       (idx_tdata),
    .line_sent       (line_sent),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_index      (beat_index),
    .beat_lane_valid (beat_lane_valid),
    .beat_slot       (beat_slot),
    .beat_half       (beat_half),
    .active          (idx_in_active)
  );

  addr_gen u_addr_gen (
    .clk              (clk_table),
    .rst_n            (core_reset_n),
    .job_base         (job_base),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_index       (beat_index),
    .beat_lane_valid  (beat_lane_valid),
    .beat_slot        (beat_slot),
    .beat_half        (beat_half),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_line         (req_line),
    .req_lanes        (req_lanes),
    .req_offset       (req_offset),
    .req_bank         (req_bank),
    .req_repeat       (req_repeat),
    .req_slot         (req_slot),
    .req_half         (req_half),
    .active           (addr_gen_active)
  );

  line_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_line_table (
    .clk              (clk_table),
    .rst_n            (core_reset_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_line         (req_line),
    .req_lanes        (req_lanes),
    .req_offset       (req_offset),
    .req_bank         (req_bank),
    .req_repeat       (req_repeat),
    .req_slot         (req_slot),
    .req_half         (req_half),
    .entry_pending    (entry_pending),
    .entry_line       (entry_line),
    .entry_tag        (entry_tag),
    .entry_older      (entry_older),
    .issue_valid      (issue_valid),
    .issue_entry      (issue_entry),
    .issue_tag        (issue_tag),
    .hit_valid        (hit_valid),
    .hit_tag          (hit_tag),
    .hit_macro        (hit_macro),
    .hit_record_index (hit_record_index),
    .hit_record       (hit_record),
    .ret0_valid       (ret0_valid),
    .ret0_live        (ret0_live),
    .ret0_tag         (ret0_tag),
    .ret1_valid       (ret1_valid),
    .ret1_tag         (ret1_tag),
    .ret2_count       (ret2_count),
    .ret2_rotation    (ret2_rotation),
    .defer_release    (defer_release),
    .in_flight_any    (in_flight_any),
    .dropped_count    (dropped_count),
    .active           (line_table_active)
  );

  // The picker's last_bank output is kept for a later picker change and has no load here.
  read_picker #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_read_picker (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .entry_pending (entry_pending),
    .entry_line    (entry_line),
    .entry_tag     (entry_tag),
    .entry_older   (entry_older),
    .issue_valid   (issue_valid),
    .issue_entry   (issue_entry),
    .issue_tag     (issue_tag),
    .cmd_valid     (cmd_valid_q),
    .cmd_ready     (cmd_ready),
    .cmd_addr      (cmd_addr),
    .cmd_tag       (cmd_tag),
    .last_bank     ()
  );

  // ==========================================================================
  // Return path
  // ==========================================================================

  logic [HIT_MACROS-1:0][63:0]        record_data;
  logic [LINE_MACROS-1:0]             lb_write_enable;
  logic [LINE_MACROS-1:0][SLOT_W-1:0] lb_write_slot;
  logic [LINE_MACROS-1:0][63:0]       lb_write_data;
  logic [LINE_MACROS-1:0][63:0]       lb_write_mask;
  logic [LINE_MACROS-1:0]             wr_valid;
  logic [LINE_MACROS-1:0][SLOT_W-1:0] wr_slot;
  logic [LINE_MACROS-1:0][1:0]        wr_lanes;
  logic                               wr_poison;
  logic                               lb_read_enable;
  logic [SLOT_W-1:0]                  lb_read_slot;
  logic [LINE_MACROS-1:0][63:0]       lb_read_data;
  logic                               line_tvalid_q;

  hit_store u_hit_store (
    .clk              (clk),
    .hit_valid        (hit_valid),
    .hit_tag          (hit_tag),
    .hit_macro        (hit_macro),
    .hit_record_index (hit_record_index),
    .hit_record       (hit_record),
    .ret1_valid       (ret1_valid),
    .ret1_tag         (ret1_tag),
    .record_data      (record_data)
  );

  return_path u_return_path (
    .clk             (clk),
    .gclk            (clk_return),
    .rst_n           (core_reset_n),
    .ret_valid       (ret_valid),
    .ret_tag         (ret_tag),
    .ret_data        (ret_data),
    .ret_poison      (ret_poison),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .ret0_valid      (ret0_valid),
    .ret0_live       (ret0_live),
    .ret0_tag        (ret0_tag),
    .ret1_valid      (ret1_valid),
    .ret1_tag        (ret1_tag),
    .ret2_count      (ret2_count),
    .ret2_rotation   (ret2_rotation),
    .record_data     (record_data),
    .lb_write_enable (lb_write_enable),
    .lb_write_slot   (lb_write_slot),
    .lb_write_data   (lb_write_data),
    .lb_write_mask   (lb_write_mask),
    .wr_valid        (wr_valid),
    .wr_slot         (wr_slot),
    .wr_lanes        (wr_lanes),
    .wr_poison       (wr_poison),
    .defer_valid      (defer_valid),
    .defer_slot       (defer_slot),
    .defer_lane       (defer_lane),
    .defer_data       (defer_data),
    .defer_rotation   (defer_rotation),
    .defer_poison     (defer_poison),
    .drain_take       (drain_take),
    .drain_lane_write (drain_lane_write),
    .drain_lane_bank  (drain_lane_bank),
    .drain_pair_slot  (drain_pair_slot),
    .drain_data       (drain_data),
    .drain_poison     (drain_poison),
    .active          (return_stages_active)
  );

  defer_store u_defer_store (
    .clk              (clk_return),
    .rst_n            (core_reset_n),
    .defer_valid      (defer_valid),
    .defer_slot       (defer_slot),
    .defer_lane       (defer_lane),
    .defer_data       (defer_data),
    .defer_rotation   (defer_rotation),
    .defer_poison     (defer_poison),
    .drain_take       (drain_take),
    .drain_lane_write (drain_lane_write),
    .drain_lane_bank  (drain_lane_bank),
    .drain_pair_slot  (drain_pair_slot),
    .drain_data       (drain_data),
    .drain_poison     (drain_poison),
    .oldest_slot      (oldest_slot),
    .oldest_take      (oldest_take),
    .oldest_found     (oldest_found),
    .oldest_data      (oldest_data),
    .oldest_poison    (oldest_poison),
    .release_bank     (defer_release),
    .active           (defer_active)
  );

  // The store drains through the return stages, so it keeps the return gate
  // open after the last return of a job.
  assign return_active = return_stages_active | defer_active;

  line_buffer u_line_buffer (
    .clk          (clk),
    .write_enable (lb_write_enable),
    .write_slot   (lb_write_slot),
    .write_data   (lb_write_data),
    .write_mask   (lb_write_mask),
    .read_enable  (lb_read_enable),
    .read_slot    (lb_read_slot),
    .read_data    (lb_read_data)
  );

  line_out u_line_out (
    .clk            (clk_line_out),
    .rst_n          (core_reset_n),
    .job_start      (job_start),
    .job_count      (job_count),
    .wr_valid       (wr_valid),
    .wr_slot        (wr_slot),
    .wr_lanes       (wr_lanes),
    .wr_poison      (wr_poison),
    .oldest_slot    (oldest_slot),
    .oldest_take    (oldest_take),
    .oldest_found   (oldest_found),
    .oldest_data    (oldest_data),
    .oldest_poison  (oldest_poison),
    .lb_read_enable (lb_read_enable),
    .lb_read_slot   (lb_read_slot),
    .lb_read_data   (lb_read_data),
    .line_tvalid    (line_tvalid_q),
    .line_tready    (line_tready),
    .line_tdata     (line_tdata),
    .line_tkeep     (line_tkeep),
    .line_tlast     (line_tlast),
    .line_tuser     (line_tuser),
    .line_sent      (line_sent),
    .job_done       (job_done),
    .active         (line_out_active)
  );

  // ==========================================================================
  // Control port
  // ==========================================================================

  logic csr_awready_q;
  logic csr_wready_q;
  logic csr_bvalid_q;
  logic csr_arready_q;
  logic csr_rvalid_q;

  ctl_regs u_ctl_regs (
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (control_reset_n),
    .clk           (clk),
    .rst_n         (core_reset_n),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready_q),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready_q),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid_q),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready_q),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid_q),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_irq       (csr_irq),
    .job_pending   (job_pending),
    .job_start     (job_start),
    .job_base      (job_base),
    .job_count     (job_count),
    .core_busy     (core_busy),
    .dropped_count (dropped_count)
  );

  // ==========================================================================
  // Port handshakes in reset
  // ==========================================================================

  // The synchronized resets cut every ready and valid in the cycle before the logic behind the
  // port takes its reset, so that no transfer completes into logic in reset. The raw reset ports
  // are kept off these outputs because they change at any time relative to the neighbours' clocks.
  assign idx_tready  = idx_tready_q & core_reset_n;
  assign line_tvalid = line_tvalid_q & core_reset_n;
  assign cmd_valid   = cmd_valid_q & core_reset_n;

  assign csr_awready = csr_awready_q & control_reset_n;
  assign csr_wready  = csr_wready_q & control_reset_n;
  assign csr_bvalid  = csr_bvalid_q & control_reset_n;
  assign csr_arready = csr_arready_q & control_reset_n;
  assign csr_rvalid  = csr_rvalid_q & control_reset_n;

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule

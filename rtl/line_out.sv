// ============================================================================
// line_out.sv : slot tracking, in-order drain and line output
// ============================================================================

module line_out
  import ge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  job_start,
  input  logic [COUNT_W-1:0]                    job_count,
  input  logic [LINE_MACROS-1:0]                wr_valid,
  input  logic [LINE_MACROS-1:0][SLOT_W-1:0]    wr_slot,
  input  logic [LINE_MACROS-1:0][1:0]           wr_lanes,
  input  logic                                  wr_poison,
  output logic [SLOT_W-1:0]                     oldest_slot,
  output logic                                  oldest_take,
  input  logic                                  oldest_found,
  input  logic [ELEMENT_W-1:0]                  oldest_data,
  input  logic                                  oldest_poison,
  output logic                                  lb_read_enable,
  output logic [SLOT_W-1:0]                     lb_read_slot,
  input  logic [LINE_MACROS-1:0][63:0]          lb_read_data,
  output logic                                  line_tvalid,
  input  logic                                  line_tready,
  output logic [511:0]                          line_tdata,
  output logic [63:0]                           line_tkeep,
  output logic                                  line_tlast,
  output logic                                  line_tuser,
  output logic                                  line_sent,
  output logic                                  job_done,
  output logic                                  active
);

  // a 32-bit count spans up to 2^28 lines
  localparam int LINES_W = COUNT_W - 3;

  typedef struct packed {
    logic [ELEMENTS-1:0][ELEMENT_W-1:0]  data;
    logic [ELEMENTS-1:0]                 keep;
    logic                                last;
    logic                                poison;
  } line_t;

  logic [LINES_W-1:0]                     start_lines;
  logic [ELEMENTS-1:0]                    start_keep;

  logic                                   job_active;
  logic [SLOT_W-1:0]                      head_slot;
  logic [SLOTS-1:0]                       head_select;
  logic [LINES_W-1:0]                     lines_left;
  logic                                   head_last;
  logic [ELEMENTS-1:0]                    last_keep;

  logic [SLOTS-1:0][ELEMENTS-1:0]         slot_written;
  logic [SLOTS-1:0]                       slot_poison;

  logic [ELEMENTS-1:0]                    head_written;
  logic [ELEMENTS-1:0]                    head_need;
  logic [ELEMENTS-1:0]                    head_missing;
  logic                                   head_written_all;
  logic                                   head_one_missing;
  logic                                   head_complete;
  logic                                   head_slot_poison;
  logic                                   buffer_full;
  logic                                   issue;

  logic                                   read_valid;
  logic [ELEMENTS-1:0]                    read_keep;
  logic                                   read_last;
  logic                                   read_poison;
  logic [ELEMENTS-1:0]                    read_stored;
  logic [ELEMENT_W-1:0]                   read_stored_data;
  logic [ELEMENTS-1:0][ELEMENT_W-1:0]     read_elements;
  logic [ELEMENTS-1:0][ELEMENT_W-1:0]     merged_data;
  line_t                                  merged_line;

  line_t                                  out_line;
  logic                                   out_free;
  logic                                   accept;

  // ==========================================================================
  // Job setup
  // ==========================================================================

  assign start_lines = LINES_W'(job_count[COUNT_W-1:4]) + LINES_W'(job_count[3:0] != 4'd0);
  assign start_keep  = (job_count[3:0] == 4'd0) ? '1 : (ELEMENTS'(1) << job_count[3:0]) - 1'b1;

  // head line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active  <= 1'b0;
      head_slot   <= '0;
      head_select <= SLOTS'(1);
      lines_left  <= '0;
      head_last   <= 1'b0;
    end else if (job_start) begin
      job_active  <= (start_lines != '0);
      head_slot   <= '0;
      head_select <= SLOTS'(1);
      lines_left  <= start_lines;
      head_last   <= (start_lines == LINES_W'(1));
    end else if (issue) begin
      job_active  <= !head_last;
      head_slot   <= head_slot + 1'b1;
      head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      lines_left  <= lines_left - 1'b1;
      head_last   <= (lines_left == LINES_W'(2));
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      last_keep <= start_keep;
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [ELEMENTS-1:0]  arrival;
    logic                 touched;
    logic                 retire;
    logic [ELEMENTS-1:0]  written;

    // lanes arriving
    always_comb begin
      arrival = '0;
      for (int m = 0; m < LINE_MACROS; m++) begin
        if (wr_valid[m] && wr_slot[m] == SLOT_W'(s)) begin
          arrival[2*m +: 2] = wr_lanes[m];
        end
      end
    end

    assign touched    = |arrival;
    assign retire     = issue && head_select[s];

    always_ff @(posedge clk) begin
      if (!rst_n || retire) begin
        written        <= '0;
        slot_poison[s] <= 1'b0;
      end else begin
        written        <= written | arrival;
        slot_poison[s] <= slot_poison[s] | (wr_poison && touched);
      end
    end

    assign slot_written[s] = written;
  end

  // ==========================================================================
  // Head read
  // ==========================================================================

  // head_select is a one-hot copy of head_slot. The slot state is read as
  // AND-OR terms on it, which maps smaller than 64:1 muxes here.
  always_comb begin
    head_written = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_written = head_written | ({ELEMENTS{head_select[s]}} & slot_written[s]);
    end
  end

  // lanes past the count on the last line are never written
  assign head_need        = head_last ? last_keep : '1;
  assign head_missing     = head_need & ~head_written;
  assign head_slot_poison = |(slot_poison & head_select);

  // Every element of the head slot that waits in the deferral store is for
  // a missing lane. With one lane missing and an element of the slot found
  // in the store, that element is the missing lane, and it is taken with the
  // macro read instead of being written into its macro first.
  assign head_written_all = head_missing == '0;
  assign head_one_missing = (head_missing & (head_missing - 1'b1)) == '0;
  assign head_complete    = head_written_all | (head_one_missing & oldest_found);

  // The reassembly macros hold their read data while no read is issued, so
  // the read stage serves as the output skid. A read is issued only when the
  // read stage or the output register is empty, so a held line is never
  // overwritten and line_tready stays out of the macro enable path.
  assign buffer_full = read_valid & line_tvalid;
  assign issue       = job_active & head_complete & !buffer_full;

  assign lb_read_enable = issue;
  assign lb_read_slot   = head_slot;
  assign oldest_slot    = head_slot;
  assign oldest_take    = issue & !head_written_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue | (read_valid & !out_free);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_keep        <= head_need;
      read_last        <= head_last;
      read_poison      <= head_slot_poison | (oldest_take & oldest_poison);
      read_stored      <= head_missing;
      read_stored_data <= oldest_data;
    end
  end

  // ==========================================================================
  // Output data
  // ==========================================================================

  assign read_elements = lb_read_data;

  // the element taken from the store in its lane, zeros past the count
  for (genvar l = 0; l < ELEMENTS; l++) begin : g_merge
    assign merged_data[l] = !read_keep[l] ? '0 : (read_stored[l] ? read_stored_data : read_elements[l]);
  end

  assign merged_line = {merged_data, read_keep, read_last, read_poison};

  // ==========================================================================
  // Output register
  // ==========================================================================

  assign out_free = !line_tvalid | line_tready;
  assign accept   = line_tvalid & line_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_tvalid <= 1'b0;
    end else if (out_free) begin
      line_tvalid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && read_valid) begin
      out_line <= merged_line;
    end
  end

  assign line_tdata = out_line.data;
  assign line_tlast = out_line.last;
  assign line_tuser = out_line.poison;

  for (genvar l = 0; l < ELEMENTS; l++) begin : g_keep
    assign line_tkeep[4*l +: 4] = {4{out_line.keep[l]}};
  end

  // ==========================================================================
  // Line and job completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_sent <= 1'b0;
      job_done  <= 1'b0;
    end else begin
      line_sent <= accept;
      job_done  <= (accept & out_line.last) | (job_start & (job_count == '0));
    end
  end

  assign active = job_start | job_active | read_valid | line_tvalid | line_sent | job_done;

endmodule

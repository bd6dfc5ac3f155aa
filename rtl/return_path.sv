// ============================================================================
// return_path.sv : return pipeline, record decode and reassembly write
// ============================================================================

module return_path
  import ge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  gclk,
  input  logic                                  rst_n,
  input  logic                                  ret_valid,
  input  logic [TAG_W-1:0]                      ret_tag,
  input  logic [511:0]                          ret_data,
  input  logic                                  ret_poison,
  input  logic                                  issue_valid,
  input  logic [TAG_W-1:0]                      issue_tag,
  output logic                                  ret0_valid,
  output logic                                  ret0_live,
  output logic [TAG_W-1:0]                      ret0_tag,
  input  logic                                  ret1_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TAG_W-1:0]                      ret1_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0]                            ret2_count,
  input  logic [1:0]                            ret2_rotation,
  input  logic [HIT_MACROS-1:0][63:0]           record_data,
  output logic [LINE_MACROS-1:0]                lb_write_enable,
  output logic [LINE_MACROS-1:0][SLOT_W-1:0]    lb_write_slot,
  output logic [LINE_MACROS-1:0][63:0]          lb_write_data,
  output logic [LINE_MACROS-1:0][63:0]          lb_write_mask,
  output logic [LINE_MACROS-1:0]                wr_valid,
  output logic [LINE_MACROS-1:0][SLOT_W-1:0]    wr_slot,
  output logic [LINE_MACROS-1:0][1:0]           wr_lanes,
  output logic                                  wr_poison,

  output logic [DEFER_BANKS-1:0]                defer_valid,
  output logic [DEFER_BANKS-1:0][SLOT_W-1:0]    defer_slot,
  output logic [DEFER_BANKS-1:0][3:0]           defer_lane,
  output logic [DEFER_BANKS-1:0][ELEMENT_W-1:0] defer_data,
  output logic [BANK_W-1:0]                     defer_rotation,
  output logic                                  defer_poison,

  output logic                                  drain_take,
  input  logic [ELEMENTS-1:0]                   drain_lane_write,
  input  logic [ELEMENTS-1:0][BANK_W-1:0]       drain_lane_bank,
  input  logic [LINE_MACROS-1:0][SLOT_W-1:0]    drain_pair_slot,
  input  logic [DEFER_BANKS-1:0][ELEMENT_W-1:0] drain_data,
  input  logic                                  drain_poison,

  output logic                                  active
);

  localparam int FIELD_W = 64 / RECORDS;

  typedef struct packed {
    logic                 line_bit;
    logic [SLOT_W-1:0]    slot;
    logic [3:0]           lane;
    logic [OFFSET_W-1:0]  offset;
    logic                 deferred;
  } hit_record_t;

  typedef logic [ELEMENTS-1:0][ELEMENT_W-1:0] line_data_t;

  line_data_t                             data0;
  line_data_t                             data1;
  line_data_t                             data2;
  line_data_t                             data3;
  logic                                   poison0;
  logic                                   poison1;
  logic                                   poison2;
  logic                                   poison3;
  logic                                   valid2;

  logic [MAX_HITS-1:0]                    record_placed;
  logic [MAX_HITS-1:0]                    record_deferred;
  logic [MAX_HITS-1:0][SLOT_W-1:0]        record_slot;
  logic [MAX_HITS-1:0][3:0]               record_lane;
  logic [MAX_HITS-1:0][2:0]               record_pair;
  logic [MAX_HITS-1:0][OFFSET_W-1:0]      record_offset;

  logic [ELEMENTS-1:0]                    lane_write;
  logic [ELEMENTS-1:0][OFFSET_W-1:0]      lane_offset;
  logic [LINE_MACROS-1:0][SLOT_W-1:0]     pair_slot;
  logic [DEFER_BANKS-1:0]                 position_write;
  logic [DEFER_BANKS-1:0]                 position_half;
  logic [DEFER_BANKS-1:0][SLOT_W-1:0]     position_slot;
  logic [DEFER_BANKS-1:0][3:0]            position_lane;
  logic [BANK_W-1:0]                      line_low;

  logic [ELEMENTS-1:0]                    lane_write3;
  logic [ELEMENTS-1:0][OFFSET_W-1:0]      lane_offset3;
  logic [LINE_MACROS-1:0][SLOT_W-1:0]     pair_slot3;
  logic [DEFER_BANKS-1:0]                 position_write3;
  logic [DEFER_BANKS-1:0]                 position_half3;
  logic [DEFER_BANKS-1:0][SLOT_W-1:0]     position_slot3;
  logic [DEFER_BANKS-1:0][3:0]            position_lane3;
  logic [BANK_W-1:0]                      line_low3;
  logic                                   write3;

  // ==========================================================================
  // Port register, edge 0
  // ==========================================================================

  // A return captured at the edge that accepts its tag's command is a stray,
  // because the channel answers no earlier than four cycles after it. The
  // compare is made ahead of the port register, so that the table's close
  // and refusal start from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret0_valid <= 1'b0;
      ret0_live  <= 1'b0;
    end else begin
      ret0_valid <= ret_valid;
      ret0_live  <= ret_valid & ~(issue_valid & (issue_tag == ret_tag));
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      ret0_tag <= ret_tag;
      data0    <= ret_data;
      poison0  <= ret_poison;
    end
  end

  // ==========================================================================
  // Data stages, edges 1 to 3
  // ==========================================================================

  // Stages after the port register copy on every edge. They change only when
  // a new return enters, so an enable would cost a mux per bit and save no
  // toggles. In a cycle without a return in decode, the low half of stage 3
  // takes the store's drain, one bank per element.
  assign drain_take = ~valid2;

  always_ff @(posedge gclk) begin
    data1   <= data0;
    poison1 <= poison0;
    data2   <= data1;
    poison2 <= poison1;
  end

  always_ff @(posedge gclk) begin
    data3[ELEMENTS-1:DEFER_BANKS] <= data2[ELEMENTS-1:DEFER_BANKS];
    if (valid2) begin
      data3[DEFER_BANKS-1:0] <= data2[DEFER_BANKS-1:0];
      poison3                <= poison2;
    end else begin
      data3[DEFER_BANKS-1:0] <= drain_data;
      poison3                <= drain_poison;
    end
  end

  // only returns that the table knows go on
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= ret1_valid;
    end
  end

  // ==========================================================================
  // Record decode, cycle 3
  // ==========================================================================

  // Hit k sits in macro (k/4 + rotation) mod 4, so a macro's hit group is its
  // index less the rotation. Records are decoded where they lie, and only
  // the count test needs the group.
  for (genvar j = 0; j < HIT_MACROS; j++) begin : g_macro
    logic [1:0] group;

    assign group = 2'(j) - ret2_rotation;

    for (genvar p = 0; p < RECORDS; p++) begin : g_record
      // verilator lint_off UNUSEDSIGNAL
      hit_record_t  record;
      // verilator lint_on UNUSEDSIGNAL
      logic         live;
      logic         first;

      assign record = record_data[j][FIELD_W*p +: RECORD_W];
      assign live   = valid2 && ({1'b0, group, 2'(p)} < ret2_count);
      assign first  = (group == 2'd0) && (p == 0);

      // hit 0 holds a line bit in place of the deferred bit
      assign record_placed[RECORDS*j + p]   = live && (first || !record.deferred);
      assign record_deferred[RECORDS*j + p] = live && !first && record.deferred;
      assign record_slot[RECORDS*j + p]     = record.slot;
      assign record_lane[RECORDS*j + p]     = record.lane;
      assign record_pair[RECORDS*j + p]     = record.lane[3:1];
      assign record_offset[RECORDS*j + p]   = record.offset;
    end
  end

  // line bits of hits 0 and 1, both in the macro of group 0
  logic [63:0] group_row;

  always_comb begin
    group_row = '0;
    for (int j = 0; j < HIT_MACROS; j++) begin
      if (ret2_rotation == 2'(j)) begin
        group_row = record_data[j];
      end
    end
  end

  assign line_low = {group_row[0], group_row[FIELD_W + RECORD_W - 1], group_row[RECORD_W - 1]};

  // A return's normal hits hold at most one record per lane and one slot per
  // lane pair, so every field is an OR over the sixteen records.
  for (genvar l = 0; l < ELEMENTS; l++) begin : g_lane
    logic [MAX_HITS-1:0]  match;
    logic [OFFSET_W-1:0]  offset;

    always_comb begin
      offset = '0;
      for (int r = 0; r < MAX_HITS; r++) begin
        match[r] = record_placed[r] && record_lane[r] == 4'(l);
        if (match[r]) begin
          offset = offset | record_offset[r];
        end
      end
    end

    assign lane_write[l]  = |match;
    assign lane_offset[l] = offset;
  end

  for (genvar m = 0; m < LINE_MACROS; m++) begin : g_pair
    logic [SLOT_W-1:0] slot;

    always_comb begin
      slot = '0;
      for (int r = 0; r < MAX_HITS; r++) begin
        if (record_placed[r] && record_pair[r] == 3'(m)) begin
          slot = slot | record_slot[r];
        end
      end
    end

    assign pair_slot[m] = slot;
  end

  // A return holds at most one deferred record per offset modulo 8, so each
  // fold position is an OR over the sixteen records too.
  for (genvar b = 0; b < DEFER_BANKS; b++) begin : g_position
    logic [MAX_HITS-1:0]  match;
    logic [OFFSET_W-1:0]  offset;
    logic                 half;
    logic [SLOT_W-1:0]    slot;
    logic [3:0]           lane;

    always_comb begin
      offset = '0;
      half   = 1'b0;
      slot   = '0;
      lane   = '0;
      for (int r = 0; r < MAX_HITS; r++) begin
        offset   = record_offset[r];
        match[r] = record_deferred[r] && offset[BANK_W-1:0] == BANK_W'(b);
        if (match[r]) begin
          half = half | offset[OFFSET_W-1];
          slot = slot | record_slot[r];
          lane = lane | record_lane[r];
        end
      end
    end

    assign position_write[b] = |match;
    assign position_half[b]  = half;
    assign position_slot[b]  = slot;
    assign position_lane[b]  = lane;
  end

  // decode registers, edge 3, from a return or else from the drain
  logic [ELEMENTS-1:0][OFFSET_W-1:0] drain_offset;

  for (genvar l = 0; l < ELEMENTS; l++) begin : g_drain_offset
    assign drain_offset[l] = OFFSET_W'(drain_lane_bank[l]);
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lane_write3     <= '0;
      position_write3 <= '0;
    end else begin
      lane_write3     <= valid2 ? lane_write : drain_lane_write;
      position_write3 <= position_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid2) begin
      lane_offset3   <= lane_offset;
      pair_slot3     <= pair_slot;
      position_half3 <= position_half;
      position_slot3 <= position_slot;
      position_lane3 <= position_lane;
      line_low3      <= line_low;
    end else begin
      lane_offset3   <= drain_offset;
      pair_slot3     <= drain_pair_slot;
    end
  end

  assign write3 = |lane_write3;

  // ==========================================================================
  // Crossbar and write registers, edge 4
  // ==========================================================================

  for (genvar m = 0; m < LINE_MACROS; m++) begin : g_slice
    logic        pair_write3;
    logic [1:0]  lanes;

    assign pair_write3 = |lane_write3[2*m +: 2];

    lane_crossbar #(
      .SLICE_LANES (2)
    ) u_slice (
      .clk       (gclk),
      .load      (lane_write3[2*m +: 2]),
      .line_data (data3),
      .offset    (lane_offset3[2*m +: 2]),
      .element   (lb_write_data[m])
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        lb_write_enable[m] <= 1'b0;
      end else begin
        lb_write_enable[m] <= pair_write3;
      end
    end

    always_ff @(posedge gclk) begin
      if (pair_write3) begin
        lb_write_slot[m] <= pair_slot3[m];
        lanes            <= lane_write3[2*m +: 2];
      end
    end

    // The byte mask is two flops fanned out to 32 bits each, in place of a
    // 64-bit mask register.
    assign lb_write_mask[m] = {{ELEMENT_W{lanes[1]}}, {ELEMENT_W{lanes[0]}}};
    assign wr_lanes[m]      = lanes;
  end

  // ==========================================================================
  // Deferred elements, folded for the store in cycle 4
  // ==========================================================================

  for (genvar b = 0; b < DEFER_BANKS; b++) begin : g_fold
    assign defer_data[b] = position_half3[b] ? data3[b + DEFER_BANKS] : data3[b];
  end

  assign defer_valid    = position_write3;
  assign defer_slot     = position_slot3;
  assign defer_lane     = position_lane3;
  assign defer_rotation = line_low3;
  assign defer_poison   = poison3;

  always_ff @(posedge gclk) begin
    if (write3) begin
      wr_poison <= poison3;
    end
  end

  // ==========================================================================
  // Notifications and activity
  // ==========================================================================

  assign wr_valid = lb_write_enable;
  assign wr_slot  = lb_write_slot;

  assign active = ret0_valid | ret1_valid | valid2 | write3 | (|lb_write_enable) | (|position_write3);

endmodule

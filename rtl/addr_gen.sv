// ============================================================================
// addr_gen.sv : element addresses and two-line table requests
// ============================================================================

module addr_gen
  import ge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [ADDRESS_W-1:0]                  job_base,

  input  logic                                  beat_valid,
  output logic                                  beat_ready,
  input  logic [LANES*INDEX_W-1:0]              beat_index,
  input  logic [LANES-1:0]                      beat_lane_valid,
  input  logic [SLOT_W-1:0]                     beat_slot,
  input  logic                                  beat_half,

  output logic                                  req_valid,
  input  logic                                  req_ready,
  output logic [1:0][LINE_W-1:0]                req_line,
  output logic [1:0][LANES-1:0]                 req_lanes,
  output logic [LANES-1:0][OFFSET_W-1:0]        req_offset,
  output logic [LANES-1:0][BANK_W-1:0]          req_bank,
  output logic [LANES-1:0]                      req_repeat,
  output logic [SLOT_W-1:0]                     req_slot,
  output logic                                  req_half,

  output logic                                  active
);

  typedef logic [LANES-1:0] lanes_t;

  function automatic lanes_t lowest(lanes_t bits);
    return bits & (~bits + LANES'(1));
  endfunction

  // lanes of pending that share a line with the lanes in first
  function automatic lanes_t same_line(lanes_t pending, lanes_t first, logic [LANES*LANES-1:0] same);
    lanes_t result;
    for (int i = 0; i < LANES; i++) begin
      result[i] = pending[i] & |(same[LANES*i +: LANES] & first);
    end
    return result;
  endfunction

  // line address of the one lane set in first
  function automatic logic [LINE_W-1:0] line_of(lanes_t first, logic [LANES*LINE_W-1:0] lines);
    logic [LINE_W-1:0] result;
    result = '0;
    for (int i = 0; i < LANES; i++) begin
      result = result | (lines[LINE_W*i +: LINE_W] & {LINE_W{first[i]}});
    end
    return result;
  endfunction

  // ==========================================================================
  // Stage 1: element addresses and shared lines
  // ==========================================================================

  logic                          add_valid;
  logic [LANES*LINE_W-1:0]       add_line;
  logic [LANES*OFFSET_W-1:0]     add_offset;
  logic [LANES*LANES-1:0]        add_same;
  logic [LANES-1:0][BANK_W-1:0]  add_bank;
  lanes_t                        add_repeat;
  lanes_t                        add_lane_valid;
  logic [SLOT_W-1:0]             add_slot;
  logic                          add_half;
  logic [LANES*LINE_W-1:0]       line_d;
  logic [LANES*OFFSET_W-1:0]     offset_d;
  logic [LANES*LANES-1:0]        same_d;
  logic [LANES-1:0][BANK_W-1:0]  bank_d;
  lanes_t                        repeat_d;
  logic                          add_free;

  for (genvar i = 0; i < LANES; i++) begin : gen_address
    // verilator lint_off UNUSEDSIGNAL
    logic [ADDRESS_W-1:0] address;
    // verilator lint_on UNUSEDSIGNAL

    assign address                          = job_base + {beat_index[INDEX_W*i +: INDEX_W], 2'b00};
    assign line_d[LINE_W*i +: LINE_W]       = address[ADDRESS_W-1:6];
    assign offset_d[OFFSET_W*i +: OFFSET_W] = address[5:2];
  end

  for (genvar i = 0; i < LANES; i++) begin : gen_same_row
    for (genvar j = 0; j < LANES; j++) begin : gen_same_column
      if (i == j) begin : gen_self
        assign same_d[LANES*i + j] = 1'b1;
      end else if (i < j) begin : gen_compare
        assign same_d[LANES*i + j] = line_d[LINE_W*i +: LINE_W] == line_d[LINE_W*j +: LINE_W];
      end else begin : gen_mirror
        assign same_d[LANES*i + j] = same_d[LANES*j + i];
      end
    end
  end

  // deferral bank, and a repeat of an earlier lane's line and offset modulo 8
  for (genvar i = 0; i < LANES; i++) begin : gen_bank
    lanes_t earlier;

    assign bank_d[i] = offset_d[OFFSET_W*i +: BANK_W] + line_d[LINE_W*i +: BANK_W];

    for (genvar j = 0; j < LANES; j++) begin : gen_earlier
      if (j < i) begin : gen_check
        assign earlier[j] = beat_lane_valid[j] & same_d[LANES*i + j]
                          & (offset_d[OFFSET_W*j +: BANK_W] == offset_d[OFFSET_W*i +: BANK_W]);
      end else begin : gen_none
        assign earlier[j] = 1'b0;
      end
    end

    assign repeat_d[i] = earlier != '0;
  end

  assign beat_ready = ~add_valid | add_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else if (beat_ready) begin
      add_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready && beat_valid) begin
      add_line       <= line_d;
      add_offset     <= offset_d;
      add_same       <= same_d;
      add_bank       <= bank_d;
      add_repeat     <= repeat_d;
      add_lane_valid <= beat_lane_valid;
      add_slot       <= beat_slot;
      add_half       <= beat_half;
    end
  end

  // ==========================================================================
  // Stage 2: requests of at most two lines
  // ==========================================================================

  // A request is the longest run of pending lanes on at most two lines. It
  // ends before the first lane of a third line. The split is made before the
  // request register, so the table sees the request straight from flops.

  logic [LANES*LINE_W-1:0]       beat_line;
  logic [LANES*LANES-1:0]        beat_same;
  lanes_t                        rest_q;
  logic                          advance;
  logic                          from_rest;
  lanes_t                        pending;
  logic [LANES*LANES-1:0]        same;
  logic [LANES*LINE_W-1:0]       lines;
  lanes_t                        first_a;
  lanes_t                        first_b;
  lanes_t                        lanes_a;
  lanes_t                        lanes_b;
  lanes_t                        others;
  lanes_t                        run;

  assign advance   = ~req_valid | req_ready;
  assign from_rest = rest_q != '0;
  assign add_free  = advance & ~from_rest;

  always_comb begin
    pending = from_rest ? rest_q    : add_lane_valid;
    same    = from_rest ? beat_same : add_same;
    lines   = from_rest ? beat_line : add_line;

    // Every lane shares its own line. The diagonal is set here, not taken
    // from the registers, which hold no defined value before their first write.
    for (int i = 0; i < LANES; i++) begin
      same[LANES*i + i] = 1'b1;
    end

    first_a = lowest(pending);
    lanes_a = same_line(pending, first_a, same);
    first_b = lowest(pending & ~lanes_a);
    lanes_b = same_line(pending & ~lanes_a, first_b, same);
    others  = pending & ~lanes_a & ~lanes_b;
    run     = (others == '0) ? '1 : lowest(others) - LANES'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      rest_q    <= '0;
    end else if (advance) begin
      if (from_rest || add_valid) begin
        req_valid <= pending != '0;
        rest_q    <= pending & ~run;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (from_rest || add_valid)) begin
      req_line[0]  <= line_of(first_a, lines);
      req_line[1]  <= line_of(first_b, lines);
      req_lanes[0] <= lanes_a & run;
      req_lanes[1] <= lanes_b & run;
    end
  end

  // the beat fields follow the first request of each beat
  always_ff @(posedge clk) begin
    if (add_free && add_valid) begin
      beat_line  <= add_line;
      beat_same  <= add_same;
      req_offset <= add_offset;
      req_bank   <= add_bank;
      req_repeat <= add_repeat;
      req_slot   <= add_slot;
      req_half   <= add_half;
    end
  end

  assign active = add_valid | req_valid | from_rest;

endmodule

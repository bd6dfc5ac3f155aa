// ============================================================================
// idx_in.sv : index port, job sequencing and window credit
// ============================================================================

module idx_in
  import ge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  job_start,
  input  logic [COUNT_W-1:0]                    job_count,
  input  logic                                  job_done,
  output logic                                  core_busy,

  input  logic                                  idx_tvalid,
  output logic                                  idx_tready,
  input  logic [LANES*INDEX_W-1:0]              idx_tdata,

  input  logic                                  line_sent,

  output logic                                  beat_valid,
  input  logic                                  beat_ready,
  output logic [LANES*INDEX_W-1:0]              beat_index,
  output logic [LANES-1:0]                      beat_lane_valid,
  output logic [SLOT_W-1:0]                     beat_slot,
  output logic                                  beat_half,

  output logic                                  active
);

  localparam int BEATS_W = COUNT_W - 2;

  // ==========================================================================
  // Job state
  // ==========================================================================

  logic                     busy_q;
  logic                     young_q;
  logic                     done_held_q;
  logic                     finish;

  // A count of 0 can finish in the cycle after the start, so busy is held
  // for one more cycle to stay visible for two.
  assign finish = job_done | done_held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      young_q     <= 1'b0;
      done_held_q <= 1'b0;
    end else if (job_start) begin
      busy_q      <= 1'b1;
      young_q     <= 1'b1;
      done_held_q <= 1'b0;
    end else begin
      young_q <= 1'b0;
      if (busy_q && finish) begin
        if (young_q) begin
          done_held_q <= 1'b1;
        end else begin
          busy_q      <= 1'b0;
          done_held_q <= 1'b0;
        end
      end
    end
  end

  assign core_busy = busy_q;

  // ==========================================================================
  // Port skid buffer
  // ==========================================================================

  logic [BEATS_W-1:0]       port_left_q;
  logic [BEATS_W-1:0]       port_left_next;
  logic                     main_valid;
  logic                     skid_valid;
  logic                     main_valid_next;
  logic                     skid_valid_next;
  logic [LANES*INDEX_W-1:0] main_data;
  logic [LANES*INDEX_W-1:0] skid_data;
  logic                     main_last;
  logic                     skid_last;
  logic                     push;
  logic                     pop;
  logic                     push_last;
  logic                     main_free;

  assign push      = idx_tvalid & idx_tready;
  assign pop       = beat_valid & beat_ready;
  assign push_last = port_left_q == BEATS_W'(1);
  assign main_free = ~main_valid | pop;

  always_comb begin
    if (job_start) begin
      port_left_next = BEATS_W'((33'(job_count) + 33'd7) >> 3);
    end else begin
      port_left_next = port_left_q - BEATS_W'(push);
    end

    if (main_free) begin
      main_valid_next = skid_valid | push;
      skid_valid_next = skid_valid & push;
    end else begin
      main_valid_next = 1'b1;
      skid_valid_next = skid_valid | push;
    end
  end

  // The window is kept at the port, so the first beat of output line n is
  // taken only while fewer than 64 lines taken at the port are still open.
  logic                     port_half_q;
  logic                     port_half_next;
  logic [SLOT_W:0]          lines_open_q;
  logic [SLOT_W:0]          lines_open_next;

  assign port_half_next  = job_start ? 1'b0 : port_half_q ^ push;
  assign lines_open_next = lines_open_q + 7'(push && !port_half_q) - 7'(line_sent);

  // Ready is registered: it is raised only when a beat arriving in the next
  // cycle still finds a free register and a window slot. It is worked out
  // for both outcomes of this cycle's transfer, so that idx_tvalid, which
  // arrives late from the fabric, only selects between them.
  logic                     ready_after_push;
  logic                     ready_after_hold;
  logic [BEATS_W-1:0]       push_left;
  logic [BEATS_W-1:0]       hold_left;
  logic                     push_full;
  logic                     hold_full;
  logic                     push_half;
  logic                     hold_half;
  logic [SLOT_W:0]          push_open;
  logic [SLOT_W:0]          hold_open;

  always_comb begin
    if (job_start) begin
      push_left = BEATS_W'((33'(job_count) + 33'd7) >> 3);
      hold_left = push_left;
      push_half = 1'b0;
      hold_half = 1'b0;
    end else begin
      push_left = port_left_q - BEATS_W'(1);
      hold_left = port_left_q;
      push_half = ~port_half_q;
      hold_half = port_half_q;
    end

    if (main_free) begin
      push_full = skid_valid;
      hold_full = 1'b0;
    end else begin
      push_full = 1'b1;
      hold_full = skid_valid;
    end

    push_open = lines_open_q + 7'(!port_half_q) - 7'(line_sent);
    hold_open = lines_open_q - 7'(line_sent);
  end

  assign ready_after_push = (push_left != '0) & ~push_full & (push_half | (push_open < 7'(SLOTS)));
  assign ready_after_hold = (hold_left != '0) & ~hold_full & (hold_half | (hold_open < 7'(SLOTS)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_left_q  <= '0;
      main_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      port_half_q  <= 1'b0;
      lines_open_q <= '0;
      idx_tready   <= 1'b0;
    end else begin
      port_left_q  <= port_left_next;
      main_valid   <= main_valid_next;
      skid_valid   <= skid_valid_next;
      port_half_q  <= port_half_next;
      lines_open_q <= lines_open_next;
      idx_tready   <= push ? ready_after_push : ready_after_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_last <= skid_last;
      end else begin
        main_data <= idx_tdata;
        main_last <= push_last;
      end
    end
    if (push && (skid_valid || !main_free)) begin
      skid_data <= idx_tdata;
      skid_last <= push_last;
    end
  end

  // ==========================================================================
  // Beat numbering
  // ==========================================================================

  logic [SLOT_W:0]          beat_number_q;
  logic [LANES-1:0]         last_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_number_q <= '0;
    end else if (job_start) begin
      beat_number_q <= '0;
    end else if (pop) begin
      beat_number_q <= beat_number_q + 7'd1;
    end
  end

  always_comb begin
    last_lanes = '1;
    if (job_count[2:0] != 3'd0) begin
      for (int i = 0; i < LANES; i++) begin
        last_lanes[i] = 3'(i) < job_count[2:0];
      end
    end
  end

  assign beat_valid      = main_valid;
  assign beat_index      = main_data;
  assign beat_lane_valid = main_last ? last_lanes : '1;
  assign beat_slot       = beat_number_q[SLOT_W:1];
  assign beat_half       = beat_number_q[0];

  assign active = busy_q | main_valid | skid_valid;

endmodule

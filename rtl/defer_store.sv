// ============================================================================
// defer_store.sv : deferred elements waiting for their macros
// ============================================================================

module defer_store
  import ge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [DEFER_BANKS-1:0]                defer_valid,
  input  logic [DEFER_BANKS-1:0][SLOT_W-1:0]    defer_slot,
  input  logic [DEFER_BANKS-1:0][3:0]           defer_lane,
  input  logic [DEFER_BANKS-1:0][ELEMENT_W-1:0] defer_data,
  input  logic [BANK_W-1:0]                     defer_rotation,
  input  logic                                  defer_poison,

  input  logic                                  drain_take,
  output logic [ELEMENTS-1:0]                   drain_lane_write,
  output logic [ELEMENTS-1:0][BANK_W-1:0]       drain_lane_bank,
  output logic [LINE_MACROS-1:0][SLOT_W-1:0]    drain_pair_slot,
  output logic [DEFER_BANKS-1:0][ELEMENT_W-1:0] drain_data,
  output logic                                  drain_poison,

  output logic [DEFER_BANKS-1:0]                release_bank,
  output logic                                  active
);

  localparam int POINTER_W = $clog2(DEFER_DEPTH);
  localparam int LEVEL_W  = POINTER_W + 1;

  typedef struct packed {
    logic [ELEMENT_W-1:0]  data;
    logic [SLOT_W-1:0]     slot;
    logic [3:0]            lane;
    logic                  poison;
  } element_t;

  typedef logic [DEFER_BANKS-1:0] banks_t;

  // ==========================================================================
  // Rotation into banks
  // ==========================================================================

  // Fold position j of a return goes to bank (j + L) mod 8, the same shift
  // for every element of the return.
  banks_t                          push;
  element_t [DEFER_BANKS-1:0]      pushed;

  for (genvar b = 0; b < DEFER_BANKS; b++) begin : g_rotate
    logic [BANK_W-1:0] position;

    assign position = BANK_W'(b) - defer_rotation;

    assign push[b]          = defer_valid[position];
    assign pushed[b].data   = defer_data[position];
    assign pushed[b].slot   = defer_slot[position];
    assign pushed[b].lane   = defer_lane[position];
    assign pushed[b].poison = defer_poison;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  element_t [DEFER_BANKS-1:0]      head;
  banks_t                          held;
  banks_t                          pop;

  for (genvar b = 0; b < DEFER_BANKS; b++) begin : g_bank
    element_t [DEFER_DEPTH-1:0]    element;
    logic [POINTER_W-1:0]          write_pointer;
    logic [POINTER_W-1:0]          read_pointer;
    logic [LEVEL_W-1:0]            level;

    // The table reserves room before any element is merged, so a push never
    // finds the bank full.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        level         <= '0;
      end else begin
        if (push[b]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop[b]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        level <= level + LEVEL_W'(push[b]) - LEVEL_W'(pop[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (push[b]) begin
        element[write_pointer] <= pushed[b];
      end
    end

    assign head[b] = element[read_pointer];
    assign held[b] = level != '0;
  end

  // ==========================================================================
  // Drain choice
  // ==========================================================================

  // For each macro the lowest bank whose head belongs to it is taken. Heads
  // with the other poison bit than the lowest held head wait, because a write
  // cycle carries one poison bit for all its slots.
  logic                            lowest_poison;
  banks_t                          eligible;
  banks_t                          chosen;

  always_comb begin
    lowest_poison = 1'b0;
    for (int b = DEFER_BANKS - 1; b >= 0; b--) begin
      if (held[b]) begin
        lowest_poison = head[b].poison;
      end
    end
  end

  for (genvar b = 0; b < DEFER_BANKS; b++) begin : g_choose
    banks_t lower_claim;

    assign eligible[b] = held[b] & (head[b].poison == lowest_poison);

    for (genvar c = 0; c < DEFER_BANKS; c++) begin : g_lower
      if (c < b) begin : g_check
        assign lower_claim[c] = eligible[c] & (head[c].lane[3:1] == head[b].lane[3:1]);
      end else begin : g_none
        assign lower_claim[c] = 1'b0;
      end
    end

    assign chosen[b] = eligible[b] & (lower_claim == '0);
  end

  assign pop = chosen & {DEFER_BANKS{drain_take}};

  for (genvar l = 0; l < ELEMENTS; l++) begin : g_lane
    banks_t             match;
    logic [BANK_W-1:0]  bank;

    always_comb begin
      bank = '0;
      for (int b = 0; b < DEFER_BANKS; b++) begin
        match[b] = chosen[b] && head[b].lane == 4'(l);
        if (match[b]) begin
          bank = bank | BANK_W'(b);
        end
      end
    end

    assign drain_lane_write[l] = |match;
    assign drain_lane_bank[l]  = bank;
  end

  for (genvar m = 0; m < LINE_MACROS; m++) begin : g_pair
    logic [SLOT_W-1:0] slot;

    always_comb begin
      slot = '0;
      for (int b = 0; b < DEFER_BANKS; b++) begin
        if (chosen[b] && head[b].lane[3:1] == 3'(m)) begin
          slot = slot | head[b].slot;
        end
      end
    end

    assign drain_pair_slot[m] = slot;
  end

  for (genvar b = 0; b < DEFER_BANKS; b++) begin : g_data
    assign drain_data[b] = head[b].data;
  end

  assign drain_poison = lowest_poison;
  assign release_bank = pop;
  assign active       = held != '0;

endmodule

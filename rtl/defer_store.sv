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

  input  logic [SLOT_W-1:0]                     oldest_slot,
  input  logic                                  oldest_take,
  output logic                                  oldest_found,
  output logic [ELEMENT_W-1:0]                  oldest_data,
  output logic                                  oldest_poison,

  output logic [DEFER_BANKS-1:0]                release_bank,
  output logic                                  active
);

  typedef struct packed {
    logic [ELEMENT_W-1:0]  data;
    logic [SLOT_W-1:0]     slot;
    logic [3:0]            lane;
    logic                  poison;
  } element_t;

  typedef logic [DEFER_BANKS-1:0] banks_t;

  function automatic logic [DEFER_DEPTH-1:0] lowest(logic [DEFER_DEPTH-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic banks_t lowest_bank(banks_t bits);
    return bits & (~bits + 1'b1);
  endfunction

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

  // An entry of each bank is offered at a time: an element of the oldest
  // slot before any other, else the lowest held entry. Elements may
  // leave in any order, so a bank keeps a valid bit per entry, not pointers.
  element_t [DEFER_BANKS-1:0]      offer;
  banks_t                          held;
  banks_t                          current;
  banks_t                          single;
  banks_t                          pop;

  for (genvar b = 0; b < DEFER_BANKS; b++) begin : g_bank
    element_t [DEFER_DEPTH-1:0]    element;
    logic [DEFER_DEPTH-1:0]        valid;
    logic [DEFER_DEPTH-1:0]        free_entry;
    logic [DEFER_DEPTH-1:0]        match;
    logic [DEFER_DEPTH-1:0]        offered;

    for (genvar e = 0; e < DEFER_DEPTH; e++) begin : g_match
      assign match[e] = valid[e] & (element[e].slot == oldest_slot);
    end

    assign free_entry = lowest(~valid);
    assign offered    = (match != '0) ? lowest(match) : lowest(valid);
    assign single[b]  = (match != '0) & ((match & ~lowest(match)) == '0);

    // The table reserves room before any element is merged, so a push always
    // finds a free entry. An entry popped at the same edge is still valid, so
    // it is never the free one.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= (valid | (free_entry & {DEFER_DEPTH{push[b]}})) & ~(offered & {DEFER_DEPTH{pop[b]}});
      end
    end

    for (genvar e = 0; e < DEFER_DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push[b] && free_entry[e]) begin
          element[e] <= pushed[b];
        end
      end
    end

    always_comb begin
      offer[b] = '0;
      for (int e = 0; e < DEFER_DEPTH; e++) begin
        offer[b] = offer[b] | (element[e] & {$bits(element_t){offered[e]}});
      end
    end

    assign held[b]    = valid != '0;
    assign current[b] = match != '0;
  end

  // ==========================================================================
  // Oldest slot for line_out
  // ==========================================================================

  // line_out takes the last element of the oldest slot straight from the store
  // (oldest_take), so that element needs no macro write. The lowest bank that
  // holds an element of that slot offers it. When that bank holds only
  // one, the drain leaves the bank alone, because a drain write that landed
  // after the line had left would mark the slot's next line as written.
  banks_t                          oldest_bank;
  element_t                        found;

  assign oldest_bank = lowest_bank(current);

  always_comb begin
    found = '0;
    for (int b = 0; b < DEFER_BANKS; b++) begin
      found = found | (offer[b] & {$bits(element_t){oldest_bank[b]}});
    end
  end

  assign oldest_found  = current != '0;
  assign oldest_data   = found.data;
  assign oldest_poison = found.poison;

  // ==========================================================================
  // Drain choice
  // ==========================================================================

  // For each macro the lowest bank whose offered element belongs to it is
  // taken. Elements with the other poison bit than the lowest bank's wait,
  // because a write cycle carries one poison bit for all its slots.
  banks_t                          free_bank;
  logic                            lowest_poison;
  banks_t                          eligible;
  banks_t                          chosen;

  assign free_bank = held & ~(oldest_bank & single);

  always_comb begin
    lowest_poison = 1'b0;
    for (int b = DEFER_BANKS - 1; b >= 0; b--) begin
      if (free_bank[b]) begin
        lowest_poison = offer[b].poison;
      end
    end
  end

  for (genvar b = 0; b < DEFER_BANKS; b++) begin : g_choose
    banks_t lower_claim;

    assign eligible[b] = free_bank[b] & (offer[b].poison == lowest_poison);

    for (genvar c = 0; c < DEFER_BANKS; c++) begin : g_lower
      if (c < b) begin : g_check
        assign lower_claim[c] = eligible[c] & (offer[c].lane[3:1] == offer[b].lane[3:1]);
      end else begin : g_none
        assign lower_claim[c] = 1'b0;
      end
    end

    assign chosen[b] = eligible[b] & (lower_claim == '0);
  end

  assign pop = (chosen & {DEFER_BANKS{drain_take}}) | (oldest_bank & {DEFER_BANKS{oldest_take}});

  for (genvar l = 0; l < ELEMENTS; l++) begin : g_lane
    banks_t             match;
    logic [BANK_W-1:0]  bank;

    always_comb begin
      bank = '0;
      for (int b = 0; b < DEFER_BANKS; b++) begin
        match[b] = chosen[b] && offer[b].lane == 4'(l);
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
        if (chosen[b] && offer[b].lane[3:1] == 3'(m)) begin
          slot = slot | offer[b].slot;
        end
      end
    end

    assign drain_pair_slot[m] = slot;
  end

  for (genvar b = 0; b < DEFER_BANKS; b++) begin : g_data
    assign drain_data[b] = offer[b].data;
  end

  assign drain_poison = lowest_poison;
  assign release_bank = pop;
  assign active       = held != '0;

endmodule

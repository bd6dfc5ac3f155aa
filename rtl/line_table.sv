// ============================================================================
// line_table.sv : open-line table, merge and allocation
// ============================================================================

module line_table
  import ge_pkg::*;
#(
  parameter int TABLE_DEPTH = ge_pkg::TABLE_DEPTH
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      req_valid,
  output logic                                      req_ready,
  input  logic [1:0][LINE_W-1:0]                    req_line,
  input  logic [1:0][LANES-1:0]                     req_lanes,
  input  logic [LANES-1:0][OFFSET_W-1:0]            req_offset,
  input  logic [LANES-1:0][BANK_W-1:0]              req_bank,
  input  logic [LANES-1:0]                          req_repeat,
  input  logic [SLOT_W-1:0]                         req_slot,
  input  logic                                      req_half,

  output logic [TABLE_DEPTH-1:0]                    entry_pending,
  output logic [TABLE_DEPTH-1:0][LINE_W-1:0]        entry_line,
  output logic [TABLE_DEPTH-1:0][TAG_W-1:0]         entry_tag,
  output logic [TABLE_DEPTH-1:0][TABLE_DEPTH-1:0]   entry_older,
  input  logic                                      issue_valid,
  input  logic [TABLE_DEPTH-1:0]                    issue_entry,
  input  logic [TAG_W-1:0]                          issue_tag,

  output logic [LANES-1:0]                          hit_valid,
  output logic [LANES-1:0][TAG_W-1:0]               hit_tag,
  output logic [LANES-1:0][1:0]                     hit_macro,
  output logic [LANES-1:0][1:0]                     hit_record_index,
  output logic [LANES-1:0][RECORD_W-1:0]            hit_record,

  input  logic                                      ret0_valid,
  input  logic                                      ret0_live,
  input  logic [TAG_W-1:0]                          ret0_tag,
  output logic                                      ret1_valid,
  output logic [TAG_W-1:0]                          ret1_tag,
  output logic [4:0]                                ret2_count,
  output logic [1:0]                                ret2_rotation,

  input  logic [DEFER_BANKS-1:0]                    defer_release,

  output logic                                      in_flight_any,
  output logic [15:0]                               dropped_count,
  output logic                                      active
);

  localparam int DEPTH    = TABLE_DEPTH;
  localparam int HITS_W   = 5;
  localparam int RANK_W   = 3;
  localparam int HALF     = PAIRS / 2;
  localparam int BOUNDS   = LANES + 1;
  localparam int AGE_BITS = DEPTH * (DEPTH - 1) / 2;

  typedef logic [LANES-1:0]  lanes_t;
  typedef logic [BOUNDS-1:0] bounds_t;
  typedef logic [DEPTH-1:0]  entries_t;
  typedef logic [DEFER_BANKS-1:0] banks_t;

  // age bit of entries i < j, set when i is older
  function automatic int age_bit(int i, int j);
    return i * DEPTH - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // lanes at and above the lowest set lane
  function automatic lanes_t from_first(lanes_t bits);
    lanes_t result;
    result = bits;
    result = result | (result << 1);
    result = result | (result << 2);
    result = result | (result << 4);
    return result;
  endfunction

  function automatic lanes_t first_of(lanes_t bits);
    return bits & ~(from_first(bits) << 1);
  endfunction

  function automatic logic [3:0] ones(lanes_t bits);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < LANES; i++) begin
      result = result + 4'(bits[i]);
    end
    return result;
  endfunction

  // first lane of a lane set that runs to the top lane, as one of nine positions
  function automatic bounds_t boundary(lanes_t from_set);
    bounds_t result;
    result[0] = from_set[0];
    for (int p = 1; p < LANES; p++) begin
      result[p] = from_set[p] & ~from_set[p-1];
    end
    result[LANES] = ~from_set[LANES-1];
    return result;
  endfunction

  function automatic lanes_t below(int p);
    return lanes_t'((1 << p) - 1);
  endfunction

  // lane pairs of one half that hold a lane of the set
  function automatic logic [HALF-1:0] pairs_of(lanes_t bits);
    logic [HALF-1:0] result;
    for (int k = 0; k < HALF; k++) begin
      result[k] = bits[2*k] | bits[2*k+1];
    end
    return result;
  endfunction

  function automatic logic [PAIRS-1:0] placed(logic [HALF-1:0] pairs, logic half);
    return half ? {pairs, {HALF{1'b0}}} : {{HALF{1'b0}}, pairs};
  endfunction

  function automatic logic [HALF-1:0] half_of(logic [PAIRS-1:0] pairs, logic half);
    return half ? pairs[PAIRS-1:HALF] : pairs[HALF-1:0];
  endfunction

  function automatic banks_t bank_bit(logic [BANK_W-1:0] bank);
    return banks_t'(1) << bank;
  endfunction

  function automatic entries_t lowest_entry(entries_t bits);
    return bits & (~bits + DEPTH'(1));
  endfunction

  function automatic logic [TAG_W-1:0] lowest_tag(logic [TAGS-1:0] bits);
    logic [TAG_W-1:0] result;
    result = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (bits[t]) begin
        result = TAG_W'(t);
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // entries
  entries_t                            valid_q;
  entries_t                            open_q;
  entries_t                            issued_q;
  logic [DEPTH-1:0][LINE_W-1:0]        line_q;
  logic [DEPTH-1:0][TAG_W-1:0]         tag_q;
  logic [DEPTH-1:0][HITS_W-1:0]        count_q;
  logic [DEPTH-1:0][SLOT_W-1:0]        slot_q;
  logic [DEPTH-1:0][PAIRS-1:0]         cur_pairs_q;
  logic [DEPTH-1:0][PAIRS-1:0]         old_pairs_q;
  logic [DEPTH-1:0][DEFER_BANKS-1:0]   deferred_q;
  logic [DEPTH-1:0][1:0]               rotation_q;
  logic [AGE_BITS-1:0]                 age_q;
  entries_t                            fresh_q;

  // request registers: the head being merged and one waiting request
  logic                                head_valid;
  logic [1:0][LINE_W-1:0]              head_line;
  logic [1:0][LANES-1:0]               head_lanes;
  logic [LANES-1:0][OFFSET_W-1:0]      head_offset;
  logic [LANES-1:0][RANK_W-1:0]        head_rank;
  logic [LANES-1:0][BANK_W-1:0]        head_bank;
  lanes_t                              head_repeat;
  logic [SLOT_W-1:0]                   head_slot;
  logic                                head_half;
  logic                                wait_valid;
  logic [1:0][LINE_W-1:0]              wait_line;
  logic [1:0][LANES-1:0]               wait_lanes;
  logic [LANES-1:0][OFFSET_W-1:0]      wait_offset;
  logic [LANES-1:0][RANK_W-1:0]        wait_rank;
  logic [LANES-1:0][BANK_W-1:0]        wait_bank;
  lanes_t                              wait_repeat;
  logic [SLOT_W-1:0]                   wait_slot;
  logic                                wait_half;
  lanes_t                              live_from_q;

  // state of the open entry of each head line
  logic [1:0]                          line_hit;
  logic [1:0]                          line_issued;
  logic [1:0][DEPTH-1:0]               line_entry;
  logic [1:0][TAG_W-1:0]               line_tag;
  logic [1:0][1:0]                     line_rotation;
  logic [1:0][DEFER_BANKS-1:0]         line_deferred;
  logic [1:0][SLOT_W-1:0]              line_slot;
  logic [1:0][PAIRS-1:0]               line_cur;
  logic [1:0][PAIRS-1:0]               line_old;
  logic [1:0][HITS_W-1:0]              line_base;
  logic [1:0][HALF-1:0]                line_blocked;

  // tags
  logic [TAGS-1:0]                     tag_free_q;
  logic [TAGS-1:0]                     in_flight_q;
  logic [TAGS-1:0][HITS_W-1:0]         tag_count_q;
  logic [TAGS-1:0][1:0]                tag_rotation_q;

  // writes of the last decision that land one edge late
  logic                                port_a_valid;
  logic [TAG_W-1:0]                    port_a_tag;
  logic [HITS_W-1:0]                   port_a_count;
  logic [1:0]                          port_a_rotation;
  logic                                port_b_valid;
  logic [TAG_W-1:0]                    port_b_tag;
  logic [HITS_W-1:0]                   port_b_count;
  logic [1:0]                          port_b_rotation;
  logic                                taken_tag_valid;
  logic [TAG_W-1:0]                    taken_tag;

  // deferred hits reserved per bank, until their elements reach the macros
  logic [DEFER_BANKS-1:0][3:0]         reserved_q;
  banks_t                              room_q;
  banks_t                              share_q;
  banks_t                              release_q;

  logic [15:0]                         dropped_q;

  // ==========================================================================
  // Head and next request
  // ==========================================================================

  logic [1:0]                          head_has;
  logic                                take_request;
  logic                                next_valid;
  logic [1:0][LINE_W-1:0]              next_line;
  logic [1:0][LANES-1:0]               next_lanes;
  logic [LANES-1:0][OFFSET_W-1:0]      next_offset;
  logic [LANES-1:0][RANK_W-1:0]        next_rank;
  logic [LANES-1:0][RANK_W-1:0]        incoming_rank;
  logic [LANES-1:0][BANK_W-1:0]        next_bank;
  lanes_t                              next_repeat;
  logic [SLOT_W-1:0]                   next_slot;
  logic                                next_half;
  logic [1:0]                          next_has;

  assign head_has[0] = head_valid & (head_lanes[0] != '0);
  assign head_has[1] = head_valid & (head_lanes[1] != '0);

  for (genvar i = 0; i < LANES; i++) begin : gen_incoming_rank
    assign incoming_rank[i] = RANK_W'(ones(req_lanes[req_lanes[1][i]] & below(i)));
  end

  // The request that becomes the head when this one retires: the waiting
  // one, or else the one arriving now.
  assign take_request = req_valid & req_ready;
  assign next_valid   = wait_valid | take_request;
  assign next_line    = wait_valid ? wait_line   : req_line;
  assign next_lanes   = wait_valid ? wait_lanes  : req_lanes;
  assign next_offset  = wait_valid ? wait_offset : req_offset;
  assign next_rank    = wait_valid ? wait_rank   : incoming_rank;
  assign next_bank    = wait_valid ? wait_bank   : req_bank;
  assign next_repeat  = wait_valid ? wait_repeat : req_repeat;
  assign next_slot    = wait_valid ? wait_slot   : req_slot;
  assign next_half    = wait_valid ? wait_half   : req_half;
  assign next_has[0]  = next_valid & (next_lanes[0] != '0);
  assign next_has[1]  = next_valid & (next_lanes[1] != '0);

  // ==========================================================================
  // Lanes of the head request
  // ==========================================================================

  lanes_t                              live;
  lanes_t                              lane_line;
  logic [1:0][LANES-1:0]               line_live;
  logic [1:0][LANES-1:0]               line_from_first;
  logic [1:0][BOUNDS-1:0][3:0]         count_before;
  logic [1:0][BOUNDS-1:0][HALF-1:0]    pairs_before;

  // live_from_q is cleared while no head is present
  assign live      = (head_lanes[0] | head_lanes[1]) & live_from_q;
  assign lane_line = head_lanes[1];

  // Ranks count every lane of the request, taken or not. A line's base is
  // its count less its lanes taken in earlier cycles, so base + rank is the
  // hit number of a lane.
  for (genvar x = 0; x < 2; x++) begin : gen_line_lanes
    assign line_live[x]       = head_lanes[x] & live;
    assign line_from_first[x] = from_first(line_live[x]);

    assign count_before[x][0] = '0;
    for (genvar p = 1; p < BOUNDS; p++) begin : gen_count
      assign count_before[x][p] = count_before[x][p-1] + 4'(head_lanes[x][p-1]);
    end

    for (genvar p = 0; p < BOUNDS; p++) begin : gen_pairs
      assign pairs_before[x][p] = pairs_of(line_live[x] & below(p));
    end
  end

  // hit number and hit macro of each lane on its line's open entry
  logic [LANES-1:0][HITS_W-1:0]        lane_number;
  logic [LANES-1:0][1:0]               lane_macro;
  lanes_t                              lane_candidate;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane_number
    assign lane_number[i]    = line_base[lane_line[i]] + HITS_W'(head_rank[i]);
    assign lane_macro[i]     = lane_number[i][3:2] + line_rotation[lane_line[i]];
    assign lane_candidate[i] = live[i] & line_hit[lane_line[i]];
  end

  // ==========================================================================
  // Lane checks per line
  // ==========================================================================

  // the return in this cycle, if in flight
  logic                                ret0_known;
  logic [1:0]                          refused;
  logic [1:0]                          line_open;
  logic [1:0][LANES-1:0]               conflict;
  logic [1:0][LANES-1:0]               miss_from;
  logic [1:0][HITS_W-1:0]              first_number;
  logic [1:0]                          old_used;
  lanes_t                              defer_free;
  lanes_t                              defer_ok;

  // A conflicting lane is deferred when its bank is free in the entry, it
  // repeats no earlier lane of the beat, and the bank has room. Each test is
  // a registered bit. The entry's banks are selected first, since Icarus
  // takes only one variable index per select.
  for (genvar i = 0; i < LANES; i++) begin : gen_defer
    logic [DEFER_BANKS-1:0] lane_deferred;

    assign lane_deferred = line_deferred[lane_line[i]];
    assign defer_free[i] = ~head_repeat[i] & ~lane_deferred[head_bank[i]];
    assign defer_ok[i]   = defer_free[i] & room_q[head_bank[i]];
  end

  for (genvar x = 0; x < 2; x++) begin : gen_line_check
    lanes_t                            beyond;
    lanes_t                            overflow;
    lanes_t                            first_live;
    logic [RANK_W-1:0]                 rank;

    assign refused[x]   = ret0_live & line_hit[x] & line_issued[x] & (line_tag[x] == ret0_tag);
    assign line_open[x] = line_hit[x] & ~refused[x];

    // from the lane whose hit would be the seventeenth
    for (genvar i = 0; i < LANES; i++) begin : gen_overflow
      assign beyond[i] = line_live[x][i] & lane_number[i][HITS_W-1];
    end

    assign overflow = from_first(beyond);

    for (genvar i = 0; i < LANES; i++) begin : gen_conflict
      assign conflict[x][i] = line_hit[x] & line_live[x][i] & line_blocked[x][i/2];
    end

    assign miss_from[x] = ~line_open[x] ? line_from_first[x]
                        :                 overflow | from_first(conflict[x] & ~defer_ok);

    // The open entry takes a hit this cycle unless the first live lane misses.
    assign first_live = first_of(line_live[x]);

    always_comb begin
      rank = '0;
      for (int i = 0; i < LANES; i++) begin
        rank = rank | (head_rank[i] & {RANK_W{first_live[i]}});
      end
    end

    assign first_number[x] = line_base[x] + HITS_W'(rank);
    assign old_used[x]     = line_open[x] & (first_live != '0) & ~first_number[x][4]
                           & ((first_live & conflict[x] & ~defer_ok) == '0);
  end

  // Two deferrals of a cycle share a bank only while it has room for both.
  // Every conflicting lane of the other line that is free to defer counts,
  // whether or not it is taken, which can only make a lane wait. Lanes of one
  // line never share a bank, because of the repeat bit.
  lanes_t defer_candidate;
  lanes_t bank_wait;

  assign defer_candidate = (conflict[0] | conflict[1]) & defer_free;

  for (genvar i = 0; i < LANES; i++) begin : gen_bank_wait
    lanes_t shared;

    for (genvar j = 0; j < LANES; j++) begin : gen_earlier
      if (j < i) begin : gen_check
        assign shared[j] = defer_candidate[j] & (lane_line[j] != lane_line[i]) & (head_bank[j] == head_bank[i]);
      end else begin : gen_none
        assign shared[j] = 1'b0;
      end
    end

    assign bank_wait[i] = defer_candidate[i] & room_q[head_bank[i]] & ~share_q[head_bank[i]] & (shared != '0);
  end

  // ==========================================================================
  // Victim and tag for a new entry
  // ==========================================================================

  logic [DEPTH-1:0][DEPTH-1:0]         older;
  logic [DEPTH-1:0][DEPTH-1:0]         younger_than;
  entries_t                            excluded;
  entries_t                            empty_entry;
  entries_t                            closed_entry;
  entries_t                            flying_entry;
  entries_t                            oldest_flying;
  entries_t                            victim;
  entries_t                            fresh;
  logic [TAGS-1:0]                     free_now;
  logic [TAG_W-1:0]                    alloc_tag;
  logic                                can_allocate;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_older_row
    for (genvar j = 0; j < DEPTH; j++) begin : gen_older_column
      if (i < j) begin : gen_upper
        assign older[i][j] = age_q[age_bit(i, j)];
      end else if (i > j) begin : gen_lower
        assign older[i][j] = ~age_q[age_bit(j, i)];
      end else begin : gen_self
        assign older[i][j] = 1'b0;
      end
      assign younger_than[j][i] = older[i][j];
    end
  end

  // The entries of the head lines take hits this cycle and are never the
  // victim, so an entry is not replaced under its own lanes.
  assign excluded = ({DEPTH{head_has[0] & line_hit[0]}} & line_entry[0])
                  | ({DEPTH{head_has[1] & line_hit[1]}} & line_entry[1]);

  assign empty_entry  = ~valid_q;
  assign closed_entry = valid_q & issued_q & ~open_q & ~excluded;
  assign flying_entry = valid_q & issued_q & open_q & ~excluded;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_oldest
    assign oldest_flying[e] = flying_entry[e] & ~|(flying_entry & younger_than[e]);
  end

  assign victim = (empty_entry != '0)  ? lowest_entry(empty_entry)
                : (closed_entry != '0) ? lowest_entry(closed_entry)
                :                        oldest_flying;

  // the tag taken at the last edge is cleared in the free list one edge late
  always_comb begin
    free_now = tag_free_q;
    if (taken_tag_valid) begin
      free_now[taken_tag] = 1'b0;
    end
  end

  assign alloc_tag    = lowest_tag(free_now);
  assign can_allocate = (free_now != '0) & ((empty_entry | closed_entry | flying_entry) != '0);

  // ==========================================================================
  // Cut
  // ==========================================================================

  // Every lane set named "_from" holds all lanes at and above one position,
  // so a union starts at the earliest position and an intersection at the
  // latest. Each term below starts at the first lane that must wait.

  lanes_t                              new_from;
  lanes_t                              first_new;
  lanes_t                              on_new;
  lanes_t                              clash;
  lanes_t                              rotation_guard_from;
  lanes_t                              cut_from;
  lanes_t                              accepted;
  logic                                allocating;
  logic                                alloc_line;
  logic                                req_done;

  assign new_from  = miss_from[0] | miss_from[1];
  assign first_new = first_of(new_from);
  assign on_new    = (line_live[0] & miss_from[0]) | (line_live[1] & miss_from[1]);

  // Two existing entries must not write one hit macro. The test takes every
  // live lane of both lines, also those that go on to a new entry.
  for (genvar i = 0; i < LANES; i++) begin : gen_clash
    lanes_t same_macro;

    for (genvar j = 0; j < LANES; j++) begin : gen_earlier
      if (j < i) begin : gen_check
        assign same_macro[j] = lane_candidate[j] & (lane_line[j] != lane_line[i])
                             & (lane_macro[j] == lane_macro[i]);
      end else begin : gen_none
        assign same_macro[j] = 1'b0;
      end
    end

    assign clash[i] = lane_candidate[i] & (same_macro != '0);
  end

  // rotation of a new entry, away from the open entry taking hits with it
  logic [1:0][3:0]                     live_count;
  logic [1:0][HITS_W-1:0]              room;
  logic [1:0][3:0]                     old_reach;
  logic [1:0]                          three_macros;
  logic [1:0][1:0]                     first_macro;
  logic                                reference;
  logic [1:0]                          new_rotation;

  for (genvar x = 0; x < 2; x++) begin : gen_reach
    assign live_count[x]   = ones(line_live[x]);
    assign room[x]         = HITS_W'(MAX_HITS) - first_number[x];
    assign old_reach[x]    = (HITS_W'(live_count[x]) < room[x]) ? live_count[x] : room[x][3:0];
    assign first_macro[x]  = first_number[x][3:2] + line_rotation[x];

    // the open entry may write three macros this cycle
    assign three_macros[x] = old_used[x] & (5'(first_number[x][1:0]) + 5'(old_reach[x]) >= 5'd9);
  end

  // A new entry starts two macros after the open entry's next macro, which
  // keeps eight new hits clear of an entry that reaches two macros. When the
  // open entry may reach three, the new entry starts three after it and takes
  // at most four lanes. With both open entries in use, only the earlier line
  // can allocate, and the other line waits.
  assign reference    = (old_used == 2'b11) ? alloc_line : ~old_used[0];
  assign new_rotation = (old_used == '0) ? 2'd0
                      : first_macro[reference] + (three_macros[reference] ? 2'd3 : 2'd2);

  assign rotation_guard_from = (three_macros != '0) ? new_from << 4 : '0;

  assign cut_from = (miss_from[0] & miss_from[1])
                  | (new_from & {LANES{~can_allocate}})
                  | ((old_used[0] & old_used[1]) ? line_from_first[0] & line_from_first[1] & new_from : '0)
                  | from_first(bank_wait)
                  | from_first(clash)
                  | rotation_guard_from;

  assign accepted   = live & ~cut_from;
  assign allocating = (first_new & ~cut_from) != '0;
  assign alloc_line = (first_new & lane_line) != '0;
  assign req_done   = (live & cut_from) == '0;

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  // Every update below is worked out for each of the nine positions where
  // the accepted lanes may end and then chosen by the cut, so no adder or
  // counter follows the cut.

  bounds_t                             cut_bound;
  logic [1:0]                          takes;
  logic [1:0]                          normal;
  logic [1:0][HITS_W-1:0]              old_count;
  logic [1:0][SLOT_W-1:0]              old_slot;
  logic [1:0][PAIRS-1:0]               old_cur;
  logic [1:0][PAIRS-1:0]               old_old;
  logic [1:0][DEFER_BANKS-1:0]         deferred_added;
  logic [1:0][DEFER_BANKS-1:0]         old_deferred;
  logic [1:0]                          old_issued;
  logic [1:0]                          moves_slot;
  logic [HITS_W-1:0]                   new_count;
  logic [HALF-1:0]                     new_pairs;
  logic [RANK_W-1:0]                   new_first_rank;

  assign cut_bound = boundary(cut_from);

  for (genvar x = 0; x < 2; x++) begin : gen_old_update
    bounds_t                           end_bound;
    logic [BOUNDS-1:0][HITS_W-1:0]     count_at;
    logic [BOUNDS-1:0][HALF-1:0]       added_at;
    logic [BOUNDS-1:0][DEFER_BANKS-1:0] banks_at;
    logic [HITS_W-1:0]                 count;
    logic [HALF-1:0]                   added;
    banks_t                            banks;
    logic                              same_slot;

    assign end_bound = boundary(miss_from[x] | cut_from);
    assign same_slot = line_slot[x] == head_slot;

    for (genvar p = 0; p < BOUNDS; p++) begin : gen_at
      assign count_at[p] = line_base[x] + HITS_W'(count_before[x][p]);
      assign added_at[p] = pairs_before[x][p] & ~line_blocked[x];
    end

    // every conflicting lane below the end is a deferred hit
    assign banks_at[0] = '0;
    for (genvar p = 1; p < BOUNDS; p++) begin : gen_banks
      assign banks_at[p] = banks_at[p-1] | (conflict[x][p-1] ? bank_bit(head_bank[p-1]) : '0);
    end

    always_comb begin
      count = '0;
      added = '0;
      banks = '0;
      for (int p = 0; p < BOUNDS; p++) begin
        count = count | (count_at[p] & {HITS_W{end_bound[p]}});
        added = added | (added_at[p] & {HALF{end_bound[p]}});
        banks = banks | (banks_at[p] & {DEFER_BANKS{end_bound[p]}});
      end
    end

    assign old_count[x]   = count;

    assign takes[x]          = line_open[x] & ((line_live[x] & ~miss_from[x] & ~cut_from) != '0);
    assign normal[x]         = added != '0;
    assign deferred_added[x] = banks;

    assign old_slot[x]   = normal[x] ? head_slot : line_slot[x];
    assign old_old[x]    = (normal[x] & ~same_slot) ? line_old[x] | line_cur[x] : line_old[x];
    assign old_cur[x]    = ~normal[x] ? line_cur[x]
                         : (same_slot ? line_cur[x] : '0) | placed(added, head_half);
    assign old_deferred[x] = line_deferred[x] | deferred_added[x];
    assign old_issued[x] = line_issued[x] | (issue_valid & ((issue_entry & line_entry[x]) != '0));
    assign moves_slot[x] = normal[x] ? head_slot != next_slot : line_slot[x] != next_slot;
  end

  // new entry
  always_comb begin
    new_count      = '0;
    new_pairs      = '0;
    new_first_rank = '0;
    for (int p = 0; p < BOUNDS; p++) begin
      new_count = new_count | ({HITS_W{cut_bound[p]}} & HITS_W'(ones(on_new & below(p))));
      new_pairs = new_pairs | ({HALF{cut_bound[p]}} & pairs_of(on_new & below(p)));
    end
    for (int i = 0; i < LANES; i++) begin
      if (first_new[i]) begin
        new_first_rank = head_rank[i];
      end
    end
  end

  // ==========================================================================
  // Snapshot of the next request's lines
  // ==========================================================================

  logic [1:0][DEPTH-1:0]               match;
  entries_t                            return_close;
  entries_t                            issued_now;
  logic [1:0]                          snapshot_hit;
  logic [1:0]                          snapshot_issued;
  logic [1:0][TAG_W-1:0]               snapshot_tag;
  logic [1:0][1:0]                     snapshot_rotation;
  logic [1:0][DEFER_BANKS-1:0]         snapshot_deferred;
  logic [1:0][SLOT_W-1:0]              snapshot_slot;
  logic [1:0][PAIRS-1:0]               snapshot_cur;
  logic [1:0][PAIRS-1:0]               snapshot_old;
  logic [1:0][HITS_W-1:0]              snapshot_count;
  logic [1:0][HALF-1:0]                snapshot_blocked;
  logic [1:0][1:0]                     same_line;
  logic [1:0][DEPTH-1:0]               request_equal;
  logic [1:0][DEPTH-1:0]               wait_equal_q;
  logic [1:0][1:0]                     head_request_equal;
  logic [1:0][1:0]                     head_wait_equal;
  logic                                wait_load;

  assign issued_now = issued_q | (issue_entry & {DEPTH{issue_valid}});

  // The waiting request's compare is kept in flops, and the arriving one is
  // compared straight from the request register. The select on wait_valid
  // therefore comes after the compare and not before it.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry_match
    assign return_close[e] = ret0_live & valid_q[e] & open_q[e] & issued_q[e] & (tag_q[e] == ret0_tag);
    for (genvar x = 0; x < 2; x++) begin : gen_line
      assign request_equal[x][e] = line_q[e] == req_line[x];
      assign match[x][e]         = next_has[x] & valid_q[e] & open_q[e]
                                 & (wait_valid ? wait_equal_q[x][e] : request_equal[x][e]);
    end
  end

  // head lines against both requests
  for (genvar y = 0; y < 2; y++) begin : gen_head_equal
    for (genvar x = 0; x < 2; x++) begin : gen_line
      assign head_request_equal[y][x] = head_line[y] == req_line[x];
      assign head_wait_equal[y][x]    = head_line[y] == wait_line[x];
    end
  end

  // kept compare, redone for the entry allocated at the same edge
  logic [1:0] alloc_request_equal;
  logic [1:0] alloc_wait_equal;

  assign alloc_request_equal = head_request_equal[alloc_line];
  assign alloc_wait_equal    = head_wait_equal[alloc_line];

  for (genvar x = 0; x < 2; x++) begin : gen_wait_equal
    logic fresh_equal;

    assign fresh_equal = wait_load ? alloc_request_equal[x] : alloc_wait_equal[x];

    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      always_ff @(posedge clk) begin
        if (fresh[e]) begin
          wait_equal_q[x][e] <= fresh_equal;
        end else if (wait_load) begin
          wait_equal_q[x][e] <= request_equal[x][e];
        end
      end
    end
  end

  // at most one open entry holds a line, so every select is a plain OR
  for (genvar x = 0; x < 2; x++) begin : gen_snapshot
    entries_t                          found;
    logic [TAG_W-1:0]                  tag;
    logic [1:0]                        rotation;
    logic [SLOT_W-1:0]                 slot;
    logic [PAIRS-1:0]                  cur;
    logic [PAIRS-1:0]                  old;
    logic [HITS_W-1:0]                 count;
    banks_t                            deferred;

    assign found = match[x];

    always_comb begin
      tag      = '0;
      rotation = '0;
      slot     = '0;
      cur      = '0;
      old      = '0;
      count    = '0;
      deferred = '0;
      for (int e = 0; e < DEPTH; e++) begin
        tag      = tag      | (tag_q[e]       & {TAG_W{found[e]}});
        rotation = rotation | (rotation_q[e]  & {2{found[e]}});
        slot     = slot     | (slot_q[e]      & {SLOT_W{found[e]}});
        cur      = cur      | (cur_pairs_q[e] & {PAIRS{found[e]}});
        old      = old      | (old_pairs_q[e] & {PAIRS{found[e]}});
        count    = count    | (count_q[e]     & {HITS_W{found[e]}});
        deferred = deferred | (deferred_q[e]  & {DEFER_BANKS{found[e]}});
      end
    end

    assign snapshot_tag[x]        = tag;
    assign snapshot_rotation[x]   = rotation;
    assign snapshot_slot[x]       = slot;
    assign snapshot_cur[x]        = cur;
    assign snapshot_old[x]        = old;
    assign snapshot_count[x]      = count;
    assign snapshot_blocked[x]    = half_of(old | ((slot != next_slot) ? cur : '0), next_half);

    // An entry closed by a return or replaced this cycle is gone at the edge.
    assign snapshot_hit[x]        = ((match[x] & ~return_close) != '0)
                              & ~(allocating & ((match[x] & victim) != '0));
    assign snapshot_issued[x]     = (match[x] & issued_now) != '0;
    assign snapshot_deferred[x]   = deferred;

    for (genvar y = 0; y < 2; y++) begin : gen_same
      assign same_line[x][y] = next_has[x] & head_has[y]
                             & (wait_valid ? head_wait_equal[y][x] : head_request_equal[y][x]);
    end
  end

  // ==========================================================================
  // Line state for the next cycle
  // ==========================================================================

  // While the head request stays, each line keeps its own state. When it
  // retires, a next line equal to a head line takes that line's new state,
  // and any other line takes the snapshot.

  logic [1:0]                          new_line;
  logic [1:0]                          after_hit;
  logic [1:0]                          after_issued;
  logic [1:0][DEPTH-1:0]               after_entry;
  logic [1:0][TAG_W-1:0]               after_tag;
  logic [1:0][1:0]                     after_rotation;
  logic [1:0][DEFER_BANKS-1:0]         after_deferred;
  logic [1:0][SLOT_W-1:0]              after_slot;
  logic [1:0][PAIRS-1:0]               after_cur;
  logic [1:0][PAIRS-1:0]               after_old;
  logic [1:0][HITS_W-1:0]              after_count;
  logic [1:0][HITS_W-1:0]              stay_base;
  logic [1:0][HALF-1:0]                stay_blocked;
  logic [1:0][HALF-1:0]                next_blocked;

  for (genvar y = 0; y < 2; y++) begin : gen_after
    assign new_line[y] = allocating & (alloc_line == 1'(y));

    assign after_hit[y]        = new_line[y] | line_open[y];
    assign after_issued[y]     = ~new_line[y] & old_issued[y];
    assign after_entry[y]      = new_line[y] ? victim       : line_entry[y];
    assign after_tag[y]        = new_line[y] ? alloc_tag    : line_tag[y];
    assign after_rotation[y]   = new_line[y] ? new_rotation : line_rotation[y];
    assign after_deferred[y]   = new_line[y] ? '0           : old_deferred[y];
    assign after_slot[y]       = new_line[y] ? head_slot    : old_slot[y];
    assign after_cur[y]        = new_line[y] ? placed(new_pairs, head_half) : old_cur[y];
    assign after_old[y]        = new_line[y] ? '0           : old_old[y];
    assign after_count[y]      = new_line[y] ? new_count    : old_count[y];

    // the base of a new entry makes base + rank count from its first lane
    assign stay_base[y]    = new_line[y] ? HITS_W'(0) - HITS_W'(new_first_rank) : line_base[y];
    assign stay_blocked[y] = (new_line[y] | ~line_open[y]) ? '0 : line_blocked[y];
    assign next_blocked[y] = new_line[y]
                           ? ((head_slot != next_slot) ? new_pairs & {HALF{head_half == next_half}} : '0)
                           : half_of(old_old[y] | (moves_slot[y] ? old_cur[y] : '0), next_half);
  end

  for (genvar x = 0; x < 2; x++) begin : gen_line_state
    logic from_line;
    logic source;

    assign from_line = ~req_done | (same_line[x] != '0);
    assign source    = req_done ? same_line[x][1] : 1'(x);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_hit[x] <= 1'b0;
      end else begin
        line_hit[x] <= from_line ? after_hit[source] : snapshot_hit[x];
      end
    end

    always_ff @(posedge clk) begin
      if (from_line) begin
        line_issued[x]     <= after_issued[source];
        line_entry[x]      <= after_entry[source];
        line_tag[x]        <= after_tag[source];
        line_rotation[x]   <= after_rotation[source];
        line_deferred[x]   <= after_deferred[source];
        line_slot[x]       <= after_slot[source];
        line_cur[x]        <= after_cur[source];
        line_old[x]        <= after_old[source];
      end else begin
        line_issued[x]     <= snapshot_issued[x];
        line_entry[x]      <= match[x];
        line_tag[x]        <= snapshot_tag[x];
        line_rotation[x]   <= snapshot_rotation[x];
        line_deferred[x]   <= snapshot_deferred[x];
        line_slot[x]       <= snapshot_slot[x];
        line_cur[x]        <= snapshot_cur[x];
        line_old[x]        <= snapshot_old[x];
      end

      if (!req_done) begin
        line_base[x]    <= stay_base[x];
        line_blocked[x] <= stay_blocked[x];
      end else if (from_line) begin
        line_base[x]    <= after_count[source];
        line_blocked[x] <= next_blocked[source];
      end else begin
        line_base[x]    <= snapshot_count[x];
        line_blocked[x] <= snapshot_blocked[x];
      end
    end
  end

  // reserved counts, with the counts after zero, one or two new deferrals
  // worked out ahead of the cut
  banks_t deferred_one;
  banks_t deferred_two;

  assign deferred_two = deferred_added[0] & deferred_added[1];
  assign deferred_one = deferred_added[0] ^ deferred_added[1];

  for (genvar b = 0; b < DEFER_BANKS; b++) begin : gen_reserved
    logic [3:0] base;
    logic [3:0] plus_one;
    logic [3:0] plus_two;

    assign base     = reserved_q[b] - 4'(release_q[b]);
    assign plus_one = base + 4'd1;
    assign plus_two = base + 4'd2;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved_q[b] <= '0;
        room_q[b]     <= 1'b1;
        share_q[b]    <= 1'b1;
      end else if (deferred_two[b]) begin
        reserved_q[b] <= plus_two;
        room_q[b]     <= plus_two < 4'(DEFER_DEPTH);
        share_q[b]    <= plus_two < 4'(DEFER_DEPTH - 1);
      end else if (deferred_one[b]) begin
        reserved_q[b] <= plus_one;
        room_q[b]     <= plus_one < 4'(DEFER_DEPTH);
        share_q[b]    <= plus_one < 4'(DEFER_DEPTH - 1);
      end else begin
        reserved_q[b] <= base;
        room_q[b]     <= base < 4'(DEFER_DEPTH);
        share_q[b]    <= base < 4'(DEFER_DEPTH - 1);
      end
    end
  end

  // The release flops take the reset, because a release that outlived a
  // reset would take a cleared count below zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= defer_release;
    end
  end

  // ==========================================================================
  // Hit records
  // ==========================================================================

  logic [LANES-1:0][TAG_W-1:0]         hit_tag_d;
  logic [LANES-1:0][1:0]               hit_macro_d;
  logic [LANES-1:0][1:0]               hit_index_d;
  logic [LANES-1:0][RECORD_W-1:0]      hit_record_d;
  lanes_t                              deferred_hit;

  assign deferred_hit = conflict[0] | conflict[1];

  // Records carry the line's low three bits for the return's rotation: bit
  // 15 of hit k holds L[k mod 2], and hit 0, never deferred, holds L[2] in
  // the deferred bit.
  for (genvar i = 0; i < LANES; i++) begin : gen_hit
    logic [RANK_W-1:0]  new_index;
    logic [LINE_W-1:0]  line_address;
    logic [2:0]         line_bits;
    logic               odd_hit;
    logic               low_bit;

    assign new_index       = head_rank[i] - new_first_rank;
    assign line_address    = head_line[lane_line[i]];
    assign line_bits       = line_address[2:0];
    assign odd_hit         = on_new[i] ? new_index[0] : lane_number[i][0];
    assign low_bit         = on_new[i] ? first_new[i] & line_bits[2] : deferred_hit[i];
    assign hit_tag_d[i]    = on_new[i] ? alloc_tag : line_tag[lane_line[i]];
    assign hit_macro_d[i]  = on_new[i] ? new_rotation + 2'(new_index[2]) : lane_macro[i];
    assign hit_index_d[i]  = on_new[i] ? new_index[1:0] : lane_number[i][1:0];
    assign hit_record_d[i] = {odd_hit ? line_bits[1] : line_bits[0], head_slot, head_half, 3'(i), head_offset[i], low_bit};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= '0;
    end else begin
      hit_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    hit_tag          <= hit_tag_d;
    hit_macro        <= hit_macro_d;
    hit_record_index <= hit_index_d;
    hit_record       <= hit_record_d;
  end

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  entries_t closes;

  assign fresh  = victim & {DEPTH{allocating}};
  assign closes = return_close
                | ({DEPTH{new_line[0] & head_has[0] & line_hit[0]}} & line_entry[0])
                | ({DEPTH{new_line[1] & head_has[1] & line_hit[1]}} & line_entry[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      open_q   <= '0;
      issued_q <= '0;
      fresh_q  <= '0;
    end else begin
      valid_q  <= valid_q | fresh;
      open_q   <= fresh | (open_q & ~closes);
      issued_q <= (issued_q & ~fresh) | (issue_entry & {DEPTH{issue_valid}});
      fresh_q  <= fresh;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [1:0] update;

    assign update[0] = head_has[0] & line_hit[0] & line_entry[0][e];
    assign update[1] = head_has[1] & line_hit[1] & line_entry[1][e];

    always_ff @(posedge clk) begin
      if (fresh[e]) begin
        line_q[e]       <= head_line[alloc_line];
        tag_q[e]        <= alloc_tag;
        rotation_q[e]   <= new_rotation;
        count_q[e]      <= new_count;
        slot_q[e]       <= head_slot;
        cur_pairs_q[e]  <= placed(new_pairs, head_half);
        old_pairs_q[e]  <= '0;
        deferred_q[e]   <= '0;
      end else if (update != '0) begin
        count_q[e]      <= old_count[update[1]];
        slot_q[e]       <= old_slot[update[1]];
        cur_pairs_q[e]  <= old_cur[update[1]];
        old_pairs_q[e]  <= old_old[update[1]];
        deferred_q[e]   <= old_deferred[update[1]];
      end
    end
  end

  // The age registers follow one edge late. The entry allocated at the last
  // edge is hidden from the picker for that cycle and is never a victim.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_age_row
    for (genvar j = i + 1; j < DEPTH; j++) begin : gen_age_column
      always_ff @(posedge clk) begin
        if (fresh_q[j]) begin
          age_q[age_bit(i, j)] <= 1'b1;
        end else if (fresh_q[i]) begin
          age_q[age_bit(i, j)] <= 1'b0;
        end
      end
    end
  end

  assign entry_pending = valid_q & ~issued_q & ~fresh_q;
  assign entry_line    = line_q;
  assign entry_tag     = tag_q;
  assign entry_older   = older;

  // ==========================================================================
  // Request registers
  // ==========================================================================

  logic head_valid_next;
  logic wait_valid_next;

  assign head_valid_next = req_done ? next_valid : 1'b1;
  assign wait_valid_next = req_done ? wait_valid & take_request : wait_valid | take_request;

  // A retiring head only loads the next request, so the late end of the
  // merge path reaches the request registers as a load enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      wait_valid  <= 1'b0;
      live_from_q <= '0;
      req_ready   <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      wait_valid  <= wait_valid_next;
      live_from_q <= req_done ? {LANES{next_valid}} : cut_from;
      req_ready   <= ~(head_valid_next & wait_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (req_done && next_valid) begin
      head_line   <= next_line;
      head_lanes  <= next_lanes;
      head_offset <= next_offset;
      head_rank   <= next_rank;
      head_bank   <= next_bank;
      head_repeat <= next_repeat;
      head_slot   <= next_slot;
      head_half   <= next_half;
    end
  end

  assign wait_load = take_request & (wait_valid | ~req_done);

  always_ff @(posedge clk) begin
    if (wait_load) begin
      wait_line   <= req_line;
      wait_lanes  <= req_lanes;
      wait_offset <= req_offset;
      wait_rank   <= incoming_rank;
      wait_bank   <= req_bank;
      wait_repeat <= req_repeat;
      wait_slot   <= req_slot;
      wait_half   <= req_half;
    end
  end

  // ==========================================================================
  // Tag arrays
  // ==========================================================================

  // A return that is not known is dropped and counted, and acts on nothing
  // else: it frees no tag, closes no entry and refuses no merge. ret0_live
  // is valid and not a stray (see return_path). The entry close and the
  // merge refusal take ret0_live without the in-flight lookup, which would
  // lengthen the table's critical path. An open, issued entry or line with
  // the return's tag has that tag in flight unless it was accepted at the
  // edge that captured the return, so both terms see the same test as
  // ret0_known. tb/table_check.sv asserts this in every bench run.
  assign ret0_known = ret0_live & in_flight_q[ret0_tag];

  // at most two entries take hits in a cycle, the new one included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_a_valid     <= 1'b0;
      port_b_valid     <= 1'b0;
      taken_tag_valid  <= 1'b0;
    end else begin
      port_a_valid     <= takes != '0;
      port_b_valid     <= allocating | takes[1];
      taken_tag_valid  <= allocating;
    end
  end

  always_ff @(posedge clk) begin
    port_a_tag      <= takes[0] ? line_tag[0]      : line_tag[1];
    port_a_count    <= takes[0] ? old_count[0]     : old_count[1];
    port_a_rotation <= takes[0] ? line_rotation[0] : line_rotation[1];
    port_b_tag      <= allocating ? alloc_tag      : line_tag[1];
    port_b_count    <= allocating ? new_count      : old_count[1];
    port_b_rotation <= allocating ? new_rotation   : line_rotation[1];
    taken_tag       <= alloc_tag;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free_q   <= '1;
      in_flight_q  <= '0;
      ret1_valid   <= 1'b0;
      dropped_q    <= '0;
    end else begin
      if (taken_tag_valid) begin
        tag_free_q[taken_tag] <= 1'b0;
      end
      if (ret1_valid) begin
        tag_free_q[ret1_tag] <= 1'b1;
      end

      if (issue_valid) begin
        in_flight_q[issue_tag] <= 1'b1;
      end
      if (ret0_known) begin
        in_flight_q[ret0_tag] <= 1'b0;
      end

      ret1_valid <= ret0_known;

      if (ret0_valid && !ret0_known && dropped_q != 16'hFFFF) begin
        dropped_q <= dropped_q + 16'd1;
      end
    end
  end

  // data
  always_ff @(posedge clk) begin
    ret1_tag <= ret0_tag;

    if (port_a_valid) begin
      tag_count_q[port_a_tag]    <= port_a_count;
      tag_rotation_q[port_a_tag] <= port_a_rotation;
    end
    if (port_b_valid) begin
      tag_count_q[port_b_tag]    <= port_b_count;
      tag_rotation_q[port_b_tag] <= port_b_rotation;
    end

    if (ret1_valid) begin
      ret2_count    <= tag_count_q[ret1_tag];
      ret2_rotation <= tag_rotation_q[ret1_tag];
    end
  end

  assign in_flight_any = |in_flight_q;
  assign dropped_count = dropped_q;
  assign active        = head_valid | wait_valid | (|entry_pending) | (|fresh_q) | port_a_valid | port_b_valid
                       | taken_tag_valid | ret1_valid | (release_q != '0);

endmodule

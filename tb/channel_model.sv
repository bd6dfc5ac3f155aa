// ============================================================================
// channel_model.sv : channel controller with out-of-order returns
// ============================================================================

module channel_model
  import gather_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [27:0]  cmd_addr,
  input  logic [6:0]   cmd_tag,
  output logic         ret_valid,
  output logic [6:0]   ret_tag,
  output logic [511:0] ret_data,
  output logic         ret_poison
);

  // --------------------------------------------------------------------------
  // Settings and state
  // --------------------------------------------------------------------------
  int unsigned     ready_percent  = 100;
  int unsigned     latency_min    = MIN_LATENCY;
  int unsigned     latency_max    = MIN_LATENCY;
  int unsigned     poison_modulus = 0;
  bit              hold           = 0;
  bit              accept_stray   = 0;
  bit              checking       = 0;
  bit              recording      = 0;
  int              stray_requests = 0;
  longint unsigned random_state   = 64'h3;

  bit              allowed[logic [27:0]];
  read_t           outstanding[$];
  bit              in_flight[TAGS];
  longint          captured[TAGS];
  longint          stamps[$];
  longint          cycle          = 0;
  int              reads          = 0;
  int              returns        = 0;
  int              strays         = 0;
  int              most_in_flight = 0;
  int              burst          = 0;
  int              longest_burst  = 0;

  bit              returning      = 0;
  bit              stray_driven   = 0;
  bit              accept_driven  = 0;
  logic [6:0]      returning_tag  = '0;
  bit              waiting        = 0;
  logic [34:0]     held_command   = '0;
  logic            reset_seen     = 1'b0;
  int              reset_edges    = 0;
  int              low_edges      = 0;

  initial begin
    cmd_ready  = 1'b0;
    ret_valid  = 1'b0;
    ret_tag    = '0;
    ret_data   = '0;
    ret_poison = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      in_flight[t] = 0;
      captured[t]  = -2;
    end
  end

  function automatic void allow_line(logic [27:0] line);
    allowed[line] = 1;
  endfunction

  function automatic void new_job();
    allowed.delete();
    reads = 0;
  endfunction

  function automatic void drop_all();
    outstanding.delete();
    for (int t = 0; t < TAGS; t++)
      in_flight[t] = 0;
    returning     = 0;
    stray_driven  = 0;
    accept_driven = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Commands and captured returns
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;
    low_edges = !rst_n ? low_edges + 1 : 0;
    if (!rst_n) begin
      if (checking && cmd_valid && low_edges > RESET_EDGES)
        fail($sformatf("cmd_valid high %0d edges after rst_n fell", low_edges));
      drop_all();
    end else begin
      if (returning) begin
        in_flight[returning_tag] = 0;
        captured[returning_tag]  = cycle;
        returns++;
      end
      burst = returning ? burst + 1 : 0;
      if (burst > longest_burst)
        longest_burst = burst;
      if (stray_driven || accept_driven)
        strays++;
      returning     = 0;
      stray_driven  = 0;
      accept_driven = 0;
      if (checking && waiting && !reset_seen && (!cmd_valid || {cmd_addr, cmd_tag} != held_command))
        fail("cmd_valid dropped or cmd_addr/cmd_tag changed before cmd_ready");
      if (checking && reset_edges != 0 && cmd_valid && cmd_ready)
        fail("command taken while the core is in reset");
      if (cmd_valid && cmd_ready)
        accept();
    end
    waiting      = cmd_valid && !cmd_ready;
    held_command = {cmd_addr, cmd_tag};
    reset_seen   = !rst_n;
    reset_edges  = !rst_n ? 2 : reset_edges > 0 ? reset_edges - 1 : 0;
  end

  function automatic void accept();
    read_t read;
    // A tag stays in flight up to the edge after the one that captured its return.
    if (checking && (in_flight[cmd_tag] || cycle <= captured[cmd_tag] + 1))
      fail($sformatf("command with tag %0d, which is still in flight", cmd_tag));
    if (checking && !allowed.exists(cmd_addr))
      fail($sformatf("command for line %h, which the job does not use", cmd_addr));
    read.tag  = cmd_tag;
    read.line = cmd_addr;
    read.due  = cycle + latency_min + random_below(random_state, latency_max - latency_min + 1);
    outstanding.push_back(read);
    in_flight[cmd_tag] = 1;
    reads++;
    if (outstanding.size() > most_in_flight)
      most_in_flight = outstanding.size();
    if (recording)
      stamps.push_back(cycle);
  endfunction

  // --------------------------------------------------------------------------
  // Drive returns, one at most per cycle
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    int choice;
    int ready[$];
    ready.delete();
    ret_valid  = 1'b0;
    ret_tag    = 7'(random_below(random_state, TAGS));
    ret_poison = random_percent(random_state, 50);
    for (int i = 0; i < 8; i++)
      ret_data[64*i +: 64] = next_random(random_state);

    // Strays are also sent while rst_n is low, where the engine must ignore them.
    if (stray_requests > 0) begin
      ret_valid    = 1'b1;
      ret_tag      = stray_tag();
      stray_driven = 1;
      stray_requests--;
    end else if (rst_n && !hold) begin
      foreach (outstanding[i])
        if (outstanding[i].due <= cycle + 1)
          ready.push_back(i);
      if (ready.size() != 0) begin
        choice        = ready[random_below(random_state, ready.size())];
        ret_valid     = 1'b1;
        ret_tag       = outstanding[choice].tag;
        ret_data      = line_data(outstanding[choice].line);
        ret_poison    = line_poisoned(outstanding[choice].line, poison_modulus);
        returning     = 1;
        returning_tag = ret_tag;
        outstanding.delete(choice);
      end
    end

    // Stray with the held command's tag. The test raises ready_percent to 100 for this cycle, so
    // that the command is accepted at the stray's edge, or for a later cycle, so that it is held.
    if (accept_stray && rst_n && cmd_valid && !ret_valid) begin
      ret_valid     = 1'b1;
      ret_tag       = cmd_tag;
      ret_poison    = 1'b0;
      accept_driven = 1;
      accept_stray  = 0;
    end

    // A random stray holds cmd_ready low, so it never meets the acceptance of its own tag. The engine
    // drops and counts such a stray and keeps the command in flight, which accept_stray tests.
    cmd_ready = !stray_driven && random_percent(random_state, ready_percent);
  end

  function automatic logic [6:0] stray_tag();
    int start;
    start = random_below(random_state, TAGS);
    for (int t = 0; t < TAGS; t++)
      if (!in_flight[(start + t) % TAGS])
        return 7'((start + t) % TAGS);
    fail("no free tag for a stray return");
    return '0;
  endfunction

endmodule

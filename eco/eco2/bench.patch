--- a/tb/channel_model.sv
+++ b/tb/channel_model.sv
@@ -29,6 +29,8 @@
   bit              checking       = 0;
   bit              recording      = 0;
   int              stray_requests = 0;
+  int              stray_poison   = -1;
+  int              poison_phase   = -1;
   longint unsigned random_state   = 64'h3;
 
   bit              allowed[logic [27:0]];
@@ -157,11 +159,13 @@
     if (stray_requests > 0) begin
       ret_valid    = 1'b1;
       ret_tag      = stray_tag();
+      if (stray_poison >= 0)
+        ret_poison = stray_poison != 0;
       stray_driven = 1;
       stray_requests--;
     end else if (rst_n && !hold) begin
       foreach (outstanding[i])
-        if (outstanding[i].due <= cycle + 1)
+        if (outstanding[i].due <= cycle + 1 && !phase_held(outstanding[i].line))
           ready.push_back(i);
       if (ready.size() != 0) begin
         choice        = ready[random_below(random_state, ready.size())];
@@ -190,6 +194,11 @@
     cmd_ready = !stray_driven && random_percent(random_state, ready_percent);
   end
 
+  // A poisoned line waits for a capture edge of the set parity, which places it against ctl_clk.
+  function automatic bit phase_held(logic [27:0] line);
+    return poison_phase >= 0 && line_poisoned(line, poison_modulus) && (cycle + 1) % 2 != longint'(poison_phase);
+  endfunction
+
   function automatic logic [6:0] stray_tag();
     int start;
     start = random_below(random_state, TAGS);
--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -408,13 +408,35 @@
     tick();
   endtask
 
-  task automatic csr_expect(logic [7:0] address, logic [31:0] expected, string what);
-    csr_post_read(address, value, response);
-    if (response !== OKAY || value !== expected)
-      fail($sformatf("%s: register %h reads %h (%b), expected %h", what, address, value, response, expected));
+  // IRQ_STATUS bit 1 is taken from the poison status model unless directed is set, in which case the
+  // given value must also be the model's.
+  task automatic csr_expect(logic [7:0] address, logic [31:0] expected, string what, bit directed = 0);
+    read_expect(u_csr.post_read(address), address, expected, what, directed);
     tick();
   endtask
 
+  task automatic read_expect(int ticket, logic [7:0] address, logic [31:0] expected, string what, bit directed = 0);
+    logic [31:0] mask;
+    bit          modelled;
+    bit          settled;
+    wait (u_csr.reads_done > ticket);
+    {response, value} = u_csr.read_results[ticket];
+    mask = '1;
+    if ((address & 8'hFC) == IRQ_STATUS) begin
+      poison_expected(ticket, modelled, settled);
+      if (directed && (modelled != expected[1] || !settled))
+        fail($sformatf("%s: the poison status model gives POISON %b%s, the case expects %b", what, modelled,
+                       settled ? "" : " changing", expected[1]));
+      expected[1]   = modelled;
+      mask[1]       = settled;
+      status_reads += 1;
+      status_cases += int'(directed);
+      status_free  += int'(!settled);
+    end
+    if (response !== OKAY || (value & mask) !== (expected & mask))
+      fail($sformatf("%s: register %h reads %h (%b), expected %h", what, address, value, response, expected));
+  endtask
+
   // ==========================================================================
   // Jobs
   // ==========================================================================
@@ -623,6 +645,136 @@
   end
 
   // ==========================================================================
+  // Poison status
+  // ==========================================================================
+  // POISON is kept as expected after each ctl_clk edge, from the poisoned returns taken at the port,
+  // the W1C writes of bit 1 and the control reset. ctl_clk rises with the odd clk edges. A clear is
+  // seen at the first ctl_clk edge that samples csr_bvalid high, one edge after it takes effect, so
+  // the state is known up to the edge before the current one.
+  longint      clk_edge      = 0;
+  longint      ctl_edge      = 0;
+  int          core_low      = 0;
+  int          core_high     = 0;
+  int          control_low   = 0;
+  int          control_high  = 0;
+  bit          set_pending   = 0;
+  bit          bvalid_seen   = 0;
+  bit          set_at[$];
+  bit          reset_at[$];
+  bit          poison_state[$];
+  longint      known_edge    = -1;
+  longint      read_edges[$];
+  longint      capture_edges[$];
+  longint      set_edges[$];
+  longint      clear_edges[$];
+  int          capture_returns[$];
+  int          capture_flight[$];
+  int          irq_watch     = -1;
+  int          status_reads  = 0;
+  int          status_cases  = 0;
+  int          status_free   = 0;
+  int          irq_edges     = 0;
+
+  initial begin
+    set_at.push_back(0);
+    reset_at.push_back(1);
+  end
+
+  final
+    $display("poison status: %0d IRQ_STATUS reads checked, %0d of them directed, %0d free, csr_irq checked at %0d ctl_clk edges, %0d poisoned returns taken",
+             status_reads, status_cases, status_free, irq_edges, capture_edges.size());
+
+  function automatic bit write_clears_poison();
+    if (u_csr.write_queue.size() == 0)
+      return 0;
+    return (u_csr.write_queue[0].address & 8'hFC) == IRQ_STATUS && u_csr.write_queue[0].strobe[0] &&
+           u_csr.write_queue[0].data[1];
+  endfunction
+
+  always @(posedge clk) begin
+    bit  counted;
+    bit  clear;
+    clk_edge++;
+
+    // Returns at edges t and t+1 of a core reset still count, those from t+2 to r+1 do not. In test
+    // mode the reset reaches the return port at edge t.
+    if (!rst_n) begin
+      core_low++;
+      core_high = 0;
+    end else begin
+      core_high++;
+      core_low = 0;
+    end
+    counted = rst_n ? core_high > 2 : core_low <= 2 && !test_mode;
+
+    if (clk_edge % 2 == 1) begin
+      ctl_edge++;
+      if (!ctl_rst_n) begin
+        control_low++;
+        control_high = 0;
+      end else begin
+        control_high++;
+        control_low = 0;
+      end
+      set_at.push_back(set_pending);
+      reset_at.push_back(ctl_rst_n ? control_high <= 2 : control_low > 2 || test_mode);
+      set_pending = 0;
+
+      clear = csr_bvalid && !bvalid_seen && write_clears_poison();
+      bvalid_seen = csr_bvalid;
+      if (clear)
+        clear_edges.push_back(ctl_edge - 1);
+      known_edge = ctl_edge - 1;
+      poison_state.push_back(reset_at[known_edge] ? 1'b0 :
+                             set_at[known_edge] || (known_edge > 0 && poison_state[known_edge - 1] && !clear));
+
+      if (csr_arvalid && csr_arready)
+        read_edges.push_back(ctl_edge);
+
+      // csr_irq after edge n follows POISON after edge n-1 while IRQ_ENABLE is 0 or 2
+      irq_edges += int'(irq_watch >= 0);
+      if (irq_watch >= 0 && ctl_edge > 2 && csr_irq !== (poison_state[ctl_edge - 2] && irq_watch != 0))
+        fail($sformatf("csr_irq %b at ctl_clk edge %0d, POISON %b and IRQ_ENABLE bit 1 %0d the edge before", csr_irq,
+                       ctl_edge - 1, poison_state[ctl_edge - 2], irq_watch));
+    end
+
+    if (counted && ret_valid && ret_poison) begin
+      set_pending = 1;
+      capture_edges.push_back(clk_edge);
+      set_edges.push_back(clk_edge % 2 == 1 ? (clk_edge + 3) / 2 : (clk_edge + 2) / 2);
+      capture_returns.push_back(u_channel.returns);
+      capture_flight.push_back(u_channel.outstanding.size());
+    end
+  end
+
+  // A read's data are registered at the ctl_clk edge after the one that takes its address. A change
+  // of POISON at that edge leaves the value free.
+  task automatic poison_expected(int ticket, output bit modelled, output bit settled);
+    longint taken;
+    taken = read_edges[ticket];
+    wait (known_edge >= taken + 1);
+    modelled = poison_state[taken];
+    settled  = poison_state[taken + 1] == poison_state[taken];
+  endtask
+
+  function automatic longint ctl_edge_clk(longint number);
+    return 2 * number - 1;
+  endfunction
+
+  // A stray return driven at the falling edge before clk edge `capture`
+  task automatic stray_at(longint capture, bit poisoned);
+    wait (clk_edge >= capture - 1);
+    if (clk_edge != capture - 1)
+      fail($sformatf("stray return for clk edge %0d asked for at edge %0d", capture, clk_edge));
+    #(period_ns * 0.2);
+    u_channel.stray_poison   = poisoned;
+    u_channel.stray_requests = 1;
+    @(posedge clk);
+    #(period_ns * 0.1);
+    u_channel.stray_poison = -1;
+  endtask
+
+  // ==========================================================================
   // Resets
   // ==========================================================================
   task automatic power_on();
@@ -820,12 +972,14 @@
   // ==========================================================================
   task automatic core_reset_in_job(int item, int after_lines, bit with_strays, bit bypass = 0);
     int job;
+    int ticket;
     job = next_job++;
     begin_job(item, job, profile(0, 100, 100, 10, 60));
     if (with_strays) begin
       u_channel.stray_requests = 2;
       cycles(8);
       csr_expect(DROPPED, 32'd2, "DROPPED before the core reset");
+      csr_write(IRQ_STATUS, 32'h2);
     end
     u_watchdog.waiting_for = "traffic before the core reset";
     while (u_sink.expected.size() > job_lines(item) - after_lines || u_channel.outstanding.size() == 0)
@@ -836,11 +990,20 @@
     // valid and ready held high at every port while the core is in reset
     u_sink.ready_percent    = 100;
     u_channel.ready_percent = 100;
-    assert_core_reset(bypass);
+
+    // poisoned strays captured at edges t+1, which sets POISON, and t+2, which does not
+    fork
+      assert_core_reset(bypass);
+      if (with_strays) begin
+        wait (rst_n === 1'b0);
+        stray_at(clk_edge + 2, 1);
+        stray_at(clk_edge + 1, 1);
+      end
+    join
     cycles(6);
     u_channel.stray_requests = 2;
     csr_expect(STATUS, 32'h2, "STATUS in core reset");
-    csr_expect(IRQ_STATUS, 32'h0, "DONE of a job abandoned by the core reset");
+    csr_expect(IRQ_STATUS, with_strays ? 32'h2 : 32'h0, "DONE of a job abandoned by the core reset", with_strays);
     csr_expect(BASE_LO, cases[item].base[31:0], "BASE_LO kept through the core reset");
     csr_expect(COUNT, cases[item].count, "COUNT kept through the core reset");
     csr_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE kept through the core reset");
@@ -858,8 +1021,10 @@
     write_job_registers(item);
     cycles(4);
 
-    // START in the first control cycle after the reset ends, retried while refused
+    // START and a read of IRQ_STATUS in the first control cycle after the reset ends, the START
+    // retried while refused
     release_core_reset();
+    ticket = u_csr.post_read(IRQ_STATUS);
     u_source.started_job = job;
     csr_post_write(CTRL, 32'h1, 4'hF, response);
     for (int tries = 0; response == SLVERR; tries++) begin
@@ -871,6 +1036,8 @@
     end
     if (response !== OKAY)
       fail($sformatf("START after the core reset answered %b", response));
+    read_expect(ticket, IRQ_STATUS, with_strays ? 32'h2 : 32'h0, "IRQ_STATUS read in the first cycle after the core reset",
+                with_strays);
     tick();
     csr_expect(DROPPED, 32'd0, "DROPPED after the core reset");
     end_job(item, job);
@@ -881,6 +1048,8 @@
   // so a reserved count left behind by the reset shows as a read count off the model's.
   task automatic core_reset_in_drains(int delay);
     int job;
+    int ticket;
+    csr_write(IRQ_STATUS, 32'h2);
     job = next_job++;
     begin_job(4, job, profile(0, 100, 100, 4, 4));
     u_watchdog.waiting_for = "the input of the store-filling job";
@@ -896,12 +1065,36 @@
              job_lines(4) - u_sink.expected.size(), job_lines(4));
     if (u_sink.expected.size() == 0)
       fail("the store drained before the core reset");
-    assert_core_reset();
+
+    // Poisoned strays at edges t+2 and r+1 set nothing, and one at edge r+2 sets POISON.
+    fork
+      assert_core_reset();
+      if (delay == DRAIN_DELAYS[0]) begin
+        wait (rst_n === 1'b0);
+        stray_at(clk_edge + 3, 1);
+      end
+    join
     cycles(6);
     u_source.flush();
     u_sink.flush();
-    release_core_reset();
+    fork
+      begin
+        release_core_reset();
+        ticket = u_csr.post_read(IRQ_STATUS);
+      end
+      begin
+        wait (rst_n === 1'b1);
+        if (delay == DRAIN_DELAYS[0])
+          stray_at(clk_edge + 2, 1);
+        if (delay == DRAIN_DELAYS[1])
+          stray_at(clk_edge + 3, 1);
+      end
+    join
+    read_expect(ticket, IRQ_STATUS, 32'h0, "IRQ_STATUS read in the first cycle after the core reset",
+                delay == DRAIN_DELAYS[0]);
     wait_core_ready();
+    if (delay == DRAIN_DELAYS[1])
+      csr_expect(IRQ_STATUS, 32'h2, "POISON set by a return at edge r+2 of the core reset", 1);
     run_job(5, profile(0, 100, 100, 4, 40));
     run_job(6, profile(0, 100, 100, 4, 40));
   endtask
@@ -929,6 +1122,21 @@
   // ==========================================================================
   // reset_ctl: control reset alone in mid-traffic
   // ==========================================================================
+  // A read of IRQ_STATUS offered in the first cycle after ctl_rst_n rises is taken at ctl_clk edge
+  // r+3, and sees a poisoned stray captured `offset` clk edges after the one of ctl_clk edge r+1.
+  task automatic control_release_read(int offset, bit expected, string what);
+    int     ticket;
+    longint rise;
+    wait (ctl_rst_n === 1'b1);
+    ticket  = u_csr.post_read(IRQ_STATUS);
+    rise    = ctl_edge + 1;
+    stray_at(ctl_edge_clk(rise + 1) + offset, 1);
+    read_expect(ticket, IRQ_STATUS, {30'd0, expected, 1'b0}, what, 1);
+    if (read_edges[ticket] != rise + 3)
+      fail($sformatf("read offered in the first cycle after the control reset taken at ctl_clk edge r+%0d",
+                     read_edges[ticket] - rise));
+  endtask
+
   task automatic test_reset_ctl();
     int          job;
     logic [31:0] status;
@@ -942,10 +1150,28 @@
     while (u_sink.expected.size() > job_lines(0) - 30)
       tick();
 
-    // write and read offered through the reset, taken after it ends
+    // POISON and its enable set in mid-traffic, both cleared by the reset
+    u_channel.stray_poison   = 1;
+    u_channel.stray_requests = 1;
+    cycles(8);
+    u_channel.stray_poison = -1;
+    csr_write(IRQ_ENABLE, 32'h3);
+    cycles(4);
+    if (csr_irq !== 1'b1)
+      fail("csr_irq low with POISON set and enabled before the control reset");
+    csr_expect(IRQ_STATUS, 32'h2, "POISON before the control reset", 1);
+
+    // write and read offered through the reset, taken after it ends, and a poisoned stray in it
     assert_control_reset();
     fork
       begin
+        cycles(10);
+        u_channel.stray_poison   = 1;
+        u_channel.stray_requests = 1;
+        cycles(2);
+        u_channel.stray_poison = -1;
+      end
+      begin
         cycles(4);
         csr_post_write(IRQ_ENABLE, 32'h1, 4'hF, write_response);
       end
@@ -968,13 +1194,14 @@
     csr_expect(BASE_LO, 32'h0, "BASE_LO after the control reset");
     csr_expect(BASE_HI, 32'h0, "BASE_HI after the control reset");
     csr_expect(COUNT, 32'h0, "COUNT after the control reset");
-    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the control reset");
+    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the control reset", 1);
     csr_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE written after the control reset");
     end_job(0, job);
 
     // reset with DONE and csr_irq high, which must fall once the control logic is in reset
     job = next_job++;
     begin_job(3, job, profile(5, 90, 90, 4, 40));
+    csr_write(IRQ_ENABLE, 32'h3);
     wait_done("DONE before the second control reset");
     assert_control_reset();
     @(posedge ctl_clk);
@@ -982,9 +1209,13 @@
     if (csr_irq !== 1'b0)
       fail($sformatf("csr_irq still high %0d ctl_clk edges after ctl_rst_n fell", RESET_EDGES + 1));
     cycles(10);
-    release_control_reset();
-    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the second control reset");
+    fork
+      release_control_reset();
+      control_release_read(0, 1, "POISON set by a return at the clk edge of ctl_clk edge r+1");
+    join
+    csr_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after the second control reset", 1);
     csr_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the second control reset");
+    csr_write(IRQ_STATUS, 32'h2);
     csr_write(IRQ_ENABLE, 32'h1);
     run_job(2, profile(5, 90, 90, 4, 40));
 
@@ -994,8 +1225,11 @@
     wait_done("DONE before the control reset in test mode");
     assert_control_reset(1);
     cycles(10);
-    release_control_reset();
-    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the control reset in test mode");
+    fork
+      release_control_reset();
+      control_release_read(-1, 0, "POISON lost for a return at the clk edge before ctl_clk edge r+1");
+    join
+    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the control reset in test mode", 1);
     csr_write(IRQ_ENABLE, 32'h1);
     run_job(3, profile(0, 100, 100, 4, 40));
   endtask
@@ -1010,7 +1244,7 @@
       BASE_LO:    return 32'hFFFF_FFFC;
       BASE_HI:    return 32'h0000_0003;
       COUNT:      return 32'hFFFF_FFFF;
-      IRQ_ENABLE: return 32'h0000_0001;
+      IRQ_ENABLE: return 32'h0000_0003;
       default:    return 32'h0;
     endcase
   endfunction
@@ -1122,6 +1356,189 @@
     done_on_time = 0;
     end_job(2, job);
     done_on_time = 1;
+
+    test_poison();
+  endtask
+
+  // ==========================================================================
+  // limits: poison status and its interrupt
+  // ==========================================================================
+  // The only line of the job that is a multiple of the line at its middle position is that line.
+  function automatic int unsigned single_poison(int item);
+    logic [33:0] address;
+    logic [27:0] line;
+    address = element_address(cases[item].base, job_index(item, cases[item].count / 2));
+    line    = address[33:6];
+    for (int p = 0; p < int'(cases[item].count); p++) begin
+      address = element_address(cases[item].base, job_index(item, p));
+      if (address[33:6] != line && 32'(address[33:6]) % 32'(line) == 0)
+        fail($sformatf("case %0d: line %h is a multiple of line %h", item, address[33:6], line));
+    end
+    return 32'(line);
+  endfunction
+
+  // One poisoned line in the middle of the job, captured on a clk edge of the given parity (odd
+  // edges coincide with ctl_clk edges), with DONE kept off csr_irq. A short round trip keeps reads
+  // in flight on both sides of the poisoned return.
+  task automatic poison_job(int item, int parity, bit enable);
+    int          job;
+    int          first;
+    int          returns;
+    int unsigned modulus;
+    string       where;
+    modulus            = cases[item].poison;
+    cases[item].poison = single_poison(item);
+    csr_write(IRQ_ENABLE, {30'd0, enable, 1'b0});
+    cycles(4);
+    irq_watch              = enable;
+    first                  = capture_edges.size();
+    u_channel.poison_phase = parity;
+    returns                = u_channel.returns;
+    job = next_job++;
+    begin_job(item, job, profile(0, 100, 100, 8, 16));
+    u_watchdog.waiting_for = $sformatf("the lines of poisoned job %0d", job);
+    while (u_sink.expected.size() != 0)
+      tick();
+    cycles(20);
+    irq_watch              = -1;
+    u_channel.poison_phase = -1;
+    cases[item].poison     = modulus;
+    if (u_channel.outstanding.size() != 0)
+      fail($sformatf("poisoned job %0d ended with %0d reads not returned", job, u_channel.outstanding.size()));
+
+    if (capture_edges.size() != first + 1)
+      fail($sformatf("poisoned job %0d: %0d poisoned returns, expected one", job, capture_edges.size() - first));
+    if (capture_edges[first] % 2 != longint'(parity))
+      fail($sformatf("poisoned job %0d: return captured at clk edge %0d, not of parity %0d", job,
+                     capture_edges[first], parity));
+    capture_returns[first] -= returns;
+    if (capture_returns[first] < 4 || capture_flight[first] < 4)
+      fail($sformatf("poisoned job %0d: %0d returns before the poisoned one and %0d reads in flight, not mid-traffic",
+                     job, capture_returns[first], capture_flight[first]));
+    where = parity == 1 ? "on a ctl_clk edge" : "between ctl_clk edges";
+    $display("poison: return captured at clk edge %0d %s, POISON set at ctl_clk edge %0d (clk edge %0d), %0d returns before it and %0d reads in flight, IRQ_ENABLE bit 1 %b",
+             capture_edges[first], where, set_edges[first], ctl_edge_clk(set_edges[first]), capture_returns[first],
+             capture_flight[first], enable);
+
+    csr_expect(IRQ_STATUS, 32'h3, "POISON and DONE after a job with one poisoned return", 1);
+    if (csr_irq !== enable)
+      fail($sformatf("csr_irq %b with POISON set and IRQ_ENABLE %b", csr_irq, {enable, 1'b0}));
+    csr_write(IRQ_STATUS, 32'h2);
+    csr_expect(IRQ_STATUS, 32'h1, "DONE kept by a W1C of POISON", 1);
+    if (csr_irq !== 1'b0)
+      fail("csr_irq high after POISON was cleared");
+    csr_write(IRQ_STATUS, 32'h1);
+    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after both clears", 1);
+  endtask
+
+  // A poisoned stray is swept across the ctl_clk edge at which a W1C of POISON takes effect, with
+  // POISON set before. The set wins at that edge, and a return captured at the clk edge of that
+  // ctl_clk edge sets POISON at the next one. The first trials send the stray a fixed time after
+  // the write is posted. The others send it for the clk edge after the one that takes the later of
+  // address and data, and the edge after that.
+  task automatic poison_clear_sweep();
+    int     ticket;
+    int     first;
+    int     clears;
+    int     early    = 0;
+    int     level    = 0;
+    int     late     = 0;
+    int     coincide = 0;
+    longint set;
+    longint clear;
+    bit     kept;
+    for (int trial = 0; trial < 12; trial++) begin
+      int delay;
+      delay = trial % 8;
+      u_channel.stray_poison   = 1;
+      u_channel.stray_requests = 1;
+      cycles(8);
+      u_channel.stray_poison = -1;
+      csr_expect(IRQ_STATUS, 32'h2, "POISON set by a poisoned stray return", 1);
+      first  = capture_edges.size();
+      clears = clear_edges.size();
+      ticket = u_csr.post_write(IRQ_STATUS, 32'h2, 4'hF);
+      if (trial < 8) begin
+        cycles(delay);
+        u_channel.stray_poison   = 1;
+        u_channel.stray_requests = 1;
+      end else begin
+        wait (u_csr.aw_taken && u_csr.w_taken);
+        #(period_ns * 0.1);
+        stray_at(clk_edge + 1 + trial % 2, 1);
+      end
+      wait (u_csr.writes_done > ticket);
+      cycles(8);
+      u_channel.stray_poison = -1;
+      if (capture_edges.size() != first + 1 || clear_edges.size() != clears + 1)
+        fail($sformatf("clear sweep, trial %0d: %0d poisoned returns and %0d clears, expected one of each", trial,
+                       capture_edges.size() - first, clear_edges.size() - clears));
+      set   = set_edges[first];
+      clear = clear_edges[clears];
+      kept  = set >= clear;
+      early    += int'(set == clear - 1);
+      level    += int'(set == clear);
+      late     += int'(set > clear);
+      coincide += int'(capture_edges[first] == ctl_edge_clk(clear));
+      $display("clear sweep, trial %0d: POISON set at ctl_clk edge %0d, cleared at %0d, %0s", trial, set, clear,
+               kept ? "kept" : "cleared");
+      csr_expect(IRQ_STATUS, {30'd0, kept, 1'b0}, $sformatf("POISON after trial %0d of the clear sweep", trial), 1);
+    end
+    $display("clear sweep: %0d sets one edge before the clear, %0d at its edge, %0d later, %0d captured at its clk edge",
+             early, level, late, coincide);
+    if (early == 0 || level == 0 || coincide == 0)
+      fail($sformatf("clear sweep: %0d sets one edge before the clear, %0d at its edge, %0d captured at its clk edge",
+                     early, level, coincide));
+    csr_write(IRQ_STATUS, 32'h2);
+  endtask
+
+  task automatic test_poison();
+    logic [31:0] dropped;
+    csr_write(IRQ_STATUS, 32'h3);
+    csr_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS before the poison cases", 1);
+
+    // one poisoned return in mid-traffic, with and without the interrupt enabled
+    poison_job(8, 1, 1);
+    poison_job(8, 0, 1);
+    poison_job(8, 1, 0);
+    poison_job(8, 0, 0);
+
+    // stray returns: a clean one sets nothing, a poisoned one sets POISON and is counted
+    csr_post_read(DROPPED, dropped, response);
+    tick();
+    u_channel.stray_poison   = 0;
+    u_channel.stray_requests = 1;
+    cycles(8);
+    csr_expect(IRQ_STATUS, 32'h0, "POISON after a clean stray return", 1);
+    u_channel.stray_poison   = 1;
+    u_channel.stray_requests = 2;
+    cycles(8);
+    u_channel.stray_poison = -1;
+    csr_expect(IRQ_STATUS, 32'h2, "POISON after two poisoned stray returns back to back", 1);
+    csr_expect(DROPPED, dropped + 3, "DROPPED after three stray returns");
+
+    // writes that do not clear it, then one clear for both returns
+    csr_write(IRQ_STATUS, 32'h2, OKAY, 4'hE);
+    csr_write(IRQ_STATUS, 32'h1);
+    csr_write(IRQ_STATUS, 32'hFFFF_FFFD);
+    csr_expect(IRQ_STATUS, 32'h2, "POISON after writes that do not clear it", 1);
+
+    // the enable set while POISON is high, then a clear with the interrupt watched
+    csr_write(IRQ_ENABLE, 32'h2);
+    cycles(4);
+    if (csr_irq !== 1'b1)
+      fail("csr_irq low after IRQ_ENABLE bit 1 was set with POISON high");
+    csr_expect(IRQ_ENABLE, 32'h2, "IRQ_ENABLE with the poison enable alone");
+    irq_watch = 1;
+    csr_write(IRQ_STATUS, 32'h2);
+    cycles(4);
+    irq_watch = -1;
+    csr_expect(IRQ_STATUS, 32'h0, "POISON after a W1C", 1);
+
+    // set and clear at one edge, with the interrupt off
+    csr_write(IRQ_ENABLE, 32'h0);
+    poison_clear_sweep();
+    csr_write(IRQ_ENABLE, 32'h1);
   endtask
 
   // ==========================================================================

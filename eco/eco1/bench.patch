--- a/tb/gather_engine_tb.sv
+++ b/tb/gather_engine_tb.sv
@@ -233,6 +233,12 @@
   logic [1:0]      response      = '0;
   logic [31:0]     value         = '0;
 
+  // Sign-off runs the bench from the project's root, so a revision whose
+  // cases differ names its own folder in CASE_DIR.
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
   task automatic load_cases(string run);
     int word;
     for (int i = 0; i <= MAX_JOBS * JOB_WORDS; i++)
@@ -241,12 +247,12 @@
       index_words[i] = '0;
     for (int i = 0; i <= SLOTS * LINE_WORDS; i++)
       line_words[i] = '0;
-    $readmemh({"tests/cases/", run, ".jobs.hex"}, job_words);
-    $readmemh({"tests/cases/", run, ".index.hex"}, index_words);
-    $readmemh({"tests/cases/", run, ".lines.hex"}, line_words);
+    $readmemh({`CASE_DIR, run, ".jobs.hex"}, job_words);
+    $readmemh({`CASE_DIR, run, ".index.hex"}, index_words);
+    $readmemh({`CASE_DIR, run, ".lines.hex"}, line_words);
     cases_loaded = int'(job_words[0]);
     if (cases_loaded == 0 || cases_loaded > MAX_JOBS)
-      fail({"no cases in tests/cases/", run, ".jobs.hex (run make cases)"});
+      fail({"no cases in ", `CASE_DIR, run, ".jobs.hex (run make cases)"});
     for (int item = 0; item < cases_loaded; item++) begin
       word = 1 + item * JOB_WORDS;
       cases[item].base   = {job_words[word + 1][1:0], job_words[word]};
@@ -1412,10 +1418,10 @@
   endtask
 
   // ==========================================================================
-  // picker: one bank group twice in a row while another group waits
+  // picker: bank groups spread while another group waits
   // ==========================================================================
   // The first read waits in the command register until every line of the job is pending, so the
-  // port order of the rest follows from the bank rule alone.
+  // port order of the rest follows from the bank-group rule alone.
   logic [27:0] picker_reads[$];
   bit          picker_recording = 0;
 
@@ -1423,7 +1429,7 @@
     if (picker_recording && cmd_valid && cmd_ready)
       picker_reads.push_back(cmd_addr);
 
-  function automatic void bank_rule_order(logic [27:0] held, logic [27:0] lines[$], ref logic [27:0] order[$]);
+  function automatic void group_rule_order(logic [27:0] held, logic [27:0] lines[$], ref logic [27:0] order[$]);
     logic [3:0] last;
     int         chosen;
     order.delete();
@@ -1435,12 +1441,15 @@
         break;
       end
     while (lines.size() != 0) begin
-      chosen = 0;
+      chosen = -1;
       foreach (lines[i])
-        if (lines[i][3:0] != last) begin
+        if (chosen < 0 && lines[i][1:0] != last[1:0])
           chosen = i;
-          break;
-        end
+      foreach (lines[i])
+        if (chosen < 0 && lines[i][3:0] != last)
+          chosen = i;
+      if (chosen < 0)
+        chosen = 0;
       order.push_back(lines[chosen]);
       last = lines[chosen][3:0];
       lines.delete(chosen);
@@ -1457,21 +1466,26 @@
     end
   endfunction
 
-  function automatic int group_repeat(logic [27:0] order[$]);
+  // Index of the first read that follows one of its own bank group while another group still waits
+  function automatic int group_repeat(logic [27:0] order[$], output int waiting);
+    waiting = -1;
     for (int k = 0; k + 1 < order.size(); k++)
       if (order[k][1:0] == order[k + 1][1:0])
         for (int j = k + 2; j < order.size(); j++)
-          if (order[j][1:0] != order[k][1:0])
-            return k;
+          if (order[j][1:0] != order[k][1:0]) begin
+            waiting = j;
+            return k + 1;
+          end
     return -1;
   endfunction
 
   // With end_entries set, the job's reads before its last beat are issued with their returns held,
   // so that their entries stay open. The last beat comes with cmd_ready low, its first two lines
   // take the last two entries and its other two replace entries 0 and 1.
-  task automatic picker_job(int item, bit group_repeated, bit end_entries = 0);
+  task automatic picker_job(int item, bit base_repeats, bit end_entries = 0);
     int          job;
     int          k;
+    int          waiting;
     int          early_reads;
     logic [27:0] lines[$];
     logic [27:0] expected[$];
@@ -1515,7 +1529,7 @@
           lines.delete(j);
           break;
         end
-    bank_rule_order(cmd_addr, lines, expected);
+    group_rule_order(cmd_addr, lines, expected);
 
     u_channel.ready_percent = 100;
     u_channel.hold          = 0;
@@ -1528,29 +1542,35 @@
       text = {text, $sformatf(" %h", picker_reads[i])};
     end
     $display("picker job %0d: %0d reads before the hold, then%s", job, early_reads, text);
+    k = group_repeat(order, waiting);
+    if (k >= 0)
+      fail($sformatf("picker job %0d: lines %h and %h in bank group %0d in a row while line %h of group %0d waits",
+                     job, order[k - 1], order[k], order[k][1:0], order[waiting], order[waiting][1:0]));
     if (order != expected)
-      fail($sformatf("picker job %0d: reads out of the bank rule's order, expected %p", job, expected));
-    if (!group_repeated)
+      fail($sformatf("picker job %0d: reads out of the bank-group rule's order, expected %p", job, expected));
+    if (!base_repeats)
       return;
-    k = group_repeat(order);
-    if (k < 0)
-      fail($sformatf("picker job %0d: no two reads in a row to one bank group while another group waits", job));
-    $display("picker job %0d: lines %h and %h in bank group %0d in a row while another group waits", job,
-             order[k], order[k + 1], order[k][1:0]);
+    text = "";
+    foreach (order[i])
+      text = {text, $sformatf(" %0d", order[i][1:0])};
+    $display("picker job %0d: bank groups%s, no group twice in a row while another waits", job, text);
   endtask
 
   // Case 2 fills the table, so that the oldest line in the held read's bank lands in each entry in
-  // turn in the cases after it. The last two cases cover entries 0 and 23.
+  // turn in the cases after it. Of the last four cases two cover entries 0 and 23, one has every
+  // line in the held read's group and one takes the oldest of the other groups.
   task automatic test_picker();
     load("picker");
     csr_write(IRQ_ENABLE, 32'h1);
     picker_job(0, 1);
     picker_job(1, 1);
     run_job(2, profile(0, 100, 100, 4, 40));
-    for (int item = 3; item < cases_loaded - 2; item++)
+    for (int item = 3; item < cases_loaded - 4; item++)
       picker_job(item, 0);
-    picker_job(cases_loaded - 2, 0, 1);
-    picker_job(cases_loaded - 1, 0, 1);
+    picker_job(cases_loaded - 4, 0, 1);
+    picker_job(cases_loaded - 3, 0, 1);
+    picker_job(cases_loaded - 2, 0);
+    picker_job(cases_loaded - 1, 0);
   endtask
 
   // ==========================================================================
--- a/tb/picker_check.sv
+++ b/tb/picker_check.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// picker_check.sv : every loaded read against the bank rule
+// picker_check.sv : every loaded read against the bank-group rule
 // ============================================================================
 
 module picker_check
@@ -22,46 +22,65 @@
   input logic [3:0]                   last_bank
 );
 
-  int          checked       = 0;
-  int          commands      = 0;
-  int          group_repeats = 0;
-  longint      cycle         = 0;
-
-  logic [3:0]  accepted_bank = '0;
-  int          held          = -1;
-  bit          held_checked  = 0;
-  bit          load_due      = 0;
-  bit          reset_due     = 0;
-  int          expected      = -1;
-  logic [3:0]  expected_last = '0;
-  bit          other_group   = 0;
+  int          checked        = 0;
+  int          commands       = 0;
+  int          group_turns    = 0;
+  int          bank_turns     = 0;
+  int          first_choices  = 0;
+  int          empty_choices  = 0;
+  longint      cycle          = 0;
+
+  logic [3:0]  accepted_bank  = '0;
+  bit          accepted_seen  = 0;
+  int          held           = -1;
+  bit          held_checked   = 0;
+  bit          load_due       = 0;
+  bit          reset_due      = 0;
+  int          expected       = -1;
+  logic [3:0]  expected_last  = '0;
+  bit          expected_known = 0;
+  int          waiting_entry  = -1;
+  logic [LINE_W-1:0] waiting_line = '0;
 
   // --------------------------------------------------------------------------
   // Rule
   // --------------------------------------------------------------------------
-  function automatic bit in_set(int e, int skip, logic [3:0] last, bit other_bank_only);
+  // Set 2 is the pending entries, apart from the read being accepted, in another bank group than
+  // the last read's, set 1 those in another bank, set 0 all of them. Sets 1 and 2 need a last read.
+  function automatic bit in_set(int e, int skip, logic [3:0] last, int level);
     if (!entry_pending[e] || e == skip)
       return 0;
-    return !other_bank_only || entry_line[e][3:0] != last;
+    case (level)
+      2:       return entry_line[e][1:0] != last[1:0];
+      1:       return entry_line[e][3:0] != last;
+      default: return 1;
+    endcase
   endfunction
 
-  // Oldest entry of the pending set, apart from the read being accepted, whose bank differs from
-  // the last read's, else the oldest of the set. The age bits must order every pair of the set.
-  function automatic int choose(int skip, logic [3:0] last);
-    bit any_other;
+  function automatic int rule_level(int skip, logic [3:0] last, bit known);
+    if (!known)
+      return 0;
+    for (int level = 2; level > 0; level--)
+      for (int e = 0; e < DEPTH; e++)
+        if (in_set(e, skip, last, level))
+          return level;
+    return 0;
+  endfunction
+
+  // Oldest entry of the first set that is not empty. The age bits must order every pair of the set.
+  function automatic int choose(int skip, logic [3:0] last, bit known);
+    int level;
     int oldest;
-    any_other = 0;
-    for (int e = 0; e < DEPTH; e++)
-      any_other |= in_set(e, skip, last, 1);
+    level  = rule_level(skip, last, known);
     oldest = -1;
     for (int e = 0; e < DEPTH; e++) begin
-      if (!in_set(e, skip, last, any_other))
+      if (!in_set(e, skip, last, level))
         continue;
       if (oldest < 0 || entry_older[e][oldest])
         oldest = e;
     end
     for (int e = 0; e < DEPTH; e++) begin
-      if (e == oldest || !in_set(e, skip, last, any_other))
+      if (e == oldest || !in_set(e, skip, last, level))
         continue;
       if (entry_older[e][oldest] == entry_older[oldest][e])
         fail($sformatf("picker check: entries %0d and %0d have no age order", e, oldest));
@@ -71,11 +90,24 @@
     return oldest;
   endfunction
 
-  function automatic bit group_waiting(int skip, logic [1:0] group);
+  // oldest entry of the whole set, to count the loads that the rule turned away from it
+  function automatic int oldest_pending(int skip);
+    return choose(skip, '0, 0);
+  endfunction
+
+  function automatic int pending_count(int skip);
+    int count;
+    count = 0;
+    for (int e = 0; e < DEPTH; e++)
+      count += int'(in_set(e, skip, '0, 0));
+    return count;
+  endfunction
+
+  function automatic int group_waiting(int skip, logic [1:0] group);
     for (int e = 0; e < DEPTH; e++)
       if (entry_pending[e] && e != skip && entry_line[e][1:0] != group)
-        return 1;
-    return 0;
+        return e;
+    return -1;
   endfunction
 
   // --------------------------------------------------------------------------
@@ -93,21 +125,23 @@
     if (load_due && expected < 0 && cmd_valid)
       fail($sformatf("picker check: read of line %h loaded with no pending entry", cmd_addr));
     if (load_due && expected >= 0) begin
+      if (expected_known && waiting_entry >= 0 && cmd_valid && cmd_addr[1:0] == expected_last[1:0])
+        fail($sformatf("picker check: read %0d, cycle %0d, line %h loaded into bank group %0d of the last read while line %h of group %0d waits",
+                       checked + 1, cycle - 1, cmd_addr, cmd_addr[1:0], waiting_line, waiting_line[1:0]));
       if (!cmd_valid || cmd_addr != entry_line[expected] || cmd_tag != entry_tag[expected])
-        fail($sformatf("picker check: read %0d, cycle %0d, last bank %0d, loaded line %h tag %0d (valid %b), the rule picks entry %0d, line %h tag %0d",
-                       checked + 1, cycle - 1, expected_last, cmd_addr, cmd_tag, cmd_valid, expected,
-                       entry_line[expected], entry_tag[expected]));
+        fail($sformatf("picker check: read %0d, cycle %0d, last bank %0s, loaded line %h tag %0d (valid %b), the rule picks entry %0d, line %h tag %0d",
+                       checked + 1, cycle - 1, expected_known ? $sformatf("%0d", expected_last) : "none", cmd_addr,
+                       cmd_tag, cmd_valid, expected, entry_line[expected], entry_tag[expected]));
       checked++;
       held         = expected;
       held_checked = 1;
-      if (other_group && cmd_addr[1:0] == expected_last[1:0])
-        group_repeats++;
     end
     load_due  = 0;
     reset_due = 0;
 
     if (!rst_n) begin
       accepted_bank = '0;
+      accepted_seen = 0;
       held          = -1;
       held_checked  = 0;
       reset_due     = 1;
@@ -130,16 +164,30 @@
 
       // load, when the register is empty or its read is accepted
       if (!cmd_valid || cmd_ready) begin
-        expected_last = cmd_valid ? cmd_addr[3:0] : accepted_bank;
-        expected      = choose(skip, expected_last);
-        other_group   = group_waiting(skip, expected_last[1:0]);
-        load_due      = 1;
-        held_checked  = 0;
-        held          = -1;
+        expected_last  = cmd_valid ? cmd_addr[3:0] : accepted_bank;
+        expected_known = cmd_valid || accepted_seen;
+        expected       = choose(skip, expected_last, expected_known);
+        waiting_entry  = group_waiting(skip, expected_last[1:0]);
+        waiting_line   = waiting_entry >= 0 ? entry_line[waiting_entry] : '0;
+        load_due       = 1;
+        held_checked   = 0;
+        held           = -1;
+        if (expected >= 0 && expected != oldest_pending(skip)) begin
+          if (rule_level(skip, expected_last, expected_known) == 2)
+            group_turns++;
+          else
+            bank_turns++;
+        end
+        if (!cmd_valid && pending_count(skip) > 1)
+          empty_choices++;
+        if (!expected_known && pending_count(skip) > 1)
+          first_choices++;
       end
 
-      if (cmd_valid && cmd_ready)
+      if (cmd_valid && cmd_ready) begin
         accepted_bank = cmd_addr[3:0];
+        accepted_seen = 1;
+      end
     end
   end
 
@@ -147,8 +195,8 @@
   // Count
   // --------------------------------------------------------------------------
   final begin
-    $display("picker check: %0d reads checked, %0d commands accepted, %0d reads to the last read's bank group with another group pending",
-             checked, commands, group_repeats);
+    $display("picker check: %0d reads checked, %0d commands accepted, %0d loads passed the oldest entry for another group, %0d for another bank, %0d chose among several with the register empty, %0d with no last read",
+             checked, commands, group_turns, bank_turns, empty_choices, first_choices);
     if (commands != 0 && checked == 0) begin
       $display("BENCH FAIL picker check: %0d commands and no read checked", commands);
       $error("picker check: no read checked");
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -55,9 +55,10 @@
 picker-cases:
 	python3 model/picker_cases.py
 
-# The earlier bank-group rule must fail the worked cases.
+# The base revision's bank rule must fail the worked cases.
 picker-cases-fault:
 	mkdir -p $(TB_BUILD)
-	! python3 model/picker_cases.py --rule group > $(TB_BUILD)/picker_cases_fault.log 2>&1
-	@grep -m 1 "^PICKER CASE FAILED: older entry in the last read's group" $(TB_BUILD)/picker_cases_fault.log
-	@echo "picker-cases-fault: the worked cases refused the bank-group rule"
+	! python3 model/picker_cases.py --rule bank > $(TB_BUILD)/picker_cases_fault.log 2>&1
+	@grep -m 1 "^PICKER CASE FAILED: older entry in the last read's group while another group waits" \
+	  $(TB_BUILD)/picker_cases_fault.log
+	@echo "picker-cases-fault: the worked cases refused the base revision's bank rule"

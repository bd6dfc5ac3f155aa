--- a/rtl/read_picker.sv
+++ b/rtl/read_picker.sv
@@ -30,10 +30,18 @@
 
   logic [DEPTH-1:0]  cmd_entry;
   logic [DEPTH-1:0]  candidate;
+  logic [DEPTH-1:0]  other_group;
   logic [DEPTH-1:0]  other_bank;
+  logic [DEPTH-1:0]  spread_set;
+  logic [DEPTH-1:0]  plain_set;
   logic [DEPTH-1:0]  choice_set;
   logic [DEPTH-1:0]  choice;
+  logic [3:0]        last_read_now;
   logic [3:0]        last_read_bank;
+  logic              last_read_known;
+  logic              last_bank_valid;
+  logic              group_spread;
+  logic              bank_other;
   logic [LINE_W-1:0] choice_line;
   logic [TAG_W-1:0]  choice_tag;
   logic              load;
@@ -43,11 +51,29 @@
   // ==========================================================================
 
   // The read in the command register is the last one whenever a new read is
-  // loaded behind it, even before it is accepted.
-  assign last_read_bank = cmd_valid ? cmd_addr[3:0] : last_bank;
-
-  assign candidate  = cmd_valid ? entry_pending & ~cmd_entry : entry_pending;
-  assign choice_set = (other_bank != '0) ? other_bank : candidate;
+  // loaded behind it, even before it is accepted. The comparisons take its
+  // bank from last_read_bank, a register that holds the same value (see the
+  // command register), so that they do not wait for the command register's
+  // valid bit to select between cmd_addr and last_bank.
+  assign last_read_now = cmd_valid ? cmd_addr[3:0] : last_bank;
+
+  // There is no last read before the first read after reset is loaded, so
+  // the reset value of last_bank must not steer that choice.
+  assign last_read_known = cmd_valid | last_bank_valid;
+
+  assign candidate    = cmd_valid ? entry_pending & ~cmd_entry : entry_pending;
+  assign group_spread = last_read_known & (other_group != '0);
+  assign bank_other   = other_bank != '0;
+
+  // The oldest entry is taken from other_group where it has one and the last
+  // read is known, else from other_bank where it has one and the last read
+  // is known, else from candidate. bank_other, the late signal of the bank
+  // comparison, selects last, between two sets that are ready before it:
+  // without the last read known, both sets reduce to the group rule or
+  // candidate.
+  assign spread_set = group_spread ? other_group : last_read_known ? other_bank : candidate;
+  assign plain_set  = group_spread ? other_group : candidate;
+  assign choice_set = bank_other ? spread_set : plain_set;
 
   for (genvar e = 0; e < DEPTH; e++) begin : gen_choice
     logic [DEPTH-1:0] older_set;
@@ -56,7 +82,8 @@
       assign older_set[j] = entry_older[j][e];
     end
 
-    assign other_bank[e] = candidate[e] & (entry_line[e][3:0] != last_read_bank);
+    assign other_group[e] = candidate[e] & (entry_line[e][1:0] != last_read_bank[1:0]);
+    assign other_bank[e]  = candidate[e] & (entry_line[e][3:0] != last_read_bank);
 
     // oldest of the set
     assign choice[e] = choice_set[e] & ((choice_set & older_set) == '0);
@@ -82,14 +109,16 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cmd_valid <= 1'b0;
-      last_bank <= '0;
+      cmd_valid       <= 1'b0;
+      last_bank       <= '0;
+      last_bank_valid <= 1'b0;
     end else begin
       if (load) begin
         cmd_valid <= |candidate;
       end
       if (issue_valid) begin
-        last_bank <= cmd_addr[3:0];
+        last_bank       <= cmd_addr[3:0];
+        last_bank_valid <= 1'b1;
       end
     end
   end
@@ -99,6 +128,15 @@
       cmd_entry <= choice;
       cmd_addr  <= choice_line;
       cmd_tag   <= choice_tag;
+      // Whenever last_read_known is 1, last_read_bank equals last_read_now:
+      // a read loaded into the command register brings its bank, and a load
+      // without one takes last_read_now, which stays the next cycle's
+      // last_read_now (an accepted read moves from cmd_addr to last_bank,
+      // and with no read in the command register last_bank stays); between
+      // loads a read held unaccepted keeps both. While last_read_known is 0
+      // the choice reduces to candidate whatever last_read_bank holds, so it
+      // needs no reset.
+      last_read_bank <= (candidate != '0) ? choice_line[3:0] : last_read_now;
     end
   end
 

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
   logic [3:0]        last_read_bank;
+  logic [1:0]        last_read_group;
+  logic              last_read_known;
+  logic              last_bank_valid;
+  logic              group_spread;
+  logic              bank_other;
   logic [LINE_W-1:0] choice_line;
   logic [TAG_W-1:0]  choice_tag;
   logic              load;
@@ -46,8 +54,23 @@
   // loaded behind it, even before it is accepted.
   assign last_read_bank = cmd_valid ? cmd_addr[3:0] : last_bank;
 
-  assign candidate  = cmd_valid ? entry_pending & ~cmd_entry : entry_pending;
-  assign choice_set = (other_bank != '0) ? other_bank : candidate;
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
@@ -56,7 +79,8 @@
       assign older_set[j] = entry_older[j][e];
     end
 
-    assign other_bank[e] = candidate[e] & (entry_line[e][3:0] != last_read_bank);
+    assign other_group[e] = candidate[e] & (entry_line[e][1:0] != last_read_group);
+    assign other_bank[e]  = candidate[e] & (entry_line[e][3:0] != last_read_bank);
 
     // oldest of the set
     assign choice[e] = choice_set[e] & ((choice_set & older_set) == '0);
@@ -82,18 +106,35 @@
 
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
 
+  // last_read_group holds last_read_bank[1:0] in a register of its own, so
+  // that the group comparison does not wait for the command register's
+  // valid bit to select between cmd_addr and last_bank. It follows a read
+  // into the command register; in every other cycle last_read_bank keeps its
+  // bank group: a read held unaccepted stays in cmd_addr, a read accepted
+  // with none loaded behind it moves from cmd_addr to last_bank, and without
+  // a read in the command register last_bank stays. Reset gives both 0.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_read_group <= '0;
+    end else if (load && (candidate != '0)) begin
+      last_read_group <= choice_line[1:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (load) begin
       cmd_entry <= choice;

--- a/rtl/read_picker.sv
+++ b/rtl/read_picker.sv
@@ -30,10 +30,15 @@
 
   logic [DEPTH-1:0]  cmd_entry;
   logic [DEPTH-1:0]  candidate;
+  logic [DEPTH-1:0]  other_group;
   logic [DEPTH-1:0]  other_bank;
   logic [DEPTH-1:0]  choice_set;
   logic [DEPTH-1:0]  choice;
   logic [3:0]        last_read_bank;
+  logic              last_read_known;
+  logic              last_bank_valid;
+  logic              group_other;
+  logic              bank_other;
   logic [LINE_W-1:0] choice_line;
   logic [TAG_W-1:0]  choice_tag;
   logic              load;
@@ -46,8 +51,25 @@
   // loaded behind it, even before it is accepted.
   assign last_read_bank = cmd_valid ? cmd_addr[3:0] : last_bank;
 
-  assign candidate  = cmd_valid ? entry_pending & ~cmd_entry : entry_pending;
-  assign choice_set = (other_bank != '0) ? other_bank : candidate;
+  // There is no last read before the first read after reset is loaded, so
+  // the reset value of last_bank must not steer that choice.
+  assign last_read_known = cmd_valid | last_bank_valid;
+
+  assign candidate    = cmd_valid ? entry_pending & ~cmd_entry : entry_pending;
+  assign group_other  = other_group != '0;
+  assign bank_other   = other_bank != '0;
+
+  // The oldest entry is taken from other_group where it has one and the last
+  // read is known, else from other_bank where it has one and the last read
+  // is known, else from candidate. An entry in another bank group is also in
+  // another bank, so other_group lies within other_bank, and each rule
+  // narrows candidate by one factor per entry. The OR of each comparison,
+  // the late signal, then enters the last gate.
+  for (genvar e = 0; e < DEPTH; e++) begin : gen_set
+    assign choice_set[e] = candidate[e]
+                         & (~group_other | other_group[e] | ~last_read_known)
+                         & (~bank_other | other_bank[e] | ~last_read_known);
+  end
 
   for (genvar e = 0; e < DEPTH; e++) begin : gen_choice
     logic [DEPTH-1:0] older_set;
@@ -56,7 +78,8 @@
       assign older_set[j] = entry_older[j][e];
     end
 
-    assign other_bank[e] = candidate[e] & (entry_line[e][3:0] != last_read_bank);
+    assign other_group[e] = candidate[e] & (entry_line[e][1:0] != last_read_bank[1:0]);
+    assign other_bank[e]  = candidate[e] & (entry_line[e][3:0] != last_read_bank);
 
     // oldest of the set
     assign choice[e] = choice_set[e] & ((choice_set & older_set) == '0);
@@ -82,14 +105,16 @@
 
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

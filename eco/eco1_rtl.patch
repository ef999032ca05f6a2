--- a/rtl/dcmp_copier.v
+++ b/rtl/dcmp_copier.v
@@ -52,10 +52,11 @@
     wire residue_flip;
     wire parity_flip;
 
+    // The done flag is kept until the register side drops the arm, through a core reset too, so
+    // that one arm makes at most one fault. The arm is a lite-domain register that the lite reset
+    // clears, so the flag is known once both resets have acted.
     always @(posedge clk_core) begin
-        if (core_rst) begin
-            inj_done_q <= 1'b0;
-        end else if (!inj_parity_arm && !inj_residue_arm) begin
+        if (!inj_parity_arm && !inj_residue_arm) begin
             inj_done_q <= 1'b0;
         end else if (residue_flip || parity_flip) begin
             inj_done_q <= 1'b1;
--- a/rtl/dcmp_copier_history.v
+++ b/rtl/dcmp_copier_history.v
@@ -183,8 +183,10 @@
             assign bank_fill_old[bank] = bank_old[bank] && !closed_request;
             assign bank_tail[bank] = bank_idle[bank] && tail_wanted && (tail_bank == bank) && !old_first[bank];
             assign bank_write[bank] = bank_drain[bank] || bank_tail[bank];
-            // A closed word is never read again, so a flip there would go unseen.
-            assign bank_flip[bank] = inj_arm && (bank_drain[bank] || (bank_tail[bank] && !closed_ready)) && (inj_site[4:2] == bank);
+            // A parity injection is made only in a whole-word write, a write buffer's drain. A partial
+            // write of the word being filled is written whole later with correct parity, and a closed
+            // word is never read again, so a flip in either would go unseen; the arm stays for the drain.
+            assign bank_flip[bank] = inj_arm && bank_drain[bank] && (inj_site[4:2] == bank);
 
             wire [35:0] write_word = bank_drain[bank] ? head_word[bank] : tail_lanes;
             wire [3:0]  parity_flip = bank_flip[bank] ? (4'd1 << inj_site[1:0]) : 4'd0;

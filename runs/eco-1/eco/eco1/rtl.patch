--- a/rtl/engine/peacock_round_sequencer.sv
+++ b/rtl/engine/peacock_round_sequencer.sv
@@ -159,12 +159,16 @@
     .gated_clk   (round_clk)
   );
 
+  // Bit 95 marks the final word. Its flip-flop has no reset term: it copies
+  // final_word, which the reset clears, and the gate is open in reset, so the
+  // flag is 0 from the second cycle of a reset on.
   always_ff @(posedge round_clk) begin
     if (!rst_n) begin
-      round_data <= 96'd0;
+      round_data[94:0] <= 95'd0;
     end else begin
-      round_data <= {1'b0, total_g2, 1'b0, total_g1, 1'b0, total_g0};
+      round_data[94:0] <= {total_g2, 1'b0, total_g1, 1'b0, total_g0};
     end
+    round_data[95] <= final_word;
   end
 
   // GATHER

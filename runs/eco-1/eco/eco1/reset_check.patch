--- a/tests/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck_tb.sv
@@ -69,8 +69,10 @@
       if ($isunknown(chal_ready)) fail($sformatf("chal_ready is %b", chal_ready));
       if ($isunknown(round_valid)) fail($sformatf("round_valid is %b", round_valid));
       if (round_valid === 1'b1 && $isunknown(round_data)) fail("round_data unknown while round_valid is high");
+      if ($isunknown(round_data[95])) fail($sformatf("the final-word flag is %b", round_data[95]));
     end
     if (ports_closed) begin
+      if (round_data[95] !== 1'b0) fail($sformatf("the final-word flag is %b with no job started", round_data[95]));
       if (round_valid !== 1'b0) fail($sformatf("round_valid is %b with no job started", round_valid));
       if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b with no job started", s_axis_tready));
       if (chal_ready !== 1'b0) fail($sformatf("chal_ready is %b with no job started", chal_ready));

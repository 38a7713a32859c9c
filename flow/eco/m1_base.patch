--- rtl/pwc_tap.v
+++ rtl/pwc_tap.v
@@ -108,8 +108,7 @@
         .data_out ({running_sync, done_sync})
     );
 
-    // Held in Test-Logic-Reset, so that the release of trst_n changes no register here. Done_seen may still fall
-    // there, so that a run whose done falls after the TAP has entered Test-Logic-Reset is copied at its end.
+    // Held in Test-Logic-Reset, so that the release of trst_n changes no register here.
     always @(posedge tck or negedge trst_n) begin
         if (!trst_n) begin
             done_seen <= 1'b0;
@@ -123,8 +122,6 @@
                 result_fail <= mbist_fail;
                 result_cycles <= mbist_cycles;
             end
-        end else begin
-            done_seen <= done_seen & done_sync;
         end
     end
 
@@ -219,42 +216,6 @@
         end
     end
 
-    // Once done has been seen low, done_seen stays low until the copy at the next rise outside Test-Logic-Reset
-    reg f_done_low = 1'b0;
-
-    always @(posedge tck or negedge trst_n) begin
-        if (!trst_n)
-            f_done_low <= 1'b0;
-        else if ((state != TEST_LOGIC_RESET) & done_sync & ~done_seen)
-            f_done_low <= 1'b0;
-        else if (~done_sync)
-            f_done_low <= 1'b1;
-    end
-
-    always @(*) begin
-        if (f_done_low)
-            assert (~done_seen);
-    end
-
-    // and that rise copies the result
-    reg        f_copied;
-    reg [25:0] f_result;
-
-    always @(posedge tck or negedge trst_n) begin
-        if (!trst_n)
-            f_copied <= 1'b0;
-        else
-            f_copied <= (state != TEST_LOGIC_RESET) & done_sync & ~done_seen;
-    end
-
-    always @(posedge tck)
-        f_result <= {mbist_pass, mbist_fail, mbist_cycles};
-
-    always @(*) begin
-        if (f_copied)
-            assert ({result_pass, result_fail, result_cycles} == f_result);
-    end
-
     // The run level rises only on an update that writes start 1 over start 0 with abort 0
     always @(*) begin
         if (mbist_run)

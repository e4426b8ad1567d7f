--- a/rtl/eca_tap.sv
+++ b/rtl/eca_tap.sv
@@ -34,6 +34,9 @@
   logic        bist_done_seen;
   logic        bist_running;
   logic        tm_done_sync;
+  logic        bist_status_valid;
+  logic        tm_taken;
+  logic        tm_status_done;
 
   eca_tap_ctrl u_ctrl (
     .tck              (tck),
@@ -74,17 +77,37 @@
     end
   end
 
+  // STATUS SEEN BY CAPTURE-DR
+  // The synchronized done bits lag a start or a request by up to three clk
+  // and two tck cycles, so each is masked from the Update-DR that starts a
+  // new run or sequence until that run or sequence ends. A BIST run counts
+  // from its start until done is seen rising (bist_running). The request
+  // that the sequencer has taken up is followed while its done is 0, so
+  // SCAN_CTRL reads done 0 while the request held here differs from it.
+  assign bist_status_valid = bist_done_sync & !bist_running;
+
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tm_taken <= 1'b0;
+    end else if (!tm_done_sync) begin
+      tm_taken <= tm_request;
+    end
+  end
+
+  assign tm_status_done = tm_done_sync & (tm_taken == tm_request);
+
   // DATA REGISTERS
-  // Fail map and pass are taken only while the synchronized done is 1,
-  // because they are held stable in the clk domain from then on.
+  // Fail map and pass are taken only while the masked done is 1, because
+  // they are held stable in the clk domain from the end of a run on.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       dr_shift <= '0;
     end else if (capture_dr) begin
       case (instruction)
         IDCODE:    dr_shift <= IDCODE_VALUE;
-        BIST:      dr_shift <= {14'b0, bist_done_sync ? bist_fail_map : 16'b0, bist_done_sync & bist_pass, bist_done_sync};
-        SCAN_CTRL: dr_shift <= {30'b0, tm_done_sync, tm_request};
+        BIST:      dr_shift <= {14'b0, bist_status_valid ? bist_fail_map : 16'b0, bist_status_valid & bist_pass,
+                                bist_status_valid};
+        SCAN_CTRL: dr_shift <= {30'b0, tm_status_done, tm_request};
         default:   dr_shift <= '0;
       endcase
     end else if (shift_dr) begin

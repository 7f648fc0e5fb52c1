# ------------------------------------------------------------------
# tb.patch
# Unmeasured TOF in the testbench reference models
# ------------------------------------------------------------------

--- a/tb/hpb_tb.sv
+++ b/tb/hpb_tb.sv
@@ -409,10 +409,10 @@
     function automatic longint oriented_tof(bit [63:0] word, bit orientation);
         longint tof;
         tof = {{51{word[27]}}, word[27:15]};
+        if (tof == -4096)
+            tof = 0;
         if (orientation)
             tof = -tof;
-        if (tof == 4096)
-            tof = 4095;
         return tof;
     endfunction
 
@@ -1592,7 +1592,7 @@
         send(1'b1, workload_event(0), 1'b1, start_word());
         run_events(150);
 
-        // orientation: view 8 ends on either side of bit 10, swapped ends, -4096 negated
+        // orientation: view 8 ends on either side of bit 10, swapped ends, unmeasured TOF -4096
         for (int tof = -1500; tof <= 1500; tof += 3000) begin
             send(1'b1, coincidence_word(0, 20, 512, 22, tof, 15'h0), 1'b1, coincidence_word(513, 20, 1023, 22, tof, 15'h0));
             send(1'b1, coincidence_word(100, 5, 300, 9, tof, 15'h0), 1'b1, coincidence_word(300, 9, 100, 5, tof, 15'h0));
--- a/tb/gating_tb.sv
+++ b/tb/gating_tb.sv
@@ -323,8 +323,10 @@
         crystal_sum = {1'b0, crystal_a} + {1'b0, crystal_b};
         view = crystal_sum[9:6];
         tof = {{51{word[27]}}, word[27:15]};
-        if ((crystal_a > crystal_b) ^ crystal_sum[10])
-            tof = (tof == -4096) ? 4095 : -tof;
+        if (tof == -4096)
+            tof = 0;
+        else if ((crystal_a > crystal_b) ^ crystal_sum[10])
+            tof = -tof;
         u = (x * extend16(view_cos[view]) + y * extend16(view_sin[view])) >>> 14;
         t = ((y * extend16(view_cos[view]) - x * extend16(view_sin[view])) >>> 14)
             + ((tof * longint'(tof_scale)) >>> 8);

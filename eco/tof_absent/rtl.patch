# ------------------------------------------------------------------
# rtl.patch
# Unmeasured TOF placed as 0 in the event decode
# ------------------------------------------------------------------

--- a/rtl/hpb_event_decode.v
+++ b/rtl/hpb_event_decode.v
@@ -32,11 +32,11 @@
     assign quadrant_a = crystal_a[9:8];
     assign quadrant_b = crystal_b[9:8];
 
-    // Negation saturates -4096 to +4095
+    // -4096 marks an unmeasured TOF, placed as 0 in either orientation
     wire        tof_most_negative = (tof_raw == 13'h1000);
-    wire [12:0] tof_negated       = tof_most_negative ? 13'h0fff : (~tof_raw + 13'd1);
+    wire [12:0] tof_negated       = ~tof_raw + 13'd1;
 
-    assign tof = orientation ? tof_negated : tof_raw;
+    assign tof = tof_most_negative ? 13'd0 : (orientation ? tof_negated : tof_raw);
 
     // Slab window
     wire [7:0] ring_sum  = {1'b0, ring_a} + {1'b0, ring_b};

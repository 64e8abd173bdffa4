--- a/rtl/metal_revision.v
+++ b/rtl/metal_revision.v
@@ -7,11 +7,16 @@
     // cell placed beside it.
     genvar bit_index;
     generate
-        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : bit_tie
+        for (bit_index = 1; bit_index < 8; bit_index = bit_index + 1) begin : bit_tie
             TIELOx1_ASAP7_75t_R u_tie (
                 .L (revision[bit_index])
             );
         end
     endgenerate
 
+    // bit 0 set in metal from revision 0x01
+    TIEHIx1_ASAP7_75t_R revision_high_0 (
+        .H (revision[0])
+    );
+
 endmodule

diff -ru a/scripts/reset_xprop_tb.sv b/scripts/reset_xprop_tb.sv
--- a/scripts/reset_xprop_tb.sv	2026-12-25 12:33:59.096562121 +0000
+++ b/scripts/reset_xprop_tb.sv	2026-12-25 12:33:59.100562552 +0000
@@ -310,7 +310,7 @@
 
     apb_read(12'h000, 1'b0, value);
     if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08x", value));
-    apb_read(12'h010, 1'b1, value);
+    apb_read(12'h01C, 1'b1, value);
 
     // Lanes fill their windows and pair, and every descriptor misses with
     // the lookups disabled.

deliberate test bug: VERSION reads the release 1.2 value 0x0100
For patch -p1 on the patched sources (build/irq/src). The bench must fail.
--- a/rtl/gdc_csr.v
+++ b/rtl/gdc_csr.v
@@ -361,7 +361,7 @@
         case (hold_addr)
             A_CTRL:      register_data = {11'd0, plane_en, irq_en, 1'b0};
             A_STATUS:    register_data = {10'd0, plane, wr_err, rd_err, done, busy};
-            A_VERSION:   register_data = 16'h0101;
+            A_VERSION:   register_data = 16'h0100;
             A_CONFIG:    register_data = {8'd0, CONFIG_DEPTH};
             A_CYCLES_LO: register_data = cycles[15:0];
             A_CYCLES_HI: register_data = cycles[31:16];

--- a/rtl/gdc_csr.v	2026-12-24 01:53:20.276841777 +0000
+++ b/rtl/gdc_csr.v	2026-12-24 01:53:20.285494761 +0000
@@ -153,7 +153,7 @@
         if (!rst_n) begin
             interrupt_level <= 1'b0;
         end else begin
-            interrupt_level <= done & irq_en;
+            interrupt_level <= irq_en & (done | rd_err | wr_err);
         end
     end
 
@@ -361,7 +361,7 @@
         case (hold_addr)
             A_CTRL:      register_data = {11'd0, plane_en, irq_en, 1'b0};
             A_STATUS:    register_data = {10'd0, plane, wr_err, rd_err, done, busy};
-            A_VERSION:   register_data = 16'h0100;
+            A_VERSION:   register_data = 16'h0101;
             A_CONFIG:    register_data = {8'd0, CONFIG_DEPTH};
             A_CYCLES_LO: register_data = cycles[15:0];
             A_CYCLES_HI: register_data = cycles[31:16];

deliberate test bug: RD_ERR is left out of the interrupt level
For patch -p1 on the patched sources (build/irq/src). The bench must fail.
--- a/rtl/gdc_csr.v
+++ b/rtl/gdc_csr.v
@@ -153,7 +153,7 @@
         if (!rst_n) begin
             interrupt_level <= 1'b0;
         end else begin
-            interrupt_level <= irq_en & (done | rd_err | wr_err);
+            interrupt_level <= irq_en & (done | wr_err);
         end
     end
 

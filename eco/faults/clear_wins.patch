--- a/rtl/cre_ctrl_regs.sv
+++ b/rtl/cre_ctrl_regs.sv
@@ -237,7 +237,7 @@
     if (!rst_n)
       error_status <= '0;
     else
-      error_status <= (error_status & ~error_clear) | error_set;
+      error_status <= ((error_status & ~error_clear) | error_set) & ~(error_clear & error_set & 12'h800);
 
   always_ff @(posedge clk)
     if (!rst_n)

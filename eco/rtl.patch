--- a/rtl/cre_ctrl_regs.sv
+++ b/rtl/cre_ctrl_regs.sv
@@ -42,6 +42,7 @@
   input  logic [1:0]            drop_closed_count,
   input  logic                  event_credit_overflow,
   input  logic                  event_result,
+  input  logic                  event_result_overflow,
 
   // INJECTION AND INTERRUPT
   output logic                  inject_active,
@@ -51,8 +52,8 @@
   output logic                  irq
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4352_4501;
-  localparam int ERRORS = 10;
+  localparam logic [31:0] IDENTIFIER = 32'h4352_4502;
+  localparam int ERRORS = 11;
   localparam int COUNTERS = 10;
 
   // WORD INDEX OF THE LOW REGISTERS
@@ -158,7 +159,7 @@
 
   always_ff @(posedge clk)
     if (!rst_n)
-      irq_enable <= ERRORS'(10'h006);
+      irq_enable <= ERRORS'(11'h006);
     else if (write_irq_enable)
       irq_enable <= execute_write_data[ERRORS-1:0];
 
@@ -207,7 +208,8 @@
   logic [ERRORS-1:0] error_set;
   logic [ERRORS-1:0] error_clear;
 
-  assign error_set = {credit_overflow,
+  assign error_set = {event_result_overflow,
+                      credit_overflow,
                       access_refused,
                       malformed_count != 2'd0,
                       drop_closed_count != 2'd0,
--- a/rtl/cre_slot_ctrl.sv
+++ b/rtl/cre_slot_ctrl.sv
@@ -309,6 +309,7 @@
     .drop_closed_count     (drop_closed_count),
     .event_credit_overflow (event_credit_overflow),
     .event_result          (out_valid),
+    .event_result_overflow (out_valid & out_overflow),
     .inject_active         (inject_active),
     .inject_lane           (inject_lane),
     .inject_store          (inject_store),

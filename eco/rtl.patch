--- a/rtl/cre_ctrl_counter.sv
+++ b/rtl/cre_ctrl_counter.sv
@@ -1,4 +1,6 @@
-// Sixteen-bit saturating event counter with a clear.
+// Sixteen-bit saturating event counter with a clear. saturated is high in
+// the cycle in which an event would carry the count past 0xFFFF, so that the
+// count stays at 0xFFFF and the event is lost.
 module cre_ctrl_counter #(
   parameter int INCREMENT_BITS = 1
 ) (
@@ -6,13 +8,15 @@
   input  logic                      rst_n,
   input  logic                      clear,
   input  logic [INCREMENT_BITS-1:0] increment,
-  output logic [15:0]               count
+  output logic [15:0]               count,
+  output logic                      saturated
 );
 
   logic [16:0] sum;
 
   // Events of the clearing cycle are kept.
   assign sum = (clear ? 17'd0 : {1'b0, count}) + 17'(increment);
+  assign saturated = sum[16];
 
   always_ff @(posedge clk)
     if (!rst_n)
--- a/rtl/cre_ctrl_regs.sv
+++ b/rtl/cre_ctrl_regs.sv
@@ -53,7 +53,7 @@
 );
 
   localparam logic [23:0] ENGINE = 24'h43_5245;
-  localparam int ERRORS = 11;
+  localparam int ERRORS = 12;
   localparam int COUNTERS = 10;
 
   // WORD INDEX OF THE LOW REGISTERS
@@ -170,7 +170,7 @@
 
   always_ff @(posedge clk)
     if (!rst_n)
-      irq_enable <= ERRORS'(11'h006);
+      irq_enable <= ERRORS'(12'h006);
     else if (write_irq_enable)
       irq_enable <= execute_write_data[ERRORS-1:0];
 
@@ -219,7 +219,8 @@
   logic [ERRORS-1:0] error_set;
   logic [ERRORS-1:0] error_clear;
 
-  assign error_set = {event_result_overflow,
+  assign error_set = {|counter_saturated,
+                      event_result_overflow,
                       credit_overflow,
                       access_refused,
                       malformed_count != 2'd0,
@@ -246,6 +247,7 @@
 
   // COUNTERS
   logic [COUNTERS-1:0] counter_clear;
+  logic [COUNTERS-1:0] counter_saturated;
 
   always_comb
     for (int i = 0; i < COUNTERS; i++)
@@ -256,7 +258,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[0]),
     .increment (event_squash),
-    .count     (counter_value[0])
+    .count     (counter_value[0]),
+    .saturated (counter_saturated[0])
   );
 
   cre_ctrl_counter #(.INCREMENT_BITS(1)) u_count_uncorrectable (
@@ -264,7 +267,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[1]),
     .increment (event_uncorrectable),
-    .count     (counter_value[1])
+    .count     (counter_value[1]),
+    .saturated (counter_saturated[1])
   );
 
   cre_ctrl_counter #(.INCREMENT_BITS(4)) u_count_poison (
@@ -272,7 +276,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[2]),
     .increment (event_poison_count),
-    .count     (counter_value[2])
+    .count     (counter_value[2]),
+    .saturated (counter_saturated[2])
   );
 
   cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_duplicate (
@@ -280,7 +285,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[3]),
     .increment (drop_duplicate_count),
-    .count     (counter_value[3])
+    .count     (counter_value[3]),
+    .saturated (counter_saturated[3])
   );
 
   cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_mask (
@@ -288,7 +294,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[4]),
     .increment (drop_mask_count),
-    .count     (counter_value[4])
+    .count     (counter_value[4]),
+    .saturated (counter_saturated[4])
   );
 
   cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_length (
@@ -296,7 +303,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[5]),
     .increment (drop_length_count),
-    .count     (counter_value[5])
+    .count     (counter_value[5]),
+    .saturated (counter_saturated[5])
   );
 
   cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_closed (
@@ -304,7 +312,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[6]),
     .increment (drop_closed_count),
-    .count     (counter_value[6])
+    .count     (counter_value[6]),
+    .saturated (counter_saturated[6])
   );
 
   cre_ctrl_counter #(.INCREMENT_BITS(2)) u_count_malformed (
@@ -312,7 +321,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[7]),
     .increment (malformed_count),
-    .count     (counter_value[7])
+    .count     (counter_value[7]),
+    .saturated (counter_saturated[7])
   );
 
   cre_ctrl_counter #(.INCREMENT_BITS(1)) u_count_results (
@@ -320,7 +330,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[8]),
     .increment (event_result),
-    .count     (counter_value[8])
+    .count     (counter_value[8]),
+    .saturated (counter_saturated[8])
   );
 
   cre_ctrl_counter #(.INCREMENT_BITS(1)) u_count_updates (
@@ -328,7 +339,8 @@
     .rst_n     (rst_n),
     .clear     (counter_clear[9]),
     .increment (update),
-    .count     (counter_value[9])
+    .count     (counter_value[9]),
+    .saturated (counter_saturated[9])
   );
 
 endmodule
--- a/rtl/cre_version.sv
+++ b/rtl/cre_version.sv
@@ -6,8 +6,8 @@
   // TIE CELL PAIRS
   // Each bit has a tie cell of the other polarity beside it with its output
   // open. A new version moves the bit's net to that cell in metal alone.
-  TIELOx1_ASAP7_75t_R u_bit0_lo (.L (version[0]));
-  TIEHIx1_ASAP7_75t_R u_bit0_hi (.H ());
+  TIELOx1_ASAP7_75t_R u_bit0_lo (.L ());
+  TIEHIx1_ASAP7_75t_R u_bit0_hi (.H (version[0]));
   TIEHIx1_ASAP7_75t_R u_bit1_hi (.H (version[1]));
   TIELOx1_ASAP7_75t_R u_bit1_lo (.L ());
   TIELOx1_ASAP7_75t_R u_bit2_lo (.L (version[2]));

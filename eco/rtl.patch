--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -33,11 +33,12 @@
   input  logic [255:0] weights,
   output logic         weight_write,
   output logic [4:0]   weight_index,
-  output logic [7:0]   weight_data
+  output logic [7:0]   weight_data,
+  output logic         bundles_clear
 );
 
-  localparam logic [31:0] ID = 32'h4E43_4501;
-  localparam logic [7:0] REVISION = 8'h01;   // revision field, set on metal
+  localparam logic [31:0] ID = 32'h4E43_4502;
+  localparam logic [7:0] REVISION = 8'h02;   // revision field, set on metal
 
   // REVISION
   // Each bit of the field has tie cells of its own, so that a revision made on
@@ -253,6 +254,7 @@
   assign weight_index = request_index;
   assign weight_data = request_data;
   assign clear_err = arrived && request_write && request_kind == STATUS && request_data[0];
+  assign bundles_clear = arrived && request_write && request_kind == BUNDLES;
 
   always_ff @(posedge clk) begin
     if (arrived) begin
--- a/rtl/matlock_nce.sv
+++ b/rtl/matlock_nce.sv
@@ -441,6 +441,7 @@
   // RESULT
   logic        res_valid_q;
   logic [15:0] bundles;
+  logic        bundles_clear;
   logic        error_set;
 
   result_out u_result (
@@ -454,6 +455,7 @@
     .res_last(res_last),
     .res_ready(res_ready),
     .credit_return(credit_return),
+    .bundles_clear(bundles_clear),
     .bundles(bundles),
     .error_set(error_set),
     .active(result_active)
@@ -512,7 +514,8 @@
     .weights(weights),
     .weight_write(weight_write),
     .weight_index(weight_index),
-    .weight_data(weight_data)
+    .weight_data(weight_data),
+    .bundles_clear(bundles_clear)
   );
 
 endmodule
--- a/rtl/result_out.sv
+++ b/rtl/result_out.sv
@@ -15,7 +15,8 @@
   input  logic              res_ready,
 
   output logic              credit_return,
-  output logic [15:0]       bundles,      // bundles closed since reset
+  input  logic              bundles_clear,
+  output logic [15:0]       bundles,      // bundles closed since reset or the last clear
   output logic              error_set,
   output logic              active
 );
@@ -126,6 +127,11 @@
       end
       if (filled) begin
         fill_buffer <= {fill_buffer[BUFFERS-2:0], fill_buffer[BUFFERS-1]};
+      end
+      // A bundle that closes in the cycle of a clear is not counted.
+      if (bundles_clear) begin
+        bundles <= '0;
+      end else if (filled) begin
         bundles <= bundles + 16'd1;
       end
       if (filled || !(|fill_closed)) begin
@@ -173,6 +179,6 @@
   assign credit_return = res_valid && res_ready && res_last;
 
   // ACTIVITY
-  assign active = any_close | (|closed) | res_valid | error_set;
+  assign active = any_close | (|closed) | res_valid | error_set | bundles_clear;
 
 endmodule

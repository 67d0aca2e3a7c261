--- a/rtl/ink_limit.sv
+++ b/rtl/ink_limit.sv
@@ -26,6 +26,7 @@
   for (genvar ink = 0; ink < 6; ink++) begin : g_ink
     logic [28:0] product;
     logic [8:0] product_e15;
+    logic [7:0] rounded;
 
     // E15: scale by the limit
     // Only bits 28:20 are kept, because (P + 2^20) >> 21 never reads the bits below.
@@ -36,7 +37,11 @@
     end
 
     // E16: round half up to 8 bits
-    assign ink_rounded[8*ink +: 8] = product_e15[8:1] + 8'(product_e15[0]);
+    assign rounded = product_e15[8:1] + 8'(product_e15[0]);
+
+    // Send a rounded level of 1 as 0 (metal revision 1)
+    // Bit 0 alone changes, since the level is 1 only where the product is 1 or 2.
+    assign ink_rounded[8*ink +: 8] = {rounded[7:1], rounded[0] & (product_e15[8:2] != 7'd0)};
   end
 
 endmodule
--- a/rtl/table_loader.sv
+++ b/rtl/table_loader.sv
@@ -49,6 +49,7 @@
 
   localparam logic [6:0] NODE_LIMIT = 7'(CURVE_NODES);
   localparam logic [7:0] NODE_COUNT = 8'(CURVE_NODES);
+  localparam logic [7:0] REVISION = 8'd1;
 
   // Fabric side
   logic        data_phase;
@@ -194,7 +195,7 @@
     if (is_status) begin
       register_data = {28'd0, reset_seen, busy_seen, grant_seen, request_bit};
     end else if (is_info) begin
-      register_data = {24'd0, NODE_COUNT};
+      register_data = {16'd0, REVISION, NODE_COUNT};
     end else begin
       register_data = {31'd0, request_bit};
     end

diff -ruN a/rtl/tka_ctl_regs.v b/rtl/tka_ctl_regs.v
--- a/rtl/tka_ctl_regs.v	2026-12-25 09:15:43.982474805 +0000
+++ b/rtl/tka_ctl_regs.v	2026-12-25 09:15:44.325731086 +0000
@@ -25,7 +25,7 @@
     output reg         in_order
 );
 
-    localparam [31:0] ID_VALUE = 32'h544B4102;
+    localparam [31:0] ID_VALUE = 32'h544B4103;
 
     // Request from the APB side
     wire req_sync;
@@ -75,6 +75,7 @@
     reg [31:0] loads;
     reg [31:0] conflicts;
     reg [31:0] stalls;
+    reg        freeze;
 
     wire [2:0] event_set   = {bad_address, group_done, load_done};
     wire [2:0] event_clear = write_events ? req_wdata[2:0] : 3'd0;
@@ -99,11 +100,19 @@
     always @(posedge clk) begin
         if (rst) begin
             in_order <= 1'b0;
+            freeze   <= 1'b0;
         end else if (write_control) begin
             in_order <= req_wdata[0];
+            freeze   <= req_wdata[1];
         end
     end
 
+    // Held counters count no event, also in the cycle that clears freeze
+    wire count_group    = group_done & ~freeze;
+    wire count_load     = load_done & ~freeze;
+    wire count_conflict = conflict & ~freeze;
+    wire count_stall    = stall & ~freeze;
+
     always @(posedge clk) begin
         if (rst) begin
             groups    <= 32'd0;
@@ -111,16 +120,16 @@
             conflicts <= 32'd0;
             stalls    <= 32'd0;
         end else begin
-            if (group_done) begin
+            if (count_group) begin
                 groups <= groups + 32'd1;
             end
-            if (load_done) begin
+            if (count_load) begin
                 loads <= loads + 32'd1;
             end
-            if (conflict) begin
+            if (count_conflict) begin
                 conflicts <= conflicts + 32'd1;
             end
-            if (stall) begin
+            if (count_stall) begin
                 stalls <= stalls + 32'd1;
             end
         end
@@ -141,7 +150,7 @@
             default: read_value = stalls;
         endcase
         if (control) begin
-            read_value = {31'd0, in_order};
+            read_value = {30'd0, freeze, in_order};
         end
     end
 

diff -ru a/rtl/tka_control.v b/rtl/tka_control.v
--- a/rtl/tka_control.v
+++ b/rtl/tka_control.v
@@ -58,7 +58,8 @@
     output wire         en_sort,
     output wire         en_gather,
     output wire         en_qk,
-    output wire         en_pv
+    output wire         en_pv,
+    output wire         in_order
 );
     // Register access across the clock domains
     wire        req;
@@ -203,7 +204,8 @@
         .group_done      (pv_group_done),
         .bad_address     (bad_address),
         .conflict        (cnt_conflict),
-        .stall           (cnt_stall)
+        .stall           (cnt_stall),
+        .in_order        (in_order)
     );
 
     // Branch clock enables
diff -ru a/rtl/tka_ctl_regs.v b/rtl/tka_ctl_regs.v
--- a/rtl/tka_ctl_regs.v
+++ b/rtl/tka_ctl_regs.v
@@ -20,10 +20,12 @@
     input  wire        group_done,
     input  wire        bad_address,
     input  wire        conflict,
-    input  wire        stall
+    input  wire        stall,
+
+    output reg         in_order
 );
 
-    localparam [31:0] ID_VALUE = 32'h544B4101;
+    localparam [31:0] ID_VALUE = 32'h544B4102;
 
     // Request from the APB side
     wire req_sync;
@@ -55,14 +57,16 @@
         ack <= req_sync & (ack | serve);
     end
 
-    // Decode
+    // Decode. CTRL at 0x020 lies past the first eight words.
     wire [2:0] word     = req_addr[4:2];
+    wire       control  = req_addr == 12'h020;
     wire       mapped   = (req_addr[11:5] == 7'd0) & (req_addr[1:0] == 2'd0);
     wire       writable = (word == 3'd2) | (word == 3'd3);
-    wire       failed   = ~mapped | (req_write & ~writable);
+    wire       failed   = ~control & (~mapped | (req_write & ~writable));
 
     wire write_events  = serve & req_write & ~failed & (word == 3'd2);
     wire write_scratch = serve & req_write & ~failed & (word == 3'd3);
+    wire write_control = serve & req_write & control;
 
     // Registers
     reg [2:0]  events;
@@ -94,6 +98,14 @@
 
     always @(posedge clk) begin
         if (rst) begin
+            in_order <= 1'b0;
+        end else if (write_control) begin
+            in_order <= req_wdata[0];
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
             groups    <= 32'd0;
             loads     <= 32'd0;
             conflicts <= 32'd0;
@@ -128,6 +140,9 @@
             3'd6:    read_value = conflicts;
             default: read_value = stalls;
         endcase
+        if (control) begin
+            read_value = {31'd0, in_order};
+        end
     end
 
     always @(posedge clk) begin
diff -ru a/rtl/tka_gather.v b/rtl/tka_gather.v
--- a/rtl/tka_gather.v
+++ b/rtl/tka_gather.v
@@ -31,7 +31,8 @@
     output wire          v_last,
     output wire          cnt_conflict,
     output wire          cnt_stall,
-    output wire          busy
+    output wire          busy,
+    input  wire          in_order
 );
 
     // Row queue depths and issue limits
@@ -169,7 +170,8 @@
         .first       (k_first),
         .pick        (k_pick),
         .any_allowed (k_any),
-        .pick_pos    (k_pick_pos)
+        .pick_pos    (k_pick_pos),
+        .in_order    (in_order)
     );
 
     // V stream candidates
@@ -192,7 +194,8 @@
         .first       (v_first),
         .pick        (v_pick),
         .any_allowed (v_any),
-        .pick_pos    (v_pick_pos)
+        .pick_pos    (v_pick_pos),
+        .in_order    (in_order)
     );
 
     // Load the next head of each stream. The K stream enters a group only
@@ -547,6 +550,34 @@
         end
     end
 
+    // Check the rank order of every head that in_order holds throughout
+    reg k_order_held;
+    reg v_order_held;
+
+    always @(posedge clk) begin
+        if (k_load) begin
+            k_order_held <= in_order;
+        end else if (!in_order) begin
+            k_order_held <= 1'b0;
+        end
+        if (v_load) begin
+            v_order_held <= in_order;
+        end else if (!in_order) begin
+            v_order_held <= 1'b0;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (!rst && in_order && k_order_held && k_start) begin
+            assert ({1'b0, k_pick_pos} == 5'd16 - k_left)
+                else $error("K key out of rank order with in_order set");
+        end
+        if (!rst && in_order && v_order_held && v_issue) begin
+            assert ({1'b0, v_pick_pos} == 5'd16 - v_left)
+                else $error("V row out of rank order with in_order set");
+        end
+    end
+
     // Check the row order at the outputs
     reg       k_expect_part1;
     reg [3:0] k_expect_pos;
diff -ru a/rtl/tka_gather_cand.v b/rtl/tka_gather_cand.v
--- a/rtl/tka_gather_cand.v
+++ b/rtl/tka_gather_cand.v
@@ -10,7 +10,8 @@
     output wire [3:0]   first,
     output wire [3:0]   pick,
     output wire         any_allowed,
-    output reg  [3:0]   pick_pos
+    output reg  [3:0]   pick_pos,
+    input  wire         in_order
 );
 
     // Unread keys of each bank behind its candidate, by rank
@@ -47,18 +48,31 @@
         end
     end
 
-    // Choose the lowest-ranked candidate, with and without the excluded banks
-    wire [3:0] allowed = cand_valid & ~exclude;
+    // Choose the lowest-ranked candidate, with and without the excluded banks.
+    // In order, only the lowest-ranked candidate may be picked, and the
+    // stream waits while its bank is excluded. The mode selects on the early
+    // side, so the late exclude keeps its depth.
     reg  [3:0] first_bank;
     reg  [3:0] pick_bank;
 
     always @* begin
         for (int bank = 0; bank < 4; bank = bank + 1) begin
             first_bank[bank] = cand_valid[bank];
-            pick_bank[bank] = allowed[bank];
             for (int other = 0; other < 4; other = other + 1) begin
                 if (other != bank && precedes[4*other+bank]) begin
                     first_bank[bank] = first_bank[bank] & ~cand_valid[other];
+                end
+            end
+        end
+    end
+
+    wire [3:0] allowed = (in_order ? first_bank : cand_valid) & ~exclude;
+
+    always @* begin
+        for (int bank = 0; bank < 4; bank = bank + 1) begin
+            pick_bank[bank] = allowed[bank];
+            for (int other = 0; other < 4; other = other + 1) begin
+                if (other != bank && precedes[4*other+bank]) begin
                     pick_bank[bank] = pick_bank[bank] & ~allowed[other];
                 end
             end
diff -ru a/rtl/ulva_tka.v b/rtl/ulva_tka.v
--- a/rtl/ulva_tka.v
+++ b/rtl/ulva_tka.v
@@ -138,6 +138,7 @@
     wire [1:0] qk_slot;
     wire       pv_group_done;
     wire       cnt_conflict;
+    wire       in_order;
     wire       cnt_stall;
 
     // Sketch RAM ports
@@ -267,7 +268,8 @@
         .en_sort        (en_sort),
         .en_gather      (en_gather),
         .en_qk          (en_qk),
-        .en_pv          (en_pv)
+        .en_pv          (en_pv),
+        .in_order       (in_order)
     );
 
     tka_estimator #(
@@ -364,7 +366,8 @@
         .v_last       (v_last),
         .cnt_conflict (cnt_conflict),
         .cnt_stall    (cnt_stall),
-        .busy         (gather_busy)
+        .busy         (gather_busy),
+        .in_order     (in_order)
     );
 
     // KV banks

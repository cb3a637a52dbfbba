--- a/tb/tb_ulva_tka.sv
+++ b/tb/tb_ulva_tka.sv
@@ -16,12 +16,15 @@
     localparam [11:0] REG_LOADS     = 12'h014;
     localparam [11:0] REG_CONFLICTS = 12'h018;
     localparam [11:0] REG_STALLS    = 12'h01C;
-    localparam [31:0] ID_VALUE      = 32'h544B4101;
+    localparam [11:0] REG_CTRL      = 12'h020;
+    localparam [31:0] ID_VALUE      = 32'h544B4102;
 
     localparam ACCESS_OK    = 0;
     localparam ACCESS_ERROR = 1;
     localparam ACCESS_NONE  = 2;
 
+    localparam real GROUP_CYCLES_LIMIT = 280.0;
+
     localparam READY_HIGH   = 0;
     localparam READY_RANDOM = 1;
     localparam READY_LOW    = 2;
@@ -93,6 +96,7 @@
 
     // Run settings
     string  test_name;
+    string  case_name;
     integer seed;
     real    clk_period;
     real    pclk_period;
@@ -164,6 +168,12 @@
     integer apb_setup_edge;
     real    apb_end_ns;
 
+    // CTRL reference state, cleared by each core reset
+    reg     in_order_mode;
+    reg     ctrl_known;
+    reg     ctrl_value;
+    integer ctrl_resets;
+
     // Random numbers
 
     function automatic [31:0] random_word();
@@ -615,6 +625,79 @@
         end
     endtask
 
+    // Set or clear in_order and read CTRL back, with random bits 31:1
+    task automatic set_in_order(input reg value);
+        write_expect(REG_CTRL, (random_word() & 32'hFFFFFFFE) | {31'd0, value}, ACCESS_OK);
+        read_expect(REG_CTRL, {31'd0, value});
+        ctrl_known = 1'b1;
+        ctrl_value = value;
+        ctrl_resets = core_resets;
+    endtask
+
+    // A core reset clears CTRL whatever write was in flight, because a write
+    // is performed before the reset or not at all
+    task automatic follow_core_resets();
+        if (ctrl_resets != core_resets) begin
+            ctrl_known = 1'b1;
+            ctrl_value = 1'b0;
+            ctrl_resets = core_resets;
+        end
+    endtask
+
+    task automatic check_ctrl();
+        follow_core_resets();
+        if (ctrl_known) begin
+            read_expect(REG_CTRL, {31'd0, ctrl_value});
+        end
+    endtask
+
+    // Check that a core reset cleared CTRL, then set in_order again
+    task automatic in_order_after_reset();
+        wait (rst_n);
+        while ($realtime - core_release_ns < 100.0) begin
+            #10;
+        end
+        read_expect(REG_CTRL, 32'd0);
+        set_in_order(1'b1);
+    endtask
+
+    // Read CTRL within the APB traffic, and set in_order again once it is clear
+    task automatic keep_in_order();
+        reg [31:0] data;
+        integer outcome;
+        integer resets_before;
+        reg     settled;
+        follow_core_resets();
+        resets_before = core_resets;
+        settled = rst_n && $realtime - core_release_ns > 100.0;
+        apb_read(REG_CTRL, data, outcome);
+        if (core_resets == resets_before) begin
+            if (outcome == ACCESS_ERROR && settled) begin
+                fail("CTRL read ended with PSLVERR outside a core reset");
+            end else if (outcome == ACCESS_OK && ctrl_known && data !== {31'd0, ctrl_value}) begin
+                fail($sformatf("CTRL read %08h, expected %08h", data, {31'd0, ctrl_value}));
+            end else if (outcome == ACCESS_OK) begin
+                ctrl_known = 1'b1;
+                ctrl_value = data[0];
+            end
+        end
+        if (!(ctrl_known && ctrl_value) && core_resets == resets_before) begin
+            settled = rst_n && $realtime - core_release_ns > 100.0;
+            apb_write(REG_CTRL, random_word() | 32'h1, outcome);
+            if (core_resets == resets_before) begin
+                if (outcome == ACCESS_OK) begin
+                    ctrl_known = 1'b1;
+                    ctrl_value = 1'b1;
+                    note("in_order set again");
+                end else if (outcome == ACCESS_ERROR && settled) begin
+                    fail("CTRL write ended with PSLVERR outside a core reset");
+                end else if (outcome == ACCESS_NONE) begin
+                    ctrl_known = 1'b0;
+                end
+            end
+        end
+    endtask
+
     // Send a beat to a bad window address and wait until it is taken
     task automatic send_bad_beat();
         integer target;
@@ -633,6 +716,9 @@
         real    start_ns;
         apb_traffic_busy = 1'b1;
         while (apb_traffic_on) begin
+            if (in_order_mode && (ctrl_resets != core_resets || !(ctrl_known && ctrl_value) || random_below(4) == 0)) begin
+                keep_in_order();
+            end
             kind = random_below(4);
             resets_before = core_resets;
             start_ns = $realtime;
@@ -1103,7 +1189,7 @@
 
         // Unmapped, unaligned and read-only accesses
         note("error responses");
-        read_error(12'h020);
+        read_expect(REG_CTRL, 32'h0);
         read_error(12'h024);
         read_error(12'h040);
         read_error(12'h100);
@@ -1114,7 +1200,8 @@
         read_error(12'h003);
         read_error(12'h00D);
         read_error(12'h00E);
-        write_expect(12'h020, 32'hFFFFFFFF, ACCESS_ERROR);
+        write_expect(REG_CTRL, 32'hFFFFFFFE, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h0);
         write_expect(12'hFFC, 32'hFFFFFFFF, ACCESS_ERROR);
         write_expect(12'h00D, 32'hFFFFFFFF, ACCESS_ERROR);
         write_expect(12'h00F, 32'h00000000, ACCESS_ERROR);
@@ -1217,6 +1304,9 @@
         integer outcome;
         reg read_done;
         start_phase(0);
+        if (in_order_mode) begin
+            set_in_order(1'b1);
+        end
         allow_loads(phase_loads);
         allow_groups(phase_groups);
         write_expect(REG_SCRATCH, 32'h600DF00D, ACCESS_OK);
@@ -1244,11 +1334,17 @@
         join_none
         pulse_reset(1'b1, 1'b0);
 
-        // Offer a query beat and a window beat in the first cycle after release
+        // Offer a query beat and a window beat in the first cycle after release.
+        // In order, hold the later groups until in_order is set again, so that
+        // both streams still transfer at the next reset.
         start_phase(1);
         allow_loads(phase_loads);
-        allow_groups(phase_groups);
+        allow_groups(in_order_mode ? 1 : phase_groups);
         wait (read_done);
+        if (in_order_mode) begin
+            in_order_after_reset();
+            allow_groups(phase_groups);
+        end
 
         // Assert rst_n alone while beats transfer on both streams
         wait_cycles(random_range(3, 40));
@@ -1262,6 +1358,9 @@
         start_phase(2);
         allow_loads(phase_loads);
         allow_groups(phase_groups);
+        if (in_order_mode) begin
+            in_order_after_reset();
+        end
         wait_results();
         wait_cycles(50);
         read_expect(REG_LOADS, 1);
@@ -1269,11 +1368,17 @@
         read_expect(REG_STATUS, 32'h30);
         read_expect(REG_SCRATCH, 0);
         read_expect(REG_EVENTS, 32'h3);
+        if (in_order_mode) begin
+            read_expect(REG_CTRL, 32'h1);
+        end
     endtask
 
     task automatic test_reset_apb();
         integer pulse;
         start_phase(0);
+        if (in_order_mode) begin
+            set_in_order(1'b1);
+        end
         ready_mode = READY_RANDOM;
         ready_percent = 80;
         allow_loads(phase_loads);
@@ -1299,11 +1404,17 @@
         if (scratch_known) begin
             read_expect(REG_SCRATCH, scratch_value);
         end
+        if (in_order_mode) begin
+            check_ctrl();
+        end
     endtask
 
     task automatic test_reset_both();
         integer number;
         start_phase(0);
+        if (in_order_mode) begin
+            set_in_order(1'b1);
+        end
         apb_traffic_on = 1'b1;
         fork
             apb_traffic();
@@ -1322,6 +1433,9 @@
             allow_groups(phase_groups);
             if (number < info_mem[0] - 1) begin
                 wait_cycles(random_range(0, 3500));
+                if (in_order_mode) begin
+                    wait (ctrl_resets == core_resets && ctrl_known && ctrl_value);
+                end
                 random_point_in_cycle();
                 note($sformatf("both resets in load %0d beat %0d, query beat %0d, result beat %0d",
                                load_index, load_beat, query_index - query_base, result_index - result_base));
@@ -1337,6 +1451,9 @@
         if (scratch_known) begin
             read_expect(REG_SCRATCH, scratch_value);
         end
+        if (in_order_mode) begin
+            check_ctrl();
+        end
     endtask
 
     // Access length in pclk cycles, from the setup cycle to the edge that ends it
@@ -1357,7 +1474,7 @@
         end
     endtask
 
-    // One access (0 SCRATCH write, 1 EVENTS clear, 2 SCRATCH read) with a reset in its pclk cycle
+    // One access (0 SCRATCH write, 1 EVENTS clear, 2 SCRATCH read, 3 CTRL clear) with a reset in its pclk cycle
     task automatic reset_in_access(input integer kind, input reg core, input integer at_cycle);
         reg [31:0] old_value;
         reg [31:0] new_value;
@@ -1374,6 +1491,7 @@
         case (kind)
             0: access_name = "SCRATCH write";
             1: access_name = "EVENTS clear";
+            3: access_name = "CTRL clear";
             default: access_name = "SCRATCH read";
         endcase
         what = $sformatf("%s in cycle %0d of a %s", reset_name, at_cycle, access_name);
@@ -1387,6 +1505,9 @@
             wait_cycles(5);
             read_expect_masked(REG_EVENTS, 32'h4, 32'h4);
         end
+        if (kind == 3) begin
+            set_in_order(1'b1);
+        end
         wait_cycles(random_below(12));
 
         // Run the access with the reset in the chosen cycle
@@ -1397,6 +1518,8 @@
                     apb_write(REG_SCRATCH, new_value, outcome);
                 end else if (kind == 1) begin
                     apb_write(REG_EVENTS, 32'h4, outcome);
+                end else if (kind == 3) begin
+                    apb_write(REG_CTRL, new_value & 32'hFFFFFFFE, outcome);
                 end else begin
                     apb_read(REG_SCRATCH, data, outcome);
                 end
@@ -1451,6 +1574,23 @@
             read_expect_masked(REG_EVENTS, 32'h4, 32'h4);
             write_expect(REG_EVENTS, 32'h7, ACCESS_OK);
             read_expect(REG_EVENTS, 0);
+        end else if (kind == 3) begin
+            read_ok(REG_CTRL, after);
+            note($sformatf("%s ended with %s, CTRL %08h", what, outcome_name(outcome), after));
+            if (core && after !== 32'd0) begin
+                fail($sformatf("%s: CTRL %08h after the reset", what, after));
+            end else if (!core && outcome == ACCESS_OK && after !== 32'd0) begin
+                fail($sformatf("%s: CTRL %08h, the write was not performed", what, after));
+            end else if (!core && outcome == ACCESS_ERROR && after !== 32'd1) begin
+                fail($sformatf("%s: CTRL %08h, a write that ended with PSLVERR was performed", what, after));
+            end else if (after !== 32'd0 && after !== 32'd1) begin
+                fail($sformatf("%s: CTRL %08h", what, after));
+            end
+
+            // A late repeat of the write would clear in_order again
+            set_in_order(1'b1);
+            wait_cycles(200);
+            read_expect(REG_CTRL, 32'h1);
         end else begin
             note($sformatf("%s ended with %s, read %08h (SCRATCH %08h)", what, outcome_name(outcome), data, old_value));
             if (outcome == ACCESS_OK && !(data === old_value || (core && data === 32'd0))) begin
@@ -1470,14 +1610,312 @@
         measure_access(length);
         note($sformatf("a SCRATCH access takes up to %0d pclk cycles", length));
         for (core = 1; core >= 0; core = core - 1) begin
-            for (kind = 0; kind < 3; kind = kind + 1) begin
+            for (kind = 0; kind < (in_order_mode ? 4 : 3); kind = kind + 1) begin
                 for (at_cycle = 0; at_cycle <= length + 1; at_cycle = at_cycle + 1) begin
+                    if (in_order_mode && kind < 3) begin
+                        set_in_order(1'b1);
+                    end
                     reset_in_access(kind, core, at_cycle);
+                    if (in_order_mode && kind < 3) begin
+                        read_expect(REG_CTRL, core != 0 ? 32'd0 : 32'd1);
+                    end
                 end
             end
         end
     endtask
 
+    // CTRL and ID registers
+
+    task automatic access_in_core_reset(input reg write, input [11:0] address);
+        reg [31:0] data;
+        integer outcome;
+        reg done;
+        done = 1'b0;
+        fork
+            begin
+                #2;
+                if (write) begin
+                    apb_write(address, 32'hFFFFFFFF, outcome);
+                end else begin
+                    apb_read(address, data, outcome);
+                end
+                if (outcome != ACCESS_ERROR) begin
+                    fail($sformatf("%s of %03h during rst_n ended with %s", write ? "write" : "read",
+                                   address, outcome_name(outcome)));
+                end
+                done = 1'b1;
+            end
+        join_none
+        pulse_reset(1'b1, 1'b0);
+        wait (done);
+        #100;
+    endtask
+
+    task automatic errors_beside_ctrl(input reg value);
+        reg [11:0] unmapped [0:12];
+        reg [11:0] read_only [0:5];
+        reg [31:0] data;
+        integer index;
+        unmapped = '{12'h021, 12'h022, 12'h023, 12'h024, 12'h028, 12'h02C, 12'h030,
+                     12'h060, 12'h120, 12'h420, 12'h820, 12'hFE0, 12'hFFC};
+        read_only = '{REG_ID, REG_STATUS, REG_GROUPS, REG_LOADS, REG_CONFLICTS, REG_STALLS};
+        data = value ? 32'h0 : 32'hFFFFFFFF;
+        set_in_order(value);
+        for (index = 0; index < 13; index = index + 1) begin
+            read_error(unmapped[index]);
+            write_expect(unmapped[index], data, ACCESS_ERROR);
+        end
+        for (index = 0; index < 6; index = index + 1) begin
+            write_expect(read_only[index], data, ACCESS_ERROR);
+        end
+        read_expect(REG_CTRL, {31'd0, value});
+    endtask
+
+    task automatic test_ctrl();
+        reg [31:0] value;
+        integer index;
+        real    nominal_period;
+        nominal_period = clk_period;
+        start_phase(0);
+
+        note("CTRL and ID after reset");
+        read_expect(REG_ID, ID_VALUE);
+        read_expect(REG_CTRL, 32'h0);
+
+        // Bit 0 holds its value and bits 31:1 read 0
+        note("CTRL writes");
+        write_expect(REG_CTRL, 32'h1, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h1);
+        write_expect(REG_CTRL, 32'h0, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h0);
+        write_expect(REG_CTRL, 32'hFFFFFFFF, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h1);
+        write_expect(REG_CTRL, 32'hFFFFFFFE, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h0);
+        for (index = 0; index < 8; index = index + 1) begin
+            value = random_word();
+            write_expect(REG_CTRL, value, ACCESS_OK);
+            read_expect(REG_CTRL, {31'd0, value[0]});
+        end
+
+        // Accesses to the other registers leave CTRL alone, and the reverse
+        note("CTRL beside the other registers");
+        write_expect(REG_SCRATCH, 32'h0, ACCESS_OK);
+        set_in_order(1'b1);
+        read_expect(REG_ID, ID_VALUE);
+        read_expect(REG_STATUS, 32'h0);
+        read_expect(REG_EVENTS, 32'h0);
+        read_expect(REG_SCRATCH, 32'h0);
+        read_expect(REG_GROUPS, 32'h0);
+        read_expect(REG_LOADS, 32'h0);
+        read_expect(REG_CONFLICTS, 32'h0);
+        read_expect(REG_STALLS, 32'h0);
+        write_expect(REG_SCRATCH, 32'hFFFFFFFE, ACCESS_OK);
+        write_expect(REG_EVENTS, 32'hFFFFFFFE, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h1);
+        set_in_order(1'b0);
+        write_expect(REG_SCRATCH, 32'hFFFFFFFF, ACCESS_OK);
+        write_expect(REG_EVENTS, 32'hFFFFFFFF, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h0);
+        send_bad_beat();
+        wait_cycles(10);
+        write_expect(REG_CTRL, 32'hFFFFFFFF, ACCESS_OK);
+        read_expect(REG_SCRATCH, 32'hFFFFFFFF);
+        read_expect(REG_EVENTS, 32'h4);
+        write_expect(REG_CTRL, 32'h0, ACCESS_OK);
+        read_expect(REG_SCRATCH, 32'hFFFFFFFF);
+        read_expect(REG_EVENTS, 32'h4);
+        write_expect(REG_EVENTS, 32'h4, ACCESS_OK);
+        read_expect(REG_EVENTS, 32'h0);
+
+        // Only 0x020 itself is CTRL, and a failed write changes nothing
+        note("error responses with in_order set and clear");
+        errors_beside_ctrl(1'b1);
+        errors_beside_ctrl(1'b0);
+        read_expect(REG_ID, ID_VALUE);
+        read_expect(REG_SCRATCH, 32'hFFFFFFFF);
+
+        // A core reset clears CTRL and an APB reset alone keeps it, with the
+        // read after presetn in its first pclk cycle
+        note("CTRL through resets");
+        set_in_order(1'b1);
+        pulse_reset(1'b0, 1'b1);
+        read_expect(REG_CTRL, 32'h1);
+        access_in_core_reset(1'b1, REG_CTRL);
+        read_expect(REG_CTRL, 32'h0);
+        set_in_order(1'b1);
+        access_in_core_reset(1'b0, REG_CTRL);
+        read_expect(REG_CTRL, 32'h0);
+        set_in_order(1'b1);
+        pulse_reset(1'b1, 1'b1);
+        #100;
+        read_expect(REG_CTRL, 32'h0);
+        read_expect(REG_ID, ID_VALUE);
+        read_expect(REG_SCRATCH, 32'h0);
+
+        // Run the core clock slower than pclk
+        note("CTRL with clk at 12.5 ns");
+        set_clk_period(12.5);
+        write_expect(REG_CTRL, 32'h1, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h1);
+        write_expect(REG_CTRL, 32'hFFFFFFFE, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h0);
+        write_expect(REG_CTRL, 32'hFFFFFFFF, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h1);
+        read_expect(REG_ID, ID_VALUE);
+        write_expect(REG_CTRL, 32'h0, ACCESS_OK);
+        read_expect(REG_CTRL, 32'h0);
+        set_clk_period(nominal_period);
+    endtask
+
+    // Conflict runs in order
+
+    // Load the window, then run the groups back to back on it
+    task automatic run_workload_phase(output real group_cycles, output [31:0] conflicts, output [31:0] stalls);
+        start_phase(0);
+        if (phase_groups < 20) begin
+            fail("the workload case needs at least 20 groups");
+        end
+        allow_loads(1);
+        wait (load_index == 1);
+        allow_groups(phase_groups);
+        wait_results();
+        group_cycles = mean_group_cycles(4, phase_groups - 1);
+        read_ok(REG_CONFLICTS, conflicts);
+        read_ok(REG_STALLS, stalls);
+        read_expect(REG_GROUPS, phase_groups);
+        read_expect(REG_LOADS, 1);
+    endtask
+
+    task automatic test_in_order_workload();
+        real    group_cycles;
+        real    free_group_cycles;
+        reg [31:0] conflicts;
+        reg [31:0] stalls;
+        reg [31:0] free_conflicts;
+        reg [31:0] free_stalls;
+        set_in_order(1'b1);
+        run_workload_phase(group_cycles, conflicts, stalls);
+        $display("FIGURE in_order_group_cycles %0.2f", group_cycles);
+        $display("FIGURE in_order_conflicts %0d", conflicts);
+        $display("FIGURE in_order_stalls %0d", stalls);
+        if (group_cycles > GROUP_CYCLES_LIMIT) begin
+            fail($sformatf("the workload took %0.2f cycles a group in order, above the limit of %0.0f",
+                           group_cycles, GROUP_CYCLES_LIMIT));
+        end
+        read_expect(REG_CTRL, 32'h1);
+
+        // Repeat the run out of order after a core reset, which clears CTRL.
+        // The bit must change the schedule of a workload with conflicts, and
+        // the counters show that even where the group cycles stay the same.
+        pulse_reset(1'b1, 1'b0);
+        #100;
+        read_expect(REG_CTRL, 32'h0);
+        run_workload_phase(free_group_cycles, free_conflicts, free_stalls);
+        $display("FIGURE out_of_order_group_cycles %0.2f", free_group_cycles);
+        note($sformatf("CONFLICTS %0d in order and %0d out of order, STALLS %0d and %0d",
+                       conflicts, free_conflicts, stalls, free_stalls));
+        if (conflicts == free_conflicts && stalls == free_stalls && group_cycles == free_group_cycles) begin
+            fail("in_order changed neither CONFLICTS, STALLS nor the group cycles of the workload");
+        end
+    endtask
+
+    task automatic test_in_order_one_bank();
+        reg [31:0] conflicts;
+        reg [31:0] stalls;
+        start_phase(0);
+        set_in_order(1'b1);
+        allow_loads(1);
+        allow_groups(phase_groups);
+        wait_results();
+        read_ok(REG_CONFLICTS, conflicts);
+        read_ok(REG_STALLS, stalls);
+        note($sformatf("CONFLICTS %0d, STALLS %0d", conflicts, stalls));
+        if (conflicts == 0) begin
+            fail("CONFLICTS is 0 after groups whose keys all lie in one bank");
+        end
+        $display("FIGURE in_order_one_bank_group_cycles %0.2f", mean_group_cycles(1, phase_groups - 1));
+        read_expect(REG_CTRL, 32'h1);
+    endtask
+
+    // Run the worst case in order, then reordered after a core reset
+    task automatic test_in_order_worst();
+        real    group_cycles;
+        real    reordered_cycles;
+        reg [31:0] conflicts;
+        reg [31:0] stalls;
+        reg [31:0] reordered_conflicts;
+        reg [31:0] reordered_stalls;
+        set_in_order(1'b1);
+        run_workload_phase(group_cycles, conflicts, stalls);
+        $display("FIGURE in_order_worst_group_cycles %0.2f", group_cycles);
+        $display("FIGURE in_order_worst_conflicts %0d", conflicts);
+        $display("FIGURE in_order_worst_stalls %0d", stalls);
+        if (group_cycles > GROUP_CYCLES_LIMIT) begin
+            fail($sformatf("the worst case took %0.2f cycles a group in order, above the limit of %0.0f",
+                           group_cycles, GROUP_CYCLES_LIMIT));
+        end
+        if (conflicts == 0) begin
+            fail("CONFLICTS is 0 after the worst case in order");
+        end
+        read_expect(REG_CTRL, 32'h1);
+
+        pulse_reset(1'b1, 1'b0);
+        #100;
+        read_expect(REG_CTRL, 32'h0);
+        run_workload_phase(reordered_cycles, reordered_conflicts, reordered_stalls);
+        $display("FIGURE in_order_worst_reordered_group_cycles %0.2f", reordered_cycles);
+        $display("FIGURE in_order_worst_reordered_conflicts %0d", reordered_conflicts);
+        $display("FIGURE in_order_worst_reordered_stalls %0d", reordered_stalls);
+    endtask
+
+    // Write CTRL at random times, with random bits 31:1, until the last result
+    task automatic toggle_in_order(output integer writes);
+        reg [31:0] value;
+        writes = 0;
+        while (result_index < result_stop) begin
+            wait_cycles(random_range(0, 150));
+            value = random_word();
+            write_expect(REG_CTRL, value, ACCESS_OK);
+            writes = writes + 1;
+            if (random_below(4) == 0) begin
+                read_expect(REG_CTRL, {31'd0, value[0]});
+            end
+        end
+    endtask
+
+    task automatic test_in_order_toggle();
+        integer writes;
+        start_phase(0);
+        allow_loads(1);
+        allow_groups(phase_groups);
+
+        // Run the first half at full rate, and hold results back in random stretches after it
+        fork
+            toggle_in_order(writes);
+            begin
+                wait (result_index - result_base >= 16 * (phase_groups / 2));
+                note("res_ready held back from here");
+                query_gap = 20;
+                while (result_index < result_stop) begin
+                    if (random_below(2) == 0) begin
+                        ready_mode = READY_LOW;
+                    end else begin
+                        ready_mode = READY_RANDOM;
+                        ready_percent = random_range(10, 90);
+                    end
+                    wait_cycles(random_range(50, 600));
+                end
+                ready_mode = READY_HIGH;
+            end
+        join
+        wait_results();
+        note($sformatf("CTRL written %0d times while the groups ran", writes));
+        $display("FIGURE in_order_toggle_group_cycles %0.2f", mean_group_cycles(4, phase_groups / 2 - 1));
+        read_expect(REG_GROUPS, phase_groups);
+        read_expect(REG_LOADS, 1);
+    endtask
+
     // Watchdog
 
     task automatic watchdog();
@@ -1558,6 +1996,10 @@
         apb_setup_edge = -1;
         apb_end_ns = 0.0;
         bad_taken_ns = 0.0;
+        in_order_mode = 1'b0;
+        ctrl_known = 1'b1;
+        ctrl_value = 1'b0;
+        ctrl_resets = 0;
         for (index = 0; index < 8; index = index + 1) begin
             load_window[index] = 0;
             load_first_cycle[index] = -1;
@@ -1586,18 +2028,29 @@
         $display("[0.0 ns] %s: clk %0.4f ns, pclk %0.1f ns with phase %0.3f ns, seed %0d",
                  test_name, clk_period, pclk_period, pclk_phase, seed);
 
-        // Read the case
-        $readmemh($sformatf("tests/cases/%s.info.hex", test_name), info_mem);
+        // Read the case, which the in-order runs share with the runs they repeat
+        case (test_name)
+            "ctrl":                 case_name = "reset_access";
+            "in_order_workload":    case_name = "workload";
+            "in_order_one_bank":    case_name = "one_bank";
+            "in_order_toggle":      case_name = "workload";
+            "in_order_reset_core":  case_name = "reset_core";
+            "in_order_reset_apb":   case_name = "reset_apb";
+            "in_order_reset_both":  case_name = "reset_both";
+            "in_order_reset_access": case_name = "reset_access";
+            default:                case_name = test_name;
+        endcase
+        $readmemh($sformatf("tests/cases/%s.info.hex", case_name), info_mem);
         if (info_mem[0] < 1 || info_mem[0] > 4 || info_mem[1] > MAX_WINDOWS || info_mem[2] > MAX_GROUPS) begin
-            $display("BENCH FAIL: tests/cases/%s.info.hex is missing or out of range", test_name);
+            $display("BENCH FAIL: tests/cases/%s.info.hex is missing or out of range", case_name);
             $finish;
         end
         if (info_mem[1] > 0) begin
-            $readmemh($sformatf("tests/cases/%s.window.hex", test_name), window_mem);
+            $readmemh($sformatf("tests/cases/%s.window.hex", case_name), window_mem);
         end
         if (info_mem[2] > 0) begin
-            $readmemh($sformatf("tests/cases/%s.query.hex", test_name), query_mem);
-            $readmemh($sformatf("tests/cases/%s.result.hex", test_name), result_mem);
+            $readmemh($sformatf("tests/cases/%s.query.hex", case_name), query_mem);
+            $readmemh($sformatf("tests/cases/%s.result.hex", case_name), result_mem);
         end
 
         // Allow about three times the simulated time of a passing run
@@ -1608,6 +2061,15 @@
             "apb":           watchdog_ns = 60000.0;
             "reset_both":    watchdog_ns = 30000.0;
             "reset_access":  watchdog_ns = 80000.0;
+            "ctrl":                 watchdog_ns = 30000.0;
+            "in_order_workload":    watchdog_ns = 45000.0;
+            "in_order_one_bank":    watchdog_ns = 20000.0;
+            "in_order_toggle":      watchdog_ns = 40000.0;
+            "in_order_reset_core":  watchdog_ns = 20000.0;
+            "in_order_reset_apb":   watchdog_ns = 20000.0;
+            "in_order_reset_both":  watchdog_ns = 30000.0;
+            "in_order_reset_access": watchdog_ns = 140000.0;
+            "in_order_worst":       watchdog_ns = 45000.0;
             default:         watchdog_ns = 20000.0;
         endcase
         fork
@@ -1638,6 +2100,27 @@
             "reset_apb":     test_reset_apb();
             "reset_both":    test_reset_both();
             "reset_access":  test_reset_access();
+            "ctrl":          test_ctrl();
+            "in_order_workload": test_in_order_workload();
+            "in_order_one_bank": test_in_order_one_bank();
+            "in_order_toggle": test_in_order_toggle();
+            "in_order_worst": test_in_order_worst();
+            "in_order_reset_core": begin
+                in_order_mode = 1'b1;
+                test_reset_core();
+            end
+            "in_order_reset_apb": begin
+                in_order_mode = 1'b1;
+                test_reset_apb();
+            end
+            "in_order_reset_both": begin
+                in_order_mode = 1'b1;
+                test_reset_both();
+            end
+            "in_order_reset_access": begin
+                in_order_mode = 1'b1;
+                test_reset_access();
+            end
             default:         fail($sformatf("unknown test %s", test_name));
         endcase
 

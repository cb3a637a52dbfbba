ports-2: STATUS with ranked groups and APB access length around resets
======================================================================

Date 2026-12-26, on the sources of commit 1b209f6: revision 3, the RTL that
``make eco2-sources`` patches from ``eco/`` (unchanged since run
``ports-1``). Both runs are RTL runs in the simulator, without cell delays,
at the nominal clocks (``clk`` 0.9375 ns, ``pclk`` 10 ns), with the clock
gate's cell model from the kit. The two modules below were written for this
run, kept outside the repository, and are given here in full. The interface
(section Registers) took two corrections from them.

STATUS bit 7 with ranked groups
-------------------------------

The interface said that groups waiting for their window leave ``STATUS``
bit 7 clear. That holds for a group waiting for its window's sketch rows, but
not for one that has been ranked and waits for the KV rows. Its top-16 lists
wait in the gather scheduler, and the scheduler keeps its ``busy`` high
while it holds any group's lists (``busy_next`` in ``tka_gather``).

The module ``status_ranked`` sends two groups of window 0 with random
contents, the second with header bit 0 set, and no window beat. Then it
sends load 0's 32 sketch rows (addresses 1024 to 1055) and no KV row, and
reads ``STATUS`` every 160 ``clk`` cycles. ``KEYS_PER_CYCLE`` is set with
``-D KEYS=4`` or ``8``::

   `timescale 1ns/1ps
   module status_ranked;
   `ifndef KEYS
   `define KEYS 4
   `endif
       parameter W = `KEYS;
       reg clk = 0, pclk = 0, rst_n = 0, presetn = 0;
       reg q_valid = 0, win_valid = 0;
       reg [127:0] q_data = 0;
       reg [10:0] win_addr = 0;
       reg [255:0] win_data = 0;
       reg psel = 0, penable = 0, pwrite = 0;
       reg [11:0] paddr = 0;
       reg [31:0] pwdata = 0;
       wire [31:0] prdata;
       wire pready, pslverr, q_ready, win_ready, res_valid;
       wire [255:0] res_data;
       wire [63:0] res_side;
       wire [15:0] scan_out;
       integer cyc = 0, k, b, last_sketch_cycle = 0, first_busy = -1, first_gather_only = -1;
       reg [31:0] value;
       ulva_tka #(.KEYS_PER_CYCLE(W)) dut (.clk(clk), .rst_n(rst_n), .q_valid(q_valid), .q_ready(q_ready), .q_data(q_data),
           .win_valid(win_valid), .win_ready(win_ready), .win_addr(win_addr), .win_data(win_data),
           .res_valid(res_valid), .res_ready(1'b1), .res_data(res_data), .res_side(res_side),
           .pclk(pclk), .presetn(presetn), .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite),
           .apb_paddr(paddr), .apb_pwdata(pwdata), .apb_prdata(prdata), .apb_pready(pready),
           .apb_pslverr(pslverr), .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out));
       always #0.46875 clk = ~clk;
       initial begin #1.7; forever #5 pclk = ~pclk; end
       always @(posedge clk) cyc <= cyc + 1;
   
       // Unit busy flags behind STATUS bit 7
       wire est = dut.u_control.est_busy, sort = dut.u_control.sort_busy, gather = dut.u_control.gather_busy;
       wire qk = dut.u_control.qk_busy, pv = dut.u_control.pv_busy;
       always @(posedge clk) begin
           if (rst_n && first_busy < 0 && (est | sort | gather | qk | pv)) first_busy = cyc;
           if (rst_n && last_sketch_cycle > 0 && first_gather_only < 0 && gather && !(est | sort | qk | pv)) first_gather_only = cyc;
       end
   
       task read_status(input string when);
           @(posedge pclk); #1; psel = 1; penable = 0; pwrite = 0; paddr = 12'h004;
           @(posedge pclk); #1; penable = 1;
           while (!pready) begin @(posedge pclk); #1; end
           value = prdata;
           @(posedge pclk); #1; psel = 0; penable = 0;
           $display("STATUS %s: 0x%02h at clk cycle %0d (busy est %0d sort %0d gather %0d qk %0d pv %0d, ranked windows %0d)",
               when, value[7:0], cyc, est, sort, gather, qk, pv, dut.u_control.windows_ranked);
       endtask
   
       // Send one group of 18 beats with random contents
       task send_group(input reg last);
           for (b = 0; b < 18; b = b + 1) begin
               q_data = b == 0 ? {127'd0, last} : {$urandom, $urandom, $urandom, $urandom};
               q_valid = 1;
               @(posedge clk); while (!q_ready) @(posedge clk);
               #0.1;
           end
           q_valid = 0;
       endtask
   
       initial begin
           #100; rst_n = 1; presetn = 1; #200;
           @(posedge clk); #0.1;
           send_group(0);
           send_group(1);
           repeat (200) @(posedge clk);
           read_status("two groups, no window beat");
           @(posedge clk); #0.1;
           for (k = 0; k < 32; k = k + 1) begin
               win_addr = 1024 + k; win_data = {8{$urandom}}; win_valid = 1;
               @(posedge clk); while (!win_ready) @(posedge clk);
               #0.1;
           end
           win_valid = 0; last_sketch_cycle = cyc;
           $display("last sketch row at clk cycle %0d", cyc);
           for (k = 0; k < 16; k = k + 1) begin
               repeat (100) @(posedge clk);
               read_status($sformatf("%0d clk cycles after the sketch rows", cyc - last_sketch_cycle));
           end
           $display("first cycle with gather busy alone after the sketch rows: %0d (%0d after the last sketch row); results so far %0d",
               first_gather_only, first_gather_only - last_sketch_cycle, res_valid);
           $finish;
       end
   endmodule

.. list-table::
   :header-rows: 1

   * - ``STATUS``
     - ``KEYS_PER_CYCLE`` 4
     - 8
   * - two groups in, no window beat
     - 0x03
     - 0x03
   * - 99 to 418 cycles after the last sketch row (estimator, sorter and gather busy)
     - 0xA3
     - 0xA3 at 99 cycles
   * - from then on, up to 2,497 cycles (gather alone busy, both groups ranked)
     - 0xA3
     - 0xA3
   * - first cycle with the gather scheduler alone busy
     - 525 cycles after the last sketch row
     - 270

The register never read 0x23. The slots stay taken (bits 1:0) because a
slot is freed only once its group's last query row has been read, so bits
3:0 show the waiting groups either way. The interface's ``STATUS`` row now
says that a ranked group waiting for its KV rows sets bit 7.

APB access length around resets
-------------------------------

The interface gave five cycles, six when set straight behind another access,
and one more with a core reset. Two cases fall outside that.

* An access whose setup phase starts at the first ``pclk`` edge after
  ``presetn`` rises takes six cycles. ``presetn``'s release passes two
  synchronizer stages, so at the edge that ends the setup phase
  ``tka_ctl_apb`` is still in reset and takes the request one edge later,
  in the access phase. APB allows that wait state.
* A core reset can end an access sooner. An access refused in the access
  phase, because the core is in reset, ends with ``apb_pslverr`` after
  three cycles.

The module ``apb_reset_len`` drives ``ulva_tka`` alone with the streams
idle and counts each ``SCRATCH`` access from the edge at which its setup
phase starts to the edge that transfers it, as ``apb_len`` does in run
``ports-1``. Reads and writes alternate. The plusarg ``seed`` sets the
``pclk`` phase::

   `timescale 1ns/1ps
   module apb_reset_len;
       real P = 10.0, phase;
       reg clk = 0, pclk = 0, rst_n = 0, presetn = 0;
       reg psel = 0, penable = 0, pwrite = 0;
       reg [11:0] paddr = 0;
       reg [31:0] pwdata = 0, expect_data = 0;
       wire [31:0] prdata;
       wire pready, pslverr;
       wire q_ready, win_ready, res_valid;
       wire [255:0] res_data;
       wire [63:0] res_side;
       wire [15:0] scan_out;
       integer edges = 0, seed = 1;
       reg check_data = 1;
       ulva_tka dut (.clk(clk), .rst_n(rst_n), .q_valid(1'b0), .q_ready(q_ready), .q_data(128'd0),
           .win_valid(1'b0), .win_ready(win_ready), .win_addr(11'd0), .win_data(256'd0),
           .res_valid(res_valid), .res_ready(1'b1), .res_data(res_data), .res_side(res_side),
           .pclk(pclk), .presetn(presetn), .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite),
           .apb_paddr(paddr), .apb_pwdata(pwdata), .apb_prdata(prdata), .apb_pready(pready),
           .apb_pslverr(pslverr), .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out));
       always begin #(0.9375 / 2.0) clk = ~clk; end
       initial begin
           void'($value$plusargs("seed=%d", seed));
           phase = ($urandom(seed) % 1000) / 1000.0 * P;
           #(phase);
           forever begin #(P / 2.0) pclk = ~pclk; end
       end
       always @(posedge pclk) edges <= edges + 1;
   
       integer start_edge, len, k, n, offset_ps, low_ps, bad_data = 0;
       reg err;
       real rise_t;
       // length histograms: [kind][length], kinds 0 ok, 1 error
       integer after_rise[1:4][0:15];
       integer with_reset[0:1][0:1][0:15];
       integer held_reset[0:15];
   
       // One SCRATCH access, setup phase driven 1 ns after the edge at which it starts
       task access(input reg w, output integer length, output reg error);
           start_edge = edges;
           psel = 1; penable = 0; pwrite = w; paddr = 12'h00C; pwdata = $urandom;
           @(posedge pclk); #1; penable = 1;
           while (!pready && edges - start_edge < 300) begin @(posedge pclk); #1; end
           if (!pready) begin $display("RLEN HANG at %0t", $time); $finish; end
           error = pslverr;
           if (check_data && !w && !error && prdata !== expect_data) bad_data = bad_data + 1;
           if (w && !error) expect_data = pwdata;
           @(posedge pclk); #0.5; length = edges - start_edge;
           #1; psel = 0; penable = 0;
       endtask
   
       task print_histogram(input string name, input integer counts[0:15]);
           string line;
           line = "";
           for (n = 0; n < 16; n = n + 1) if (counts[n] > 0) line = {line, $sformatf(" %0d:%0d", n, counts[n])};
           $display("RLEN %s lengths (cycles:count)%s", name, line);
       endtask
   
       initial begin
           for (k = 1; k <= 4; k = k + 1) for (n = 0; n < 16; n = n + 1) after_rise[k][n] = 0;
           for (n = 0; n < 16; n = n + 1) begin
               held_reset[n] = 0;
               with_reset[0][0][n] = 0; with_reset[0][1][n] = 0; with_reset[1][0][n] = 0; with_reset[1][1][n] = 0;
           end
           #100; rst_n = 1; presetn = 1; #300;
   
           // presetn low for 40 to 50 ns, then an access whose setup phase starts
           // at the k-th rising pclk edge after the rise
           if (!$test$plusargs("pulses_only")) for (k = 1; k <= 4; k = k + 1) begin
               for (low_ps = 40000; low_ps <= 50000; low_ps = low_ps + 250) begin
                   for (offset_ps = 0; offset_ps < 10000; offset_ps = offset_ps + 1000) begin
                       @(posedge pclk); #(1 + offset_ps / 1000.0);
                       presetn = 0; #(low_ps / 1000.0); presetn = 1; rise_t = $realtime;
                       repeat (k) @(posedge pclk);
                       #1; access(n % 2, len, err); n = n + 1;
                       if (err) $display("RLEN error after presetn rise, k %0d", k);
                       after_rise[k][len] = after_rise[k][len] + 1;
                       #30;
                   end
               end
           end
           for (k = 1; k <= 4; k = k + 1) print_histogram($sformatf("presetn rise, setup at edge %0d after it:", k), after_rise[k]);
   
           // rst_n held low: every access is refused
           check_data = 0;
           rst_n = 0; #100;
           for (k = 0; k < 200; k = k + 1) begin
               @(posedge pclk); #1;
               if (k % 2) begin access(0, len, err); #($urandom % 3 * 10.0); end
               else begin access(1, len, err); access(0, len, err); end
               if (!err) $display("RLEN access completed while rst_n was low");
               held_reset[len] = held_reset[len] + 1;
           end
           rst_n = 1; #300;
           print_histogram("rst_n held low, refused:", held_reset);
   
           // rst_n pulsed for 40 ns, falling at each 0.25 ns from 60 ns before to
           // 40 ns after the edge at which the setup phase starts: an access
           // after idle cycles (0), and the second of two back to back (1)
           check_data = 0;
           for (offset_ps = -60000; offset_ps < 40000; offset_ps = offset_ps + 250) begin
               if (offset_ps % 10000 == 0) $display("RLEN progress: offset %0d ns at %0t", offset_ps / 1000, $time);
               for (k = 0; k < 2; k = k + 1) begin
                   @(posedge pclk); #1;
                   fork
                       begin
                           repeat (7) @(posedge pclk);
                           #1;
                           if (k == 1) access(1, len, err);
                           access(0, len, err);
                       end
                       begin #(69.001 + offset_ps / 1000.0 + (k == 1 ? 50 : 0)); rst_n = 0; #40; rst_n = 1; end
                   join
                   with_reset[k][err][len] = with_reset[k][err][len] + 1;
                   #150;
               end
           end
           print_histogram("rst_n pulse, after an idle cycle, completed:", with_reset[0][0]);
           print_histogram("rst_n pulse, after an idle cycle, refused:", with_reset[0][1]);
           print_histogram("rst_n pulse, behind another access, completed:", with_reset[1][0]);
           print_histogram("rst_n pulse, behind another access, refused:", with_reset[1][1]);
           $display("RLEN reads returning other data than the last completed write: %0d", bad_data);
           $finish;
       end
   endmodule

Seeds 1 to 4 gave the same histograms except for a few counts in the
``rst_n`` pulse sweep (the ranges below cover all four). Every run exited
0, and no completed read returned other data than the last completed write.

.. list-table::
   :header-rows: 1

   * - Case
     - Accesses per seed
     - Length in ``pclk`` cycles
   * - ``presetn`` low 40 to 50 ns, setup phase at the first edge after the rise
     - 410
     - 6 (all)
   * - the same, setup phase at the second, third or fourth edge
     - 410 each
     - 5 (all)
   * - ``rst_n`` held low, refused
     - 200
     - 3 (all)
   * - ``rst_n`` pulse, after idle cycles, completed
     - 193 to 195
     - 5 or 6
   * - ``rst_n`` pulse, after idle cycles, refused
     - 205 to 207
     - 3 (119 to 121), 4, 5 or 6
   * - ``rst_n`` pulse, straight behind another access, completed
     - 156 to 158
     - 6, and 5 in up to 3
   * - ``rst_n`` pulse, straight behind another access, refused
     - 242 to 244
     - 3, 5, 6 or 7

The few accesses straight behind another that completed in five cycles
followed one that had ended with ``apb_pslverr``. A copy of the module that
also prints the first access's length and response showed this for all six
at seeds 2 to 4. So a core reset that meets an access ends it between three
cycles and one cycle more than it would take otherwise. The interface now gives the six
cycles after ``presetn`` rises and says that a core reset can end an access
sooner or add one cycle to it. The 8C + 9P bound at other clock ratios is
unchanged.

Not run: these cases at other clock ratios, ``presetn`` held low for more
than 50 ns, and any gate-level run. The testbench was not changed and does
not check either statement.

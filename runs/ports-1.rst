ports-1: latency, APB access length and STATUS at the ports
===========================================================

Date 2026-12-26, on the sources of commit b132109: revision 3, the RTL and
bench that ``make eco2-sources`` patches from ``eco/``. Every run is an RTL
run in the simulator, without cell delays, at the nominal clocks (``clk``
0.9375 ns, ``pclk`` 10 ns) unless a row says otherwise. ``KEYS_PER_CYCLE``
8 was run by changing the default of ``rtl/ulva_tka.v`` in a copy of the
patched sources; nothing else was changed. The two measurement modules
below were written for this run, kept outside the repository, and are
given here in full. The figures that the Ulva-TKA interface takes from this
run are in sections Result stream (latency) and Registers (access length).

Latency and STATUS
------------------

The bench (``tb/tb_ulva_tka.sv``) ran with the module ``probe`` as a second
top. It logs the cycle of each group's header and last query beat and of
each group's first result beat, and counts the cycles in which the engine
holds a group (its header transferred three or more cycles earlier, and its
16th result beat not yet) while ``STATUS`` bits 7 and 3:0 read 0::

   module probe;
       integer cyc = 0;
       integer qbeats = 0, rbeats = 0, headers = 0, done = 0, zero_status = 0;
       wire [7:0] status = {tb_ulva_tka.dut.u_control.engine_busy, 3'b0, tb_ulva_tka.dut.u_control.slots_taken};
       integer header_cycle = 0;
       always @(posedge tb_ulva_tka.clk) begin
           cyc = cyc + 1;
           if (tb_ulva_tka.q_valid && tb_ulva_tka.q_ready) begin
               if (qbeats % 18 == 0) begin headers = headers + 1; header_cycle = cyc; end
               if (qbeats % 18 == 0 || qbeats % 18 == 17) $display("PROBE Q %0d beat %0d cycle %0d", qbeats / 18, qbeats % 18, cyc);
               qbeats = qbeats + 1;
           end
           if (tb_ulva_tka.res_valid && tb_ulva_tka.res_ready) begin
               if (rbeats % 16 == 0) $display("PROBE R %0d first cycle %0d", rbeats / 16, cyc);
               rbeats = rbeats + 1;
               if (rbeats % 16 == 0) done = done + 1;
           end
           if (tb_ulva_tka.rst_n && headers > done && status == 8'd0 && cyc - header_cycle > 2) begin
               zero_status = zero_status + 1;
               if (zero_status < 5) $display("PROBE STATUS 0 with %0d headers and %0d done at cycle %0d", headers, done, cyc);
           end
       end
       final $display("PROBE END headers %0d done %0d zero_status_cycles %0d", headers, done, zero_status);
   endmodule

Runs ``conflict_free``, ``workload``, ``fp8_extremes``, ``in_order_worst``,
``backpressure``, ``windows``, ``one_bank`` and ``ties``, each at
``KEYS_PER_CYCLE`` 4 and 8: all 16 ended with ``BENCH PASS``, and the
probe counted 0 cycles with a group held and ``STATUS`` bits 7 and 3:0 at 0.

The latency is read from the first group of the runs that send it after the
window load has ended, with its 18 beats back to back and ``res_ready``
high, so that group meets an idle engine with its window loaded. From the
``clk`` edge that transfers its last query beat to the edge that transfers
its first result beat:

.. list-table::
   :header-rows: 1

   * - Run
     - ``KEYS_PER_CYCLE`` 4
     - 8
   * - ``conflict_free``, ``workload``, ``fp8_extremes``, ``in_order_worst``
     - 418 cycles
     - 291 cycles

(From the header beat: 435 and 308 cycles.) The other four runs send their
first group before the load, so it waits for its window. To see whether the
keys change the latency, the run ``conflict_free``, which sends one load and
then the groups, was run again on the committed cases of ``one_bank`` (all
keys in one bank), ``ties``, ``in_order_worst``, ``windows``,
``backpressure`` and ``apb``, at both widths: the first group's latency was
418 and 291 cycles in all 12. These runs check results against their own
case, but the run's 256-cycle check does not fit those cases: it failed for
``one_bank`` and ``apb`` (too few groups for its mean), and ``windows``
stopped at its watchdog waiting for a second load that the run does not
send. The first group of each had left before either.

APB access length
-----------------

The module ``apb_len`` drives ``ulva_tka`` alone, with the streams idle,
and counts the ``pclk`` cycles of each access from the edge at which its
setup phase starts to the edge that transfers it. Plusargs set the
``clk`` period C, the ``pclk`` period P, the seed of the ``pclk`` phase and
``plain``, which leaves out the reset sweeps::

   `timescale 1ns/1ps
   module apb_len;
       real C = 0.9375, P = 10.0, phase;
       reg clk = 0, pclk = 0, rst_n = 0, presetn = 0;
       reg psel = 0, penable = 0, pwrite = 0;
       reg [11:0] paddr = 0;
       reg [31:0] pwdata = 0;
       wire [31:0] prdata;
       wire pready, pslverr;
       wire q_ready, win_ready, res_valid;
       wire [255:0] res_data;
       wire [63:0] res_side;
       wire [15:0] scan_out;
       integer edges = 0;
       integer seed = 1;
       ulva_tka dut (.clk(clk), .rst_n(rst_n), .q_valid(1'b0), .q_ready(q_ready), .q_data(128'd0),
           .win_valid(1'b0), .win_ready(win_ready), .win_addr(11'd0), .win_data(256'd0),
           .res_valid(res_valid), .res_ready(1'b1), .res_data(res_data), .res_side(res_side),
           .pclk(pclk), .presetn(presetn), .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite),
           .apb_paddr(paddr), .apb_pwdata(pwdata), .apb_prdata(prdata), .apb_pready(pready),
           .apb_pslverr(pslverr), .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out));
       always begin #(C / 2.0) clk = ~clk; end
       initial begin
           void'($value$plusargs("C=%f", C));
           void'($value$plusargs("P=%f", P));
           void'($value$plusargs("seed=%d", seed));
           phase = ($urandom(seed) % 1000) / 1000.0 * P;
           #(phase);
           forever begin #(P / 2.0) pclk = ~pclk; end
       end
       always @(posedge pclk) edges <= edges + 1;
       integer max_rst_b2b = 0, max_rst_iso = 0, err_iso = 0, err_b2b = 0;
       integer max_iso = 0, min_iso = 999, max_b2b = 0, min_b2b = 999, errors = 0, oks = 0;
       integer start_edge, len, k, gap, delay_ps;
       reg err;
       integer fall_edges, ready_after_fall = 0, last_ready_edge = 0;
       real release_t, start_t, last_err_start = 0;
       // One access. The setup phase is driven 1 ns after the edge at which it starts.
       task access(input reg w, output integer length, output reg error);
           start_edge = edges; start_t = $realtime - 1;
           psel = 1; penable = 0; pwrite = w; paddr = 12'h00C; pwdata = $urandom;
           @(posedge pclk); #1; penable = 1;
           while (!pready && edges - start_edge < 300) begin @(posedge pclk); #1; end
           if (!pready) begin $display("APBLEN HANG at %0t", $time); $finish; end
           // pready is high in this cycle, so the transfer is at the next edge
           error = pslverr;
           @(posedge pclk); #0.5; length = edges - start_edge;
           #1; psel = 0; penable = 0;
       endtask

       initial begin
           #(100 + 60 * C); rst_n = 1; presetn = 1; #(200 + 20 * C);
           @(posedge pclk); #1;
           for (k = 0; k < 400; k = k + 1) begin
               // isolated: at least one idle cycle before the setup phase
               gap = 1 + $urandom % 3;
               repeat (gap - 1) begin @(posedge pclk); #1; end
               #($urandom % 1000 / 1000.0 * C);
               @(posedge pclk); #1;
               access(k % 2, len, err);
               if (len > max_iso) max_iso = len; if (len < min_iso) min_iso = len;
               // back to back: the next setup phase starts at the edge that ended this access
               access(~k % 2, len, err);
               if (len > max_b2b) max_b2b = len; if (len < min_b2b) min_b2b = len;
               if (err) errors = errors + 1;
           end
           if (!$test$plusargs("plain")) begin
           // core reset during an access, at each 0.1 ns offset after the setup phase starts
           for (delay_ps = 0; delay_ps < 20000; delay_ps = delay_ps + 100) begin
               @(posedge pclk); #1;
               fork
                   begin access(1, len, err); end
                   begin #(delay_ps / 1000.0 + 0.001); rst_n = 0; #40; rst_n = 1; end
               join
               if (len > max_rst_iso) max_rst_iso = len;
               if (err) err_iso = err_iso + 1; else oks = oks + 1;
               #100;
               // back to back after an access that ends normally
               @(posedge pclk); #1;
               access(0, len, err);
               fork
                   begin access(1, len, err); end
                   begin #(delay_ps / 1000.0 + 0.001); rst_n = 0; #40; rst_n = 1; end
               join
               if (len > max_rst_b2b) max_rst_b2b = len;
               if (err) err_b2b = err_b2b + 1; else oks = oks + 1;
               #100;
           end
           // presetn falling during an access: the last pclk edge after the fall that
           // still leaves apb_pready high
           for (delay_ps = 0; delay_ps < 80000; delay_ps = delay_ps + 250) begin
               @(posedge pclk); #1;
               fork
                   begin : one_access
                       start_edge = edges;
                       psel = 1; penable = 0; pwrite = 1; paddr = 12'h00C; pwdata = $urandom;
                       @(posedge pclk); #1; penable = 1;
                       while (!pready && presetn && edges - start_edge < 300) begin @(posedge pclk); #1; end
                   end
                   begin
                       #(delay_ps / 1000.0 + 0.001); presetn = 0; fall_edges = edges;
                       repeat (6) begin
                           @(posedge pclk); #1;
                           if (pready) begin
                               ready_after_fall = ready_after_fall + 1;
                               if (edges - fall_edges > last_ready_edge) last_ready_edge = edges - fall_edges;
                           end
                       end
                       #1; psel = 0; penable = 0; #40; presetn = 1;
                   end
               join
               #50;
           end
           // accesses that start k pclk edges after rst_n rises
           for (k = 0; k < 8; k = k + 1) begin
               for (gap = 0; gap < 40; gap = gap + 1) begin
                   @(posedge pclk); #(1 + gap * 0.25);
                   rst_n = 0; #40; rst_n = 1; release_t = $realtime;
                   repeat (k) @(posedge pclk); #1;
                   access(0, len, err);
                   if (err && (start_t - release_t) > last_err_start) last_err_start = start_t - release_t;
                   #200;
               end
           end
           end
           $display("APBLEN presetn: apb_pready high after the fall in %0d cycles, the latest after edge %0d; latest error start after rst_n rises %0.3f ns",
               ready_after_fall, last_ready_edge, last_err_start);
           $display("APBLEN C=%0.4f P=%0.2f isolated %0d..%0d back_to_back %0d..%0d with a core reset: isolated max %0d (%0d errors), back to back max %0d (%0d errors), %0d ok; errors in plain accesses %0d",
               C, P, min_iso, max_iso, min_b2b, max_b2b, max_rst_iso, err_iso, max_rst_b2b, err_b2b, oks, errors);
           $finish;
       end
   endmodule

Results, with ``SCRATCH`` written and read in turn (400 accesses after an
idle cycle or more, and 400 set straight behind them), the setup phase
included:

.. list-table::
   :header-rows: 1

   * - C, P (ns)
     - After an idle cycle
     - Setup phase at the edge that ends the previous access
     - 8C + 9P, in ``pclk`` cycles
   * - 0.9375, 10 (seeds 1 to 4)
     - 5
     - 6
     - 9
   * - 0.9375, 30
     - 5
     - 6
     - 9
   * - 5, 10
     - 6 to 7
     - 8
     - 13
   * - 10, 10
     - 7 to 9
     - 10
     - 17
   * - 20, 10
     - 10 to 15
     - 16
     - 25
   * - 3, 2
     - 8 to 11
     - 12
     - 21

No access ended with ``apb_pslverr``. Where C is not far below P, an access
after one to three idle cycles can still wait for the previous access's
acknowledge to fall, hence the ranges. The simulator never resolves a
synchronizer late, so these runs show the lengths without that cycle; the
bound 8C + 9P that the interface gives adds it for each crossing and
follows from the design (``tka_ctl_apb``, ``tka_ctl_regs``), and no run
came near it. The runs at C = 5, 10, 20 and 3 ns exit 1: an RTL assertion
that leaves out only the first few nanoseconds fired at start-up, on the first ``clk``
edges before the synchronized reset reached the branch enables. The bench
itself changes the ``clk`` period only after its reset.

With the reset sweeps, at the nominal clocks, four seeds:

* ``rst_n`` pulsed for 40 ns at each 0.1 ns from 0 to 20 ns after the
  setup phase starts, once after an idle cycle and once with the setup
  phase at the end of the previous access: the longest accesses took 6 and
  7 cycles, ending with ``apb_pslverr`` in 85 to 87 and 179 to 182 of 200
  accesses each, and normally in the rest.
* ``presetn`` falling at each 0.25 ns over 80 ns from the start of a
  ``SCRATCH`` write: ``apb_pready`` was high after the fall in 84 of the 320
  accesses, never later than in the cycle after the second ``pclk`` edge
  that follows the fall.
* Accesses started 0 to 7 ``pclk`` edges after ``rst_n`` rose, at 40
  offsets each: the latest that ended with ``apb_pslverr`` started 2.25 to
  2.5 ns after the rise. The interface's 40 ns bound also covers the
  ``pclk`` phase and a late synchronizer.

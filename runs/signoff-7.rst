signoff-7: the closure layout signed off from a clean clone
===========================================================

A fresh clone of commit bbf1e8d ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, then ``make clock-report``, ``make handoff`` and
``make picture``, in 26 minutes. The final DEF is byte-identical to that of
c1 (runs/closure-1.rst). The sign-off command passed every check, and five of
the six own checks passed. The sorter wirelength check failed on 39 nets, as
listed in ``signoff/pending``, so the block is not signed off.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 348 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  clocks       16 of 16 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulva_tka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  utilization: 48.9% of the core in cells and macros, from 46.0% at the floorplan
   PASS  SLVT share: 4454 of 81169 standard cells are SLVT, 5.5% (limit 28%)
   PASS  scan shift: 16 chains of 82, 1126, 1126, 1127, ... flops, every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets
   PASS  power ratio: standard-cell idle power 2.1845 mW is 5.7% of full-load 38.6433 mW at TT (limit 15%)
   FAIL  sorter wirelength: 39 of 5373 sorter nets above 1.3 times their Steiner length (worst 3.58);
         aggregate 31747 um routed against 30944 um Steiner, ratio 1.026

Worst paths
-----------

From the sign-off timing reports, with the extracted parasitics:

.. code-block:: text

   signoff-5, func and shift, SS setup: win_data[136] -> u_control.u_window.u_skid.pin_data[136]
       arrival 1229.7 ps, required 1248.8 ps, slack +19.1 ps
   signoff-5, func and shift, FF hold: u_control.u_window.write_data[209] -> g_kv[0].u_kv_bank.u_macro
       arrival 296.1 ps, required 293.5 ps, slack +2.6 ps
   signoff-5, shift, SS setup: scan_in[5] -> u_qk.u_softmax.scores[8][36], slack +2677.5 ps

   signoff-7, func, SS setup: u_estimator.head_sketch[27] -> u_estimator.set_scores[42]
       arrival 1208.8 ps, required 1246.3 ps, slack +37.5 ps
   signoff-7, func and shift, FF hold: apb_paddr[4] -> u_control.u_apb.req_addr[4]
       arrival 81.3 ps, required 75.3 ps, slack +6.0 ps
   signoff-7, shift, SS setup: scan_in[15] -> u_control.u_window.u_skid.pin_data[105], slack +2634.9 ps

The worst hold path no longer ends at a KV bank.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-7
   * - Hold buffers in the final layout
     - 13,171
     - 6,346
   * - Pins that hold-buffer chains end at: scan inputs, data inputs, macros, others
     - 6,991, 1,713, 319, 547
     - 1,195, 1,830, 274, 365
   * - Scan neighbours on one clock net
     - 4,485 of 16,933
     - 14,286 of 16,846
   * - Hold at FF, func and shift
     - +2.6 ps
     - +6.0 ps
   * - Setup at SS, func
     - +19.1 ps
     - +37.5 ps
   * - Standard cells placed
     - 88,107
     - 81,169
   * - Standard-cell area
     - 13,719.8 um2
     - 13,502.1 um2
   * - Standard-cell power at TT, full load
     - 35.13 mW (clock 10.68)
     - 38.64 mW (clock 14.68)
   * - Standard-cell power at TT, idle
     - 1.84 mW (clock 1.00)
     - 2.18 mW (clock 1.35)
   * - Clock skew, all ``clk`` branches, SS and FF (clock report)
     - 39.4 ps, 26.9 ps
     - 50.7 ps, 35.8 ps
   * - Clock skew in the sign-off clocks check
     - 39 ps
     - 51 ps
   * - Port registers against the mean clock arrival
     - within 16.6 ps
     - within 22.4 ps
   * - Sorter nets above 1.3 times their Steiner length
     - 43 (worst 2.45)
     - 39 (worst 3.58)
   * - Static IR drop at SS
     - 12.0 mV (1.90%)
     - 12.0 mV (1.91%)

The signoff-5 column's power figures come from its own power check, and its
clock skews from ``scripts/clock_report.tcl`` run on its final DEF and
parasitics.

The new tree costs clock power. Its leaves are BUFx4 and larger where the
stock tree used 2,048 BUFx2 and BUFx3, and the clock network rose from 10.7
to 14.7 mW at TT under full load, more than the 6,825 hold buffers that
left the data nets saved. The skew between the unit branches also grew: the
PV and QK branches arrive 9 to 28 ps ahead of the sorter's at SS. Both
branches' neighbours hold without buffers now, and both the hold and the
setup slack grew, but a tree of smaller leaf buffers balanced across the
branches was not tried.

What went unchecked
-------------------

``signoff run --release`` ran on this layout afterwards (runs/release-1.rst). The
sorter wirelength item stays open, with its three attempts in
runs/closure-1.rst.

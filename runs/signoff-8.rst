signoff-8: first whole sign-off of the west-shifted spine
=========================================================

``make signoff THREADS=8`` from a clean clone of commit f7aa70b, with an
empty home folder, in 33 minutes. It built the floorplan of closure-2
(spine 28 um from the west edge, sorter, estimator and PV fenced), the hold
ECO stage and the joined macro supply pins.

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst hold19657/Y 0.3847 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.056147 ns (at most 0.046875),
              u_pv.side[48]$_DFFE_PP_/CLK at 0.4296, mean 0.3735; 2 of 752 port registers over
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       22 of 25 items passed
   SIGNOFF FAIL ulva_tka (not signed off): 26 passed; failed: clocks, electrical, record

Own checks: utilization 49.4%, SLVT 7.3%, scan shift, four-state reset and
idle power (5.2%) passed; the sorter wirelength check failed on 14 of 5,653
nets (worst 1.63, aggregate 1.008).

Causes and fixes
----------------

* Electrical. The ECO's hold repair put a drive-2 buffer at two window write
  registers whose nets run from the KV channel to bank 3 and on to the
  sketch RAM in the north-east corner. The ECO now runs the design repair
  after the hold repair and stops on any pin over its slew or capacitance
  limit (commit a4eaade).
* Clocks. The result port registers stand at the far end of the PV branch,
  and those behind a clock gate sit one level deeper, under the gate's
  subtree root. The clock tree stage now sizes their leaf buffers up to
  BUFx8 and takes out that root. Sizing alone brought the worst to 47.2 ps
  (so-t2, ``signoff run --only clocks,slack,electrical``).
* Record. Cell area (13,794 against 13,502 um2), power (104.4 against
  102.1 mW) and wire length (787,204 against 631,792 um) moved with the new
  floorplan, as they must; the figures are recorded again with the release
  run.

Clock power
-----------

The project's own power analysis gave the clock network 16.1 mW at TT in
the full-load window, against 14.7 mW in release 1.0. 2,142 of the tree's
buffers are BUFx12f roots of the small clock nets below synthesis' clock
gates. With BUFx6f roots the same analysis on the flow's parasitics gave
14.1 mW, and the flow now roots every clock net on a BUFx6f (commit 4aaac55).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - signoff-8
   * - Setup at SS / hold at FF
     - +37.5 / +6.0 ps
     - +42.5 / +4.4 ps
   * - Static IR drop at SS
     - 12.0 mV (1.91%)
     - 11.6 mV (1.84%)
   * - Placed cells, cell area
     - 81,169, 13,502 um2
     - 84,254, 13,794 um2
   * - Wire length
     - 631,792 um
     - 787,204 um
   * - Power at SS
     - 102.1 mW
     - 104.4 mW
   * - Sorter nets above 1.3
     - 39 (worst 3.58)
     - 14 (worst 1.63)

signoff-3: the KV gap and the last whole run before the pending row went
=========================================================================

The banks of each KV column were placed two tracks (96 nm) apart (commit
d726e18), and ``make signoff BUILD_DIR=build/flow-final2
SIGNOFF_OUT=build/signoff/full3`` rebuilt the block from synthesis in a clean
build folder, signed it off whole and ran the own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 324 s
   PASS  rtl          7 of 7 items passed, 522 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  clocks       16 of 16 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  mutants      2 of 2 items passed, 1420 s
   FAIL  routing      6 of 7 items passed, 1060 s
         fail pending/rules/Metal_Spacing/M4: nothing fails under the pending
         row ulva_tka:routing:rules/Metal_Spacing/M4: remove the row
   SIGNOFF FAIL ulva_tka (not signed off): 28 passed; failed: routing

The router left no marker, so the only failure was the pending row itself,
which sign-off requires to be removed once nothing fails under it. It was
removed at commit 2480f7c, and the same layout was signed off again as
signoff-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Setup slack, SS
     - +35.5 ps
     - +19.1 ps
   * - Hold slack, FF
     - +3.6 ps
     - +2.6 ps
   * - Router markers
     - 2
     - 0
   * - Static drop, worst rail
     - 12.0 mV (1.90%)
     - 12.0 mV (1.90%)
   * - Clock skew, port skew
     - 45 ps, 20 ps
     - 39 ps, 17 ps
   * - Cells, cell area
     - 87,472, 13,645 um2
     - 88,107, 13,720 um2

The own checks on this layout:

.. code-block:: text

   PASS  utilization: 49.2% of the core in cells and macros, from 46.0% at the floorplan
   PASS  SLVT share: 4700 of 88107 standard cells are SLVT, 5.3% (limit 28%)
   PASS  scan shift: 16 chains of 82, 1126, 1126, 1127, ... flops, every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets
   PASS  power ratio: standard-cell idle power 1.8412 mW is 5.2% of full-load 35.1341 mW at TT (limit 15%)
   PASS  sorter wirelength: 31065 um routed against 30136 um Steiner over 5424 nets, ratio 1.031 (limit 1.3); 43 nets above 1.3 alone

Setup slack fell by 16 ps from signoff-2, within the 2% of the period that
the record check allows. Its paths were not compared. The hold margin at FF
is the thinnest, at 2.6 ps.

signoff-5: make signoff from a clean checkout
=============================================

A fresh clone of commit 5057fdc ran ``make signoff THREADS=8`` and then
``make handoff``: synthesis to GDS, the whole sign-off, the own checks and
the hand-off views, in about 28 minutes. The final DEF came out
byte-identical to that of final-2, so the flow repeats exactly.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 317 s
   PASS  rtl          7 of 7 items passed, 910 s
   PASS  ir           2 of 2 items passed, 1085 s
   PASS  clocks       16 of 16 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 1319 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ulva_tka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  utilization: 49.2% of the core in cells and macros, from 46.0% at the floorplan
   PASS  SLVT share: 4700 of 88107 standard cells are SLVT, 5.3% (limit 28%)
   PASS  scan shift: 16 chains of 82, 1126, 1126, 1127, ... flops, every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets
   PASS  power ratio: standard-cell idle power 1.8412 mW is 5.2% of full-load 35.1341 mW at TT (limit 15%)
   PASS  sorter wirelength: 31065 um routed against 30136 um Steiner over 5424 nets, ratio 1.031 (limit 1.3); 43 nets above 1.3 alone

The record check compared the run's figures with ``runs/signoff.csv`` from
signoff-4 and found them within 2%. ``make handoff`` wrote the GDS, the
netlist, the abstract LEF, Liberty and SPEF for SS, TT and FF, and the SDC.

signoff-4: whole sign-off with nothing pending
==============================================

The layout of final-2 (commit d726e18, ``build/flow-final2``) was signed off
whole again at commit 2480f7c, which only removed the pending row that
signoff-3 reported as stale. The run wrote its figures to
``runs/signoff.csv`` (``--record``), so its own record check was not
applicable.

.. code-block:: text

   signoff run signoff/ulva_tka.toml -j 8 --out build/signoff/full4 -D flow=build/flow-final2 --record

   PASS  crossings    8 of 8 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  rtl          7 of 7 items passed, 502 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  clocks       16 of 16 items passed, 1091 s
   PASS  routing      6 of 6 items passed, 1128 s
   PASS  gatesim      24 of 24 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1395 s
   SIGNOFF PASS ulva_tka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of signoff-3: setup +19.1 ps at SS, hold +2.6 ps at
FF, static drop 12.0 mV (1.90%), clock skew 39 ps, port registers within
16.6 ps of the mean arrival, clock slew 29 ps at TT, no router marker, no DRC
marker, 88,107 cells. The own checks on this layout passed in the
``make signoff`` run of signoff-3.

While this run was in progress, a ``make equivalence`` with another thread
count redid synthesis, floorplan and placement in the same build folder. The
new ``synth.v`` is byte-identical to the one built at 6 threads in a clean
clone of commit 6335fac, and the run had read the netlist and the final
layout before that, so the result stands. The build folder's clock tree and
later stages were not redone.

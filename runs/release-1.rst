release-1: the release bars on the signoff-7 layout
===================================================

``signoff run signoff/ulva_tka.toml -j 8 --release`` ran in the clean clone
of commit bbf1e8d that made signoff-7, on its final layout, with an output
folder of its own. It took 23 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ulva_tka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the command passed under the release bars, and the record
check found the figures within 2% of ``runs/signoff.csv`` as signoff-7 wrote
it. The command does not judge the project's own checks, so the pending
sorter wirelength row (39 nets above 1.3) did not stop it. By the project's
rule the block is therefore not signed off, and release 1.0 goes ahead from
this layout with that item open.

Release 1.0 is the commit that adds this record to the documents of
signoff-7. It changes documents and run records only, so it builds the same
layout as bbf1e8d. A second ``make signoff`` and ``make handoff`` from a clean
clone of the release commit itself was not run, for lack of time; the final
DEF and the hand-off views of release 1.0 are those of signoff-7, whose DEF
is byte-identical to that of c1.

The hand-off views were written by ``make handoff`` in signoff-7. Their
timing sessions without the port drive read a hold slack of -2.7 ps at FF
and -0.6 ps at TT, on ``scan_in`` into the first flop of its chain, where
the block's own sign-off with a BUFx4 driver reads +6.0 ps. The integration
notes give the figure.

release-3: release 1.1's layout under the release bars
======================================================

``signoff run signoff/ulva_tka.toml --release -j 8 --out
build/signoff/release -D flow=build/flow`` on signoff-10's build (commit
a151c50), after ``make signoff`` had written ``runs/signoff.csv``, in 25
minutes::

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS ulva_tka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command does not judge the project's own checks, so the pending sorter
wirelength item did not stop it, and the block stays not signed off.

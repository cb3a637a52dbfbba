release-4 and release-5: both revisions under the release bars
==============================================================

``signoff run CONFIG --release`` on signoff-11's build in the clean clone of
commit 66d5aa9, after ``make signoff`` had written ``runs/signoff.csv``:
release-4 with ``signoff/ulva_tka.toml`` (``-j 6``, 63 minutes beside the
revision 2 sign-off) and release-5 with ``signoff/ulva_tka_eco1.toml``
(``-j 8``), whose clone had the pending row of revision 2's goal pulled in
first.

Release 1.1 (release-4)::

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS ulva_tka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone, which holds no lock to
compare with; ``signoff lock`` in the working tree passed.

Revision 2 (release-5) had not ended when the release commit was made. The
checks that it had finished all passed::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed

Its goals check must fail on the rerouted nets (219 against 213), which is
pending, so revision 2 does not pass the release bars. No verdict of this
run is recorded here.

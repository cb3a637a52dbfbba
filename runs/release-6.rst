release-6 and release-7: both revisions under the release bars
==============================================================

``signoff run CONFIG --release`` on signoff-12's build in the clean clone of
commit b01dabd, with an empty home folder: release-6 with
``signoff/ulva_tka_eco1.toml`` (``-j 8``, 67 minutes beside ``make
signoff``) and release-7 with ``signoff/ulva_tka.toml`` (``-j 8``).

Revision 2 (release-6)::

   PASS  frozen       7 of 7 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       29 of 29 items passed
   SIGNOFF PASS ulva_tka_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its goals: cells moved 0 (at most 0), cells added 76 (at most 76), nets
rerouted 213 (at most 213). Setup at SS +14.1 ps, hold at FF +2.6 ps.

Release 1.1 (release-7)::

   PASS  record       25 of 25 items passed
   SIGNOFF PASS ulva_tka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's shared
folder. Neither run judges the project's own checks, so the sorter
wirelength item stays pending and the block is not signed off.

signoff-11: release 1.1 and revision 2 from a clean clone
========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 66d5aa9, with an empty home folder, then ``make handoff``. The make
run rebuilt release 1.1's layout from the frozen sources and revision 2's
on top of it, and ran both sign-off configurations, the own checks on both
layouts and both equivalence proofs, in 2 hours 45 minutes with the two
sign-off runs and a CI run sharing the machine. The record option wrote 27
figures of revision 2 to ``runs/signoff.csv`` and rewrote release 1.1's 23
unchanged.

Release 1.1, ``signoff/ulva_tka.toml``::

   SIGNOFF PASS ulva_tka: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  sorter wirelength: 6 of 5435 sorter nets above 1.3 times their Steiner length (worst 2.09)

Every figure equals signoff-10's (setup +13.617 ps at SS, hold +2.531 ps at
FF, port skew 38.7 ps, 116 ps of clock skew, 11.6 mV of drop, 83,511
cells). The lock check is not applicable in a clone, which holds no lock to
compare with; ``signoff lock`` in the working tree gave LOCK PASS (43
locked files unchanged).

Revision 2, ``signoff/ulva_tka_eco1.toml``::

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 1 changes
         note: placement: frozen.except allows 28 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   FAIL  goals        8 of 9 items passed
         fail nets_rerouted: 219 (at most 213)
   SIGNOFF FAIL ulva_tka_eco1 (not signed off): 27 passed; failed: goals
   PASS  scan shift: 16 chains of 82, 1126, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1127, 1127 flops
   PASS  power ratio: standard-cell idle power 1.9748 mW is 5.1% of full-load 38.5988 mW at TT (limit 15%)
   FAIL  sorter wirelength: 6 of 5435 sorter nets above 1.3 times their Steiner length (worst 2.09)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2
   * - cells added, removed, resized, moved
     -
     - 76, 28, 15, 0
   * - nets rerouted (sign-off), nets the ECO routed again
     -
     - 219, 213
   * - setup at SS, func and shift
     - +13.6 ps, +2,658 ps
     - +13.6 ps, +2,658 ps
   * - hold at FF, func and shift
     - +2.5 ps, +2.5 ps
     - +2.5 ps, +2.5 ps
   * - placed cells, cell area
     - 83,511, 13,514 um2
     - 83,559, 13,519 um2
   * - wire length
     - 778,860 um
     - 780,834 um
   * - static drop at SS, power at SS
     - 11.6 mV, 102.3 mW
     - 11.6 mV, 102.3 mW
   * - sorter nets above 1.3
     - 6
     - 6

The one failure of revision 2 is its own goal on rerouted nets. The ECO
script destroyed and routed again the 213 nets whose pins it changed, and
the sign-off found 219 nets whose wires differ from release 1.1's: the
detailed router moved six neighbouring nets while it routed the others. The
goal was set from the plan before the run and stays at 213; the item stands
in ``signoff/pending``. The worst setup path at SS of revision 2 is release
1.1's, the input path from ``win_data[255]`` to
``u_control.u_window.u_skid.pin_data[255]`` (this record first placed it in
the sorter, which the sign-off's report does not bear out), and the paths
through the patch keep 13.0 ps at SS in the ECO stage after 15 cells on
them were swapped to SLVT (``runs/eco1-1.rst``).

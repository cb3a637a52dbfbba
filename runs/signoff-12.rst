signoff-12: release 1.1 and revision 2 from a clean clone, with the held route
=============================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit b01dabd, with an empty home folder, then ``make handoff`` and
``make handoff-compare`` (the comparison script landed in the next commit
and was run from the working tree on the clone's build). The make run
rebuilt release 1.1's layout from the frozen sources and revision 2's on top
of it with the ECO stage of ``runs/eco1-2.rst``, and ran both sign-off
configurations, the own checks on both layouts and both equivalence
proofs, in 2 hours 34 minutes, with revision 2's release run (release-6)
sharing the machine for the last hour and a half. The record option wrote
revision 2's figures to ``runs/signoff.csv`` (setup, hold, power and wire
length changed) and rewrote release 1.1's unchanged.

The patch step wrote the same ``patch.tcl`` as the working tree's two runs
with the fixed hash seed (same checksum), so the patch repeats.

Release 1.1, ``signoff/ulva_tka.toml``::

   SIGNOFF PASS ulva_tka: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  sorter wirelength: 6 of 5435 sorter nets above 1.3 times their Steiner length (worst 2.09)

Its figures equal signoff-10's and signoff-11's (setup +13.6 ps at SS, hold
+2.5 ps at FF, 116 ps of clock skew, 11.6 mV of drop, 83,511 cells). The
lock check is not applicable in a clone, which holds no lock to compare with.

Revision 2, ``signoff/ulva_tka_eco1.toml``::

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 1 changes
         note: placement: frozen.except allows 28 changes
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS ulva_tka_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  scan shift: 16 chains of 82, 1126, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1127, 1127 flops
   PASS  power ratio: standard-cell idle power 1.9771 mW is 5.1% of full-load 38.6042 mW at TT (limit 15%)
   FAIL  sorter wirelength: 6 of 5435 sorter nets above 1.3 times their Steiner length (worst 2.09)

``make eco1-equivalence`` and ``make equivalence-final`` both ended
EQUIVALENT (exit 0). The own checks passed five of six on each layout:
utilization 48.9%, SLVT share 5.0% and 5.1%, scan shift, known reset
outputs and the power ratio; the sorter wirelength fails on the same 6
nets in both, and no sorter net is touched by the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     -
     - 76, 28, 36, 0
   * - nets rerouted (sign-off), nets the ECO routed again
     -
     - 213, 213
   * - setup at SS, func and shift
     - +13.6 ps, +2,658 ps
     - +14.1 ps, +2,657 ps
   * - hold at FF, func and shift
     - +2.5 ps, +2.5 ps
     - +2.6 ps, +2.6 ps
   * - placed cells, cell area
     - 83,511, 13,514 um2
     - 83,559, 13,519 um2
   * - wire length
     - 778,860 um
     - 780,856 um
   * - clock skew at SS, port skew at SS
     - 116.0 ps, 38.7 ps
     - 116.0 ps, 38.3 ps
   * - static drop at SS, power at SS
     - 11.6 mV, 102.3 mW
     - 11.6 mV, 102.3 mW
   * - worst slew at SS (limit 320 ps)
     - 245 ps (``hold20163/Y``)
     - 285 ps (``eco1_cell_64/C``)
   * - sorter nets above 1.3
     - 6
     - 6

In the ECO stage of this run one new cell, ``eco1_cell_42``, lacked pin
access under held wires and moved in one round; setup at SS read -21.9 ps
after the route and +14.7 ps after 36 cells were swapped to SLVT, hold at
FF +3.3 ps. The worst setup path at SS is in both revisions the input path
from ``win_data[255]`` to ``u_control.u_window.u_skid.pin_data[255]``,
the worst hold path at FF the sketch RAM's write data from
``u_control.u_window.write_data[201]``. The worst slew of revision 2 is now
a new gate's input, 35 ps under its limit.

Hand-off
--------

``make handoff`` wrote both sets of views. ``make handoff-compare``:

.. code-block:: text

   abstract: byte for byte equal
   SS Liberty: pins 842 -> 842, arcs 1678 -> 1678, area 26497.676 -> 26502.648 um2
   SS SDC: 1668 of 1670 port delays moved, by at most 1.2 ps
   SS session: setup +21.6 -> +21.8 ps, hold +11.2 -> +12.0 ps
   TT Liberty: pins 842 -> 842, arcs 1678 -> 1678, area 26497.676 -> 26502.648 um2
   TT SDC: 1668 of 1670 port delays moved, by at most 1.5 ps
   TT session: setup +163.2 -> +162.4 ps, hold +8.7 -> +8.7 ps
   FF Liberty: pins 842 -> 842, arcs 1678 -> 1678, area 26497.676 -> 26502.648 um2
   FF SDC: 1668 of 1670 port delays moved, by at most 2.6 ps
   FF session: setup +231.5 -> +233.7 ps, hold +2.6 -> +2.0 ps

Each corner's view is written in a session of its own, from an SDC without
a driving cell. Revision 2's hold at FF in the hand-off session without the
port drive is +2.0 ps, 0.6 ps less than release 1.1's.

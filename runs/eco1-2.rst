eco1-2: revision 2's route held to the nets that the patch touches
==================================================================

In signoff-11 revision 2 missed its own goal on rerouted nets: the sign-off
found 219 nets whose wires differ from release 1.1's, against the ECO
plan's 213. The ECO stage had destroyed and routed again exactly the 213
nets whose pins it changed. The other six were neighbours that the detailed
router moved to make way, which its documentation allows for wires already
in the design. The goal stays at the planned 213. This record covers the
change to the ECO stage (``flow/function_eco.tcl``) that meets it, made in
the working tree on a rebuild of release 1.1 and the patch of that tree,
and the sign-off of that layout (commit 2db3a36, ``signoff run
signoff/ulva_tka_eco1.toml``). The clean-clone run of the release is
``runs/signoff-12.rst``.

The held route
--------------

Every signal net that the patch does not touch is marked special while the
global and the detailed router run, and ordinary again afterwards. The
routers take a special net's wires as fixed shapes and route nothing of it,
so the touched nets go around them. Before the route the stage notes the
shapes of every held net's wire (``flow/wire_shapes.tcl``: layer and box
of each segment, via and origin of each via) and compares them after it;
it stops if any differ.

A trial on revision 2's routed DEF of signoff-11, with the 159 nets of the
new cells destroyed and routed again from a fresh session, gave the same
wires whether the held nets were only marked special or were also given
their shapes as special wires, and left every held net's wire as it was,
with no routing violation after the nets were made ordinary again. The
stage therefore only marks them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result in the working tree
   * - nets held as special, nets to route
     - 90,040 and 213
   * - detailed route, first try
     - stopped before routing (DRT-0073): ``eco1_cell_51`` (OA211x2), which
       the legalizer had put under held wires, had no access point on A2
       and C. The router had moved neighbours for it before.
   * - placement blockage over that cell, new cells legalized again, route
       again
     - routed, 0 violations in one round. The stage repeats this up to ten
       rounds and stops if a start cell lacks access.
   * - held nets whose wires changed
     - 0
   * - routing check and wiring check, with the nets ordinary again
       (``detailed_route -check_only``, ``check_wiring``)
     - 0 violations, 0 faults
   * - setup at SS after the route, ideal inputs
     - -16.6 ps (-7.6 ps with the neighbours free to move, in signoff-11):
       the touched nets now detour around fixed wires
   * - cells on paths below the margin swapped to SLVT
     - the margin rose from 2 to 10 ps, so that the sign-off's own
       extraction keeps a positive slack; 36 cells swapped, +14.1 ps at SS,
       hold at FF +3.3 ps

The incremental global route of the first stage gave way to a plain one:
with every other net special it routes only the touched nets. A global
route that starts before the edits is not needed once nothing else may
move.

``make eco1-probe`` shows the three checks failing on a damaged copy of the
routed layout: with one net's wire destroyed and another's replaced, the
held-net check named exactly those two nets, the routing check found 4
violations and the wiring check 3 faults.

Sign-off of the working-tree layout
-----------------------------------

``signoff run signoff/ulva_tka_eco1.toml`` on this layout (64 minutes, with
a clean-clone build sharing the machine) passed every check but goals,
whose only failure was the pending row itself: ``nets_rerouted`` read 213
(at most 213), and the check asked for the row to be removed. It was.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11
     - this run
   * - cells added, removed, resized, moved
     - 76, 28, 15, 0
     - 76, 28, 36, 0
   * - nets rerouted (sign-off)
     - 219
     - 213
   * - setup at SS, func
     - +13.6 ps
     - +15.7 ps
   * - hold at FF, func and shift
     - +2.5 ps
     - +2.6 ps
   * - wire length
     - 780,834 um
     - 780,850 um

The worst setup path at SS is in both runs the input path from
``win_data[255]`` to ``u_control.u_window.u_skid.pin_data[255]``, and the
worst hold path at FF the sketch RAM's write data from
``u_control.u_window.write_data[201]``, both release 1.1's.

A patch that repeats
--------------------

The patch step gave three different ``patch.tcl`` files from the same
inputs: in the working tree, in signoff-11's clone and in a clone of commit
2db3a36. All three hold 10 patch points, 75 gates, the register and 3
rebuilt register inputs, but they wire the new nets in a different order.
``scripts/functional_eco.py`` walks sets of net names, and Python orders
those by a string hash that is seeded anew in each process. The script now
runs itself again with ``PYTHONHASHSEED=0``; two runs of it on the same
inputs wrote the same file. So the layout that the release's clean-clone
run builds has a patch of the same size, but not the same cells, as the
working-tree layout above, and its figures are those of signoff-12.

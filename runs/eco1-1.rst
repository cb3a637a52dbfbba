eco1-1: revision 2 as a functional ECO on release 1.1's routed layout
=====================================================================

Revision 2 adds ``CTRL.in_order`` (the interface's section Registers). The
RTL and bench changes are patches in ``eco/``, applied to copies under
``build/eco1/src``. Release 1.1's layout is rebuilt from the frozen sources
and stays as it is. ``make eco1-gds`` then synthesizes the patched RTL with
the same script, finds the patch against release 1.1's routed netlist
(``make eco1-patch``, ``scripts/functional_eco.py``), applies it to the
routed database after the hold repair (``5_4_eco.odb``) with
``flow/function_eco.tcl``, and writes the final database and GDS in
``build/eco1/layout``. These runs were made on a rebuild of release 1.1
from this repository's frozen sources, in the working tree that became the
release 1.2 commit.

Finding the patch
-----------------

Both netlists are simulated from the same random register states, port
values and macro outputs, on 8,192 patterns in groups of different one
densities, so that wide address decodes are reached. A compare point is a
register's data input, a clock gate's enable, a macro input or an output
port (the scan outputs aside). 139 compare points differ. A patch point is
a net of the routed netlist that holds the value that a changed net of the
new netlist has with ``in_order`` at 0. Its loads move to a new net that
carries the changed net's function, built from nets of the routed netlist
that the patch does not reach. Every match is proved by the z3 SMT solver
before it is used, and every compare point that the patch reaches is proved
equal to the new netlist at the end. Where the new logic cannot be reached
through patch points (the decode of 0x020 and the read data of ``CTRL`` and
``ID``), the register's input is rebuilt from the new netlist.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch points
     - New gates
     - Start cells left without a load
     - Result
   * - points chosen on simulation alone
     - 13
     - 343
     - \-
     - 41 compare points not proved (the K stream's registers), so their
       inputs were rebuilt. Setup at SS -389 ps after routing.
   * - each point proved as it is taken
     - 101
     - \-
     - \-
     - stopped: points were taken one at a time, and the start logic reads
       several old-role nets together, so most early points were refused
   * - points on simulation, then every net in the fan-in of an unproved
       compare point added, then pruned
     - 10
     - 75, and the register
     - 28
     - every reached compare point proved; the patch that was kept

The first attempt showed why one point at a time fails. The router's timing
repair split the pick logic into clones (``remap*``), which read two old-role
nets at once, so moving one of them gives a mix of old and new functions.
Adding every old-role net in the fan-in of each failing compare point made
all 173 reached compare points provable with 101 points. Pruning then drops
each point whose removal still leaves every compare point proved, latest
first, which left 10. The pruning takes about eight minutes of the patch
step's ten.

The patch keeps 2,124 tie cells that release 1.1 already holds without a
load. Synthesis tied the test enable of its clock gates low, and the scan
swap moved those pins to ``scan_en``, so the tie cells were left. They are
counted apart and left as they are, because removing them would change
release 1.1's cells outside the change.

Layout
------

The new gates start at the centre of the cells they connect to, and the
register among the loads of its output in the gather scheduler. Every start
cell is locked while the legalizer places the new ones, and the fill comes
out and goes back around them. The register is clocked from the leaf net of
the nearest core-clock register of the control unit and stitched into that
register's chain after it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS
     - Hold at FF
     - Cause and next step
   * - patch as synthesized, register at the control registers
     - -389 ps
     - \-
     - the first patch (343 gates); replaced
   * - 76 cells, as synthesized
     - -103.2 ps
     - -24.4 ps
     - the register's output drove 11 loads through a drive-1 inverter at
       109 ps, and seven LVT levels followed. Hold: the register's scan
       enable hung on the ``scan_en`` port net, ahead of its buffer tree.
   * - new gates at SLVT, stronger drive where a gate has more than two
       loads, register at drive 2, scan enable from the neighbour's net
     - -7.9 ps
     - +3.3 ps
     - a V candidate register through the patch into the K stream's
       ``precedes``, the late path of revision 1
   * - and 15 cells on the missing paths swapped to SLVT after routing
     - +13.0 ps
     - +3.3 ps
     - kept

The threshold-voltage swap keeps each cell's footprint, pins and wires, so
nothing moves and nothing is routed again. In the clean-clone run
``signoff-11`` the stage read -7.6 ps after routing and +13.0 ps after the
swap, with hold at +3.3 ps, and the sign-off then gave +13.6 ps of setup at
SS and +2.5 ps of hold at FF. (This record first called the worst setup
path a sorter path. The sign-off's report names the input path from
``win_data[255]`` to ``u_control.u_window.u_skid.pin_data[255]``, the same
as release 1.1's.)

The sign-off's frozen check passed, with the new register and the 28
removed gates excepted. Its own goal on rerouted nets failed: 219 nets
differ from release 1.1's wiring, against the 213 that the script routed
again, because the detailed router moved six neighbouring nets. The goal
stays at the planned 213 and the item is pending. A later ECO would count
the nets whose wires changed after the route, rather than those it sent to
the router, before it sets the plan. ``runs/eco1-2.rst`` holds the route
that keeps every other net's wires and meets the plan.

Release 1.1's clock skew, read only
-----------------------------------

The sign-off's clock skew of 116 ps is the SS figure of release 1.1's
layout; the README's targets table called it a TT figure, which was wrong
(``scripts/clock_report.tcl`` on the sign-off's own parasitics of a rebuild
of that layout gives 116.0 ps at SS, 74.7 ps at TT and 52.9 ps at FF; release
1.0's 51 ps was likewise its SS figure). The layout was not changed.

PV sets it. Its registers are the nearest of all units to the clock root,
yet its mean arrival is the latest (407.9 ps at SS), and its latest register,
``u_pv.g_lane[10].u_lane.sum_low[8]``, arrives at 480.9 ps, 47 ps after the
latest register of any other unit. The fences of release 1.1 take a unit's
registers and their fan-in gates and keep every other cell out, so no clock
buffer and none of the clock gates that synthesis adds stand inside the PV,
sorter or estimator fence (0 of PV's 1,441 tree cells). A leaf for registers
at mid-height of the 56.5 um tall PV fence must stand at one of its edges,
and the path to the latest register zig-zags between them::

   clkbuf_4_3__f__018396_   (181.1, 60.8)   273.5 ps   91.2 um out
   clkbuf_leaf_38__018396_  (186.8, 60.2)   375.0 ps   75.2 um out
   clockgate$_539           (184.5,  3.2)   452.8 ps   58.9 um out
   clkbuf_0__018939_        (187.4, 60.2)   515.3 ps   42.0 um out
   register                 (182.7, 27.5)   520.1 ps (late)

Below the trunk leaf the register's clock crosses 176 um of wire, 70.6 um
from PV's unit gate. In PV, 329 of 687 leaf buffers drive a register more
than 20 um away, against 5 of 757 in QK, which is not fenced, and the tree
builder's log gives a largest clock slew at a register of 88.7 ps, where the
specification expects about 43 ps.

The fix for a later layout is to take the three fences away after detailed
placement and before the clock tree is built. The registers are then where
the fences put them, and the leaves and the synthesis gates' subtrees can
stand among them. On release 1.1's placed database, a tree built that way
(with placement parasitics, no routing) gave 35.9 ps of register skew
against 79.3 ps with the fences kept, and a largest register slew of 42.7
against 88.2 ps. Letting only the synthesis gates into the fences gave 72.8
ps, and soft fences changed nothing. ``flow/padding.tcl`` would then have to
find the sorter's cells by the box in ``SORTER_REGION``, and the sorter
wirelength, port skew and hold would need a new check. Those trials were
made on a copy and are not part of any release.

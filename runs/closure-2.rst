closure-2: a floorplan in which no macro cuts the sorter
=========================================================

Release 1.0 left 39 of the sorter's 5,373 nets above 1.3 times their Steiner
length. On its placed layout 70 sorter nets have pins on both sides of a KV
bank (``make sorter-spread``: 55 across bank 2, 15 across bank 0), because
the centred spine's east column stood between the estimator and the gather
scheduler. This record covers the floorplans tried from the frozen RTL at
84035d6, each judged at placement and global route in one build folder
(``make grt`` about a minute, ``make final`` three to four minutes at 8
threads), and the steps on the routed layout that followed.

Floorplans
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Result at placement and global route
   * - row-1
     - the four banks in one row flush north, as two facing pairs with a
       24 um channel each, the sketch RAM in the north-east corner, no fence
     - no sorter net across a macro, but the placer put the sorter under the
       sketch RAM and PV at the centre, with QK split round it
   * - row-2
     - the same row with the sketch RAM between the pairs
     - 862 tracks of overflow (490 on M6) at the foot of the sketch RAM's
       channel: every read multiplexer gathers all four banks, so its cells
       settle midway between the pairs
   * - row-3
     - pairs side by side again, sorter and estimator registers fenced
     - 480 tracks of overflow, 115 to 139 with channels of 24 to 32 um: the
       1,024 read nets of the two pairs cross bank 1 or 2 on M6, the only
       free horizontal layer over a bank (AO22 cells of banks 2 and 3 sat in
       the west channel). Fencing registers alone also left the sorter's gates
       outside the fence and its registers in a ring along its edge.
   * - spine-1
     - the KV spine of release 1.0, moved west to 28 um from the west edge;
       the sorter's and the estimator's registers and their fan-in cones
       fenced east of it
     - 6 tracks over the adjusted capacity, placed setup +22.5 ps; routed:
       34 sorter nets above 1.3, worst 3.67, aggregate 1.012
   * - spine-2
     - spine-1 with QK and PV fenced as well
     - GPL-0301 (160% of the area left outside the fences), then, with a
       larger QK fence, 1,286 tracks of overflow and setup -18.5 ps; QK was
       left unfenced
   * - spine-3
     - spine-1 with PV fenced beside the result pins (the floorplan kept)
     - 5 to 14 gcell edges over the adjusted capacity from run to run, all
       with free tracks (GRT-9010), none short of tracks; 0 router
       violations

The four banks' reads must meet in one channel, and only the spine gives
that. The channel width of 35 um is derived from the 932 routes that cross
it at the banks' join (specification, section Floorplan). Channels of 36
and 38 um and a 4 um halo gave 7, 31 and 32 edges over, so the width stays.
A partial placement blockage in the channel was refused by detailed
placement (DPL-0033, fixed taps under it) and was not used.

Short nets
----------

On spine-1 the remaining nets were nearly all under 1 um, between cells that
the clock tree stage's repair had placed abutted or in neighbouring rows.

.. list-table::
   :header-rows: 1

   * - Step
     - Nets above 1.3
     - Worst
   * - spine-1
     - 34 of 5,547
     - 3.67
   * - a site of padding on the sorter's cells, in detailed placement only
     - 30
     - 2.50
   * - the padding set again in every legalizing stage (it lives in one
       session only)
     - 9
     - 1.67
   * - two sites of padding
     - 10
     - 1.73
   * - spine-3, with the hold ECO stage and the macro pin joins
     - 14
     - 1.63
   * - the 14 nets' wires removed and routed again on the routed database
     - 11
     - 1.63
   * - the load of a short two-pin net moved into its driver's row before
       each legalization (``align_sorter_pairs``)
     - 5
     - 1.39
   * - signoff-10, after the clock changes below
     - 6 of 5,435
     - 2.09

A pin pair stacked in neighbouring rows is reached through an M3 jog between
access points further apart than the pin centres, and a reroute finds the
same route, so the fix moves the cells. The nets that remain are nets of
three or four pins whose cells the placer stacks, and two-pin nets whose
load the legalizer returns to the other row.

Hold ECO
--------

``flow/eco.tcl`` repairs hold on the routed layout with extracted wires and
ideal input edges (``constraints/ulva_tka_eco.sdc``), then buffers any net
that a new hold buffer drives alone, and routes the changed nets again. It
stops on a routing violation, a pin over its slew or capacitance limit, hold
below zero or setup lost by more than 1 ps, and it was seen to stop on each
of the first three with a bad input. In signoff-8 the design repair was not
yet in it, and four window write pins at bank 3 and the sketch RAM had
edges of up to 385 ps (limit 320 ps), which the sign-off's electrical check
failed.

Power grid
----------

The two query RAMs stand 0.128 um apart, and where their grids' halos
overlapped, each grid cut the other's M5 straps, so three supply pins of each
RAM had no via (PSM-9101: 5.6% of ``u_query_ram0``'s VDD pin metal and
10.5% of its VSS metal). Each RAM now has its own grid, with no halo toward
the other. The final report hook gives the static drop at SS with the
workload's activity on the repaired netlist and the specified macro powers;
the stock analysis, which had neither, is turned off.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - spine-3 and signoff-10
   * - Flow's drop, VDD / VSS
     - 19.4 mV / 2.79% (stock analysis)
     - 10.7 mV / 8.8 mV, both at ``u_query_ram0`` (6.34, 123.12) um
   * - Sign-off drop, VDD / VSS
     - 12.0 mV (1.91%) / 9.8 mV
     - 11.6 mV (1.84%) / 9.4 mV, VDD worst at ``u_query_ram0`` (signoff-10)

Clock network
-------------

The new floorplan's tree took 16.3 mW at TT in the full-load window against
14.7 mW in release 1.0, 2,142 of its buffers being BUFx12f roots of the
small clock nets below synthesis' clock gates. BUFx6f roots brought it to
13.95 mW (signoff-9), but put the result port registers behind a gate 83.6
ps after the mean arrival of all port registers (limit 46.9 ps). Sizing
those registers' leaves to BUFx12f, taking out their gate's subtree root and
sizing the gate to ICGx4 brought them within 38.7 ps (signoff-10). Gates
placed at the die's centre instead of the ``clk`` pin saved another 0.5 mW
but spread the branch means to 30.4 ps on the flow's parasitics, against
26.4 ps at the pin, so the gates stay at the pin.

The remaining steps are in signoff-8 and signoff-10.

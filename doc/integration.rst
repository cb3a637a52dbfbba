Ulva-TKA integration
====================

``ulva_tka`` is a flat ASAP7 block of 261.792 x 218.160 um with its seven
SRAM macros, its power grid up to M9 and its clock trees inside. You place it
as a hard macro and connect three streams, an APB port, two clocks, two
resets, the scan ports and the supplies. The views and figures in this guide
are those of release 1.5, from run signoff-15, a build of commit e9ec35e
from a clean checkout, in which the sign-off command gave SIGNOFF PASS and
every one of the project's own checks passed, and of release 1.6, which
changes release 1.5 on metal only. Release 1.5 carries revision 2 of the
design and release 1.6 revision 3 (the Ulva-TKA interface, section
Revisions). The figures that a later layout can change are collected under
`Figures for integration`_, each with the run that produced it.

Release 1.6
-----------

Release 1.6 is release 1.5 with revision 3 made on metal only (run
signoff-16 built both from a clean checkout of commit 957bb92): ``CTRL``
bit 1 (``freeze``) holds the four event counters, and ``ID`` reads
0x544B4103. Fifteen of release 1.5's spare cells (specification, section
Spare cells) were joined by wires and vias, and 33 nets were routed again.
No cell was added, removed, resized or moved, and the fill and taps are
release 1.5's. If you integrated release 1.5 you must take again:

- The GDS masks V1 to V6 and M2 to M7, which are the only layers that
  differ (``make eco2-masks`` in run signoff-16). M1, M8, M9 and every
  layer of the cells are release 1.5's.
- The netlist (``ulva_tka.v``): the same instances, with 15 spare cells
  now connected, 15 new nets and 7 pins of existing cells on other nets.
  The used spare flop ``spare_g01_dff_0`` holds ``freeze`` and is on no
  scan chain. A netlist check at the chip that takes the spare cells out
  by name must keep the 15 used ones (listed in run record eco2-1).
- The parasitics and the timing views. The Liberty models have the same
  842 pins, 1,678 arcs and area as release 1.5's. In the SDC files 1,668
  of the 1,670 port delays moved, by at most 1.5 ps at SS, 0.1 ps at TT
  and under 0.05 ps at FF; hold without port drive stays +9.4 ps at FF
  (``make handoff-compare`` in run signoff-16).
- The register map: ``CTRL`` bit 1 and the new ``ID``. Software that
  writes ``CTRL`` with bit 1 set now holds the counters.

Nothing changes at the pins. The abstract is byte for byte release 1.5's
(``make handoff-compare``), and the scan chains and their order are
release 1.5's.

Release 1.5
-----------

Release 1.5 is release 1.4's design, floorplan and placement with 48
groups of spare cells added before the clock tree is built (the
specification, section Spare cells), so that a later revision can be made
on metal only. The groups hold 768 cells (672 spares and 96 tie cells):
inverters, NAND2, NOR2, AOI21, OAI21, AOI22, XOR2, BUFx4 and one flop a
group on the free-running clock. Every spare input is tied, every spare
output is open, and no spare is on a scan chain. The clock tree and every
wire were built again around them, so if you integrated release 1.4 you
must take again:

- The GDS, the netlist and the parasitics. The netlist holds the 768 spare
  cells (``spare_g00_*`` to ``spare_g47_*``) and about 300 more clock
  buffers. A spare cell drives nothing, so a netlist check at the chip
  that flags unloaded or constant cells must take them out by name.
- The timing views and constraints. The three Liberty models have the same
  842 pins and 1,678 arcs as release 1.4's, with new tables (the block's
  cell area rose by 138 um2). In the SDC files 1,668 of the 1,670 port
  delays moved, by at most 12.3 ps at SS, 8.7 ps at TT and 6.5 ps at FF,
  because the mean clock arrival at the registers rose from 365 to 377 ps
  at SS.

Nothing changes at the pins. The abstract (``ulva_tka.lef``) is byte for
byte the same as release 1.4's (``make handoff-compare``), so the
floorplan, the pins, the blockages and the supply connections of the chip
need no change. The placement before the spares go in is release 1.4's,
and the spare flops are on no chain, so the scan chains and their order are
release 1.4's too. Hold in the hand-off sessions without the port drive is
+9.4 ps at FF (release 1.4: +8.0 ps), +14.3 ps at TT and +17.3 ps at SS.
The register map and the function are release 1.4's, and ``ID`` still reads
0x544B4102. A later revision made on metal with these spares changes only
V1 to M7 in the GDS, the netlist, the parasitics and the timing views; the
cells, their places and the abstract stay as they are.

Release 1.4
-----------

Release 1.4 is release 1.3's design and floorplan laid out again, with
the clock leaves balanced after the tree is built and again on the routed
layout (the specification, section Clock structure). The skew at SS fell
from 57.4 to 41.5 ps. Every cell's place and every wire can differ from
release 1.3's, so if you integrated release 1.3 you must take again:

- The GDS, the netlist and the parasitics.
- The timing views and constraints. The three Liberty models have the same
  842 pins and 1,678 arcs as release 1.3's, with new tables (the block's
  cell area rose by 43 um2). In the SDC files 1,668 of the 1,670 port
  delays moved, by at most 1.0 ps at SS, 1.2 ps at TT and 0.8 ps at FF,
  because the mean clock arrival at the port registers moved by about as
  much.

The register map and the function are release 1.3's, and ``ID`` still reads
0x544B4102. The abstract (``ulva_tka.lef``) is byte for byte the same as
release 1.3's (``make handoff-compare``), so the floorplan, the pins, the
blockages and the supply connections of the chip need no change. The placement
before the clock tree is release 1.3's, byte for byte, so the scan chains
and their order are too. Hold in the hand-off sessions without the port
drive is +8.0 ps at FF (release 1.3: +9.1 ps), +15.8 ps at TT and +27.2 ps
at SS.

Release 1.3
-----------

Release 1.3 is a new layout of revision 2, built from its RTL with the
outline, the pins and the power grid of release 1.2. The clock tree was
built among the registers without the placement fences, so its skew and
insertion delay changed, and every cell's place and every wire differ from
release 1.2's. If you integrated release 1.2, you must take again:

- The GDS, the netlist and the parasitics.
- The timing views and constraints. The three Liberty models have the same
  842 pins and 1,678 arcs as release 1.2's, with new tables (the block's
  cell area fell by 393 um2). In the SDC files 1,668 of the 1,670 port
  delays moved, by up to 32.5 ps at SS, 23.1 ps at TT and 17.2 ps at FF,
  because the mean clock arrival at the port registers moved from 392 to
  366 ps at SS.
- The scan description. The chains were stitched anew: chain 0 holds 82
  flops, chains 1, 3, 5, 7, 9, 11 and 13 hold 1,126, and chains 2, 4, 6,
  8, 10, 12, 14 and 15 hold 1,127 and invert their data.

The register map and the function are release 1.2's, and ``ID`` still reads
0x544B4102. The abstract (``ulva_tka.lef``) is byte for byte the same as
release 1.2's (``make handoff-compare``), so the floorplan, the pins, the
blockages and the supply connections of the chip need no change. Hold in
the hand-off sessions without the port drive rose to +9.1 ps at FF (release
1.2: +2.0 ps) and +15.5 ps at TT.

Hand-off views
--------------

``make handoff`` writes the views of the final layout to
``build/flow/handoff/`` and the log of each session to
``build/flow/handoff_logs/``. It takes the parasitics from the sign-off
extraction, so ``make signoff`` must run first. The views described here were
written in signoff-15.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - View
     - File
     - Made from
     - Left out
   * - Layout
     - ``ulva_tka.gds``
     - the final layout, with the standard cells' layouts merged in
     - the layouts of the three macro types, which the kit does not have.
       They are empty cells, which your merge must fill or accept.
   * - Abstract
     - ``ulva_tka.lef``
     - the final layout, with the M8 straps made supply pins beside the M9
       straps
     - everything inside the outline, which is blocked on M1 to M7, and
       antenna data
   * - Timing models
     - ``ulva_tka_SS.lib``, ``ulva_tka_TT.lib``, ``ulva_tka_FF.lib``
     - one timing session for each corner on the final layout, with that
       corner's parasitics and the functional constraints
     - the port drive, the clock-crossing exceptions, scan shift and power
   * - Netlist
     - ``ulva_tka.v``
     - the final netlist of the router, with the scan chains and clock trees
     - supply connections, taps, fillers and decaps
   * - Parasitics
     - ``ulva_tka_SS.spef``, ``ulva_tka_TT.spef``, ``ulva_tka_FF.spef``
     - the sign-off extraction of the final layout
     - nothing, but the three files are identical, because the kit has one
       set of RC rules for every corner
   * - Constraints
     - ``ulva_tka_SS.sdc``, ``ulva_tka_TT.sdc``, ``ulva_tka_FF.sdc``
     - the functional constraints without the port drive, written in each
       corner's timing session, with every port delay counted from the
       ``clk`` or ``pclk`` port and that corner's clock arrival at the port
       registers added
     - the port drive and scan shift. Each file is right at its own corner
       only.

The timing models follow the kit's corners: SS at 0.63 V and 100 °C, TT at
0.70 V and 25 °C, FF at 0.77 V and 0 °C.

The timing models and the SDC are written without the port drive. The model
writer would otherwise add the driving cell's delay to every arc, and your
timing, which sees the real driver, would count it a second time.

The only paths between ``pclk`` and ``clk`` belong to the register crossing,
which lies wholly inside the block. Its exceptions bound internal paths only,
so the Liberty views carry no exception between the two clocks, and you need
none for the block. The SDC still holds them, with the bounds on the two
reset inputs, for timing the block flat from its netlist and parasitics.

The timing models cover the functional mode alone. ``scan_en`` and
``test_mode`` are held at 0 in that mode, so they have no arcs, and scan shift
can only be timed flat. The macros have a typical timing view only, which
the block's timing uses at every corner with a 10% derate. Every stream port
is registered beside its pin, so no stream port arc passes through a macro,
but a figure that ends at a macro is an estimate.

Pins
----

Signal pins sit on the die edge, on M4 along the west and east edges and on
M5 along the north and south edges. The abstract gives each pin's place.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 8 38

   * - Group
     - Ports
     - Edge
     - Layer
     - Place along the edge
   * - Query stream
     - ``q_valid``, ``q_ready``, ``q_data``
     - west
     - M4
     - north of the query RAMs, up to the north-west corner
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``
     - west
     - M4
     - south of the query RAMs, from the south-west corner up
   * - Window stream
     - ``win_data``
     - north
     - M5
     - over the KV bank columns, bits 0 to 127 over the west column and 128
       to 255 over the east column
   * -
     - ``win_addr``, ``win_valid``, ``win_ready``
     - north
     - M5
     - over the channel between the columns, with the handshake at its
       middle
   * - Result stream
     - ``res_valid``, ``res_ready``, ``res_side``, ``res_data``
     - east
     - M4
     - from the south-east corner up to 58 um, beside the PV region, in that
       order
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - south
     - M5
     - ``clk`` at the middle of the edge, ``rst_n`` just west of it
   * - Test controls
     - ``test_mode``, ``scan_en``
     - south
     - M5
     - just east of ``clk``
   * - Scan chain 0
     - ``scan_in[0]``, ``scan_out[0]``
     - south
     - M5
     - at the west end of the core
   * - Scan chains 1 to 15
     - ``scan_in[n]``, ``scan_out[n]``
     - south
     - M5
     - one of 15 equal columns of the core each, west to east, with
       ``scan_in`` a quarter and ``scan_out`` three quarters of the way
       across the column

The abstract blocks M1 to M7 over the whole outline, so your signals must go
around the block and reach each pin from outside its edge. M8 and M9 carry
only the block's supply straps, which are pins. A chip wire on M8 or M9 over
the block must lie on a strap of the same supply or keep the layer's spacing
from every strap.

Supplies
--------

The block's grid ends in a mesh of straps on M8 and M9, and every strap is a
supply pin in the abstract.

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Direction
     - Straps
     - Width
     - Pitch
     - First strap centre
   * - ``VDD``
     - M9
     - vertical
     - 12
     - 1.6 um
     - 21.6 um
     - x = 9.36 um
   * - ``VSS``
     - M9
     - vertical
     - 12
     - 1.6 um
     - 21.6 um
     - x = 6.16 um
   * - ``VDD``
     - M8
     - horizontal
     - 20
     - 1.6 um
     - 10.8 um
     - y = 9.36 um
   * - ``VSS``
     - M8
     - horizontal
     - 20
     - 1.6 um
     - 10.8 um
     - y = 6.16 um

Sign-off computed the block's static drop with each rail held ideal along its
12 M9 straps. Your grid must therefore feed every M9 strap of both rails,
for example with your own M9 straps continued over the block's at the same
places and width. The M8 straps join the M9 straps through the block's own
vias and may take a connection as well, but the block's drop figure assumes
feed on M9.

The specification's limit of 2% of the supply (12.6 mV at SS) holds for the
block and the chip together, because their drops add. The block's own drop
uses nearly all of it on ``VDD``. The share that is left for your grid, from
the supply to the block's M9 straps, is given under `Figures for
integration`_. It rests on the specified macro powers and the macros'
typical views, so it is an estimate.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Registers
   * - ``clk``
     - 1.0667 GHz (937.5 ps)
     - 200 MHz (5 ns)
     - everything but the APB slave
   * - ``pclk``
     - 100 MHz (10 ns)
     - 200 MHz (5 ns)
     - the APB slave, its side of the register crossing, scan chain 0

The two clocks are asynchronous, and the block handles every path between
them (the Ulva-TKA specification, section Clocks and resets). ``pclk`` may
stop while ``presetn`` is high and no access is in progress. The block was
signed off with 28 ps of setup and 8 ps of hold uncertainty on both clocks,
which must cover the jitter of the clocks that you deliver, and with a 5%
derate on cells and wires.

A port budget is the time that the block leaves outside it, in both
directions of each handshake. It counts from the mean clock arrival at the
block's port registers, not from the ``clk`` pin. You must therefore clock
the neighbour's registers together with the block's port registers, which
the clock reaches after the insertion delay given under `Figures for
integration`_. The Liberty views carry that delay as clock-tree path arcs.
The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Scan shift
   * - ``q_valid``, ``q_data``, ``q_ready``
     - ``clk``
     - 375 ps
     - 375 ps
   * - ``win_valid``, ``win_addr``, ``win_data``, ``win_ready``
     - ``clk``
     - 515 ps
     - 515 ps
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_side``
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 2 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``pclk``
     - 4 ns
     - 2 ns
   * - ``scan_in[15:1]``, ``scan_out[15:1]``
     - ``clk``
     - 375 ps
     - 2 ns

The specification gives the functional budgets of the streams and the APB
port. The scan ports get 40% of their clock's period, and the APB budget is
reduced in scan shift for the shorter ``pclk`` period. Every input, the
clocks included, was timed as driven by a ``BUFx4_ASAP7_75t_L``, and every
output with a load of 10 fF.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - While it is low
   * - ``rst_n``
     - ``clk``
     - 40 ns
     - the core, the streams and the core registers are held in reset, and
       APB accesses to core registers end with ``apb_pslverr``
   * - ``presetn``
     - ``pclk``
     - 40 ns
     - the APB slave is held in reset, and the streams go on

Each reset is synchronized in its own clock domain on assertion as well as
on release, so its clock must run while it is low. The lengths hold at the
nominal clock frequencies. The resets need no order. Either can be pulsed
alone at any time, and both can be asserted together. At power-up you
assert both. Each has a setup arc against its own clock in the Liberty views,
from the bound that the block puts on its path to the synchronizer, and no
hold arc. With ``test_mode`` high the pins drive the resets directly. When
the streams are ready again after a reset, and what becomes of an APB access
that a reset meets, is described in the Ulva-TKA interface, section Resets.

Test mode and scan
------------------

In functional use ``scan_en`` and ``test_mode`` must be 0. For scan,
``test_mode`` high makes the resets come from the pins, and ``scan_en`` high
opens every clock gate and shifts the 16 chains (the Ulva-TKA interface,
section Test mode, which also lists the registers that are left off them).

Chain 0 holds the ``pclk`` registers and shifts on ``pclk``. Chains 1 to 15
hold the ``clk`` registers and shift on ``clk``. The chains are stitched after global
placement, branch by branch and clock net by clock net, so their order
follows the clock tree and the layout. The kit's scan flop has only an inverted output, so each flop passes
on the complement of what it holds, and a chain with an odd number of flops
inverts its data. The chain lengths and the chains that invert are given under
`Figures for integration`_.

The project's scan shift simulation of the routed netlist, without cell
delays and with a 5 ns clock, passed every bit through all 16 chains in
signoff-15. Shift timing at 200 MHz rests on the sign-off of the shift mode.
Capture, with ``test_mode`` high and ``scan_en`` low, is neither a timed mode
nor simulated, and no test patterns are part of the hand-off.

Throughput
----------

The testbench measures the sustained cycles per group with bank conflicts,
the cycles per group without them and the cycles that a window load takes
into an idle engine. The results are given under `Figures for integration`_.
The specification allows at most 280 cycles a group with bank conflicts.

A window load sent while the previous window's groups are still computed
ends only after the last of them has finished its KV reads, because its KV
rows are held until then (the Ulva-TKA interface, section Window binding).
To keep the ranking going, send each load's sketch rows first (the same
section).

Power
-----

The Liberty views carry no power data, so take the power rows under `Figures
for integration`_ for your power and IR analysis.

Sign-off measured power at SS over the steady full-load part of the
testbench's workload run. The activity comes from a simulation without cell
delays, so glitch power is left out. The macro power is what the kit's
typical views give for that activity plus the power that the specification
states for each macro, so the macro power and the total are estimates. The
project's own power check measures standard-cell power at TT over the same
stretch, and over 4,000 idle cycles after it with both clocks running and
no traffic. The idle figure applies while the accelerator runs layers other
than attention.

Figures for integration
-----------------------

Figures marked as estimates rest on the macros' typical-only views or on the
specified macro powers. They are release 1.5's. Run signoff-16 gave release
1.6 the same figures to the precision shown; its sign-off timing moved by
at most 1.7 ps at any corner.

.. list-table::
   :header-rows: 1
   :widths: 38 42 20

   * - Figure
     - Value
     - Run
   * - Worst setup slack at SS, both modes
     - +24.5 ps
     - signoff-15, sign-off
   * - Worst hold slack at FF, both modes
     - +9.4 ps
     - signoff-15, sign-off
   * - Worst slack in the timing model sessions, without port drive
     - setup +24.4 ps at SS, hold +9.4 ps at FF, +14.3 ps at TT and +17.3 ps
       at SS. The hold repair on the routed layout works against ideal
       input edges, so no input needs the assumed BUFx4 driver.
     - signoff-15, hand-off
   * - ``clk`` insertion delay to all registers (mean), SS and FF
     - 377 ps, 200 ps
     - signoff-15, clock report
   * - ``pclk`` insertion delay to all registers (mean), SS and FF
     - 116 ps, 60 ps
     - signoff-15, clock report
   * - ``clk`` skew at SS
     - 42.1 ps
     - signoff-15, sign-off
   * - Port registers against the mean clock arrival, SS
     - within 16.9 ps
     - signoff-15, sign-off
   * - Standard-cell power at SS, workload
     - 32.5 mW (clock 10.6, registers 11.1, logic 10.8)
     - signoff-15, sign-off
   * - Macro power at SS, workload
     - 69.5 mW, estimate (from the kit's typical views and the specified
       macro powers)
     - signoff-15, sign-off
   * - Block power at SS, workload
     - 102.0 mW, estimate
     - signoff-15, sign-off
   * - Standard-cell power at TT, full load
     - 38.0 mW (clock 13.3)
     - signoff-15, own check
   * - Standard-cell power at TT, idle
     - 2.33 mW, 6.1% of full load (limit 15%)
     - signoff-15, own check
   * - Specified macro power for IR analysis
     - 8 mW for each of the four 256x256, 4 mW for the 64x256, 3 mW for
       each of the two 64x64, all estimates
     - specification
   * - Static drop at SS on ``VDD``
     - 11.6 mV (1.84%), estimate
     - signoff-15, sign-off
   * - Static drop at SS on ``VSS``
     - 9.4 mV (1.49%), estimate
     - signoff-15, sign-off
   * - Static drop left for the chip within the specification's limit
     - 1.0 mV (0.16%) on ``VDD``, 3.2 mV (0.51%) on ``VSS``, estimates
     - from signoff-15
   * - Scan chain lengths
     - 82 flops in chain 0, 1,126 in chains 1, 3, 5, 7, 9, 11 and 13, and
       1,127 in chains 2, 4, 6, 8, 10, 12, 14 and 15
     - signoff-15, own check
   * - Chains that invert their data
     - 2, 4, 6, 8, 10, 12, 14 and 15
     - signoff-15, own check
   * - Cycles per group, workload with bank conflicts
     - 256
     - signoff-15, testbench ``workload``
   * - Cycles per group without bank conflicts
     - 256
     - signoff-15, testbench ``conflict_free``
   * - Window load into an idle engine
     - 1,056 cycles
     - signoff-15, testbench ``workload``

What was not checked
--------------------

No chip-level run has read these views. They were checked only by reading
back the pins and obstructions of the abstract and the pins and arcs of the
timing models. The abstract carries no antenna data, and the sign-off
antenna check does not apply to this kit, so antenna effects on the nets
that cross the block's edge are unchecked.

The sign-off command's DRC runs its deck on a sample of 119 of the die's 594
windows a run. On release 1.5's GDS (signoff-15) the default draw and 12
more seeds covered 439 of the 594 windows and found no marker in a judged
rule. The other 155 windows have not been checked, and 14 rules that stock
blocks also break (105,539 to 111,020 markers a draw) are not judged.

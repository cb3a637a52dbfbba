handoff-1: the hand-off views read as the chip reads them
=========================================================

The hand-off views of signoff-5 were written again from its final DEF and
the parasitics of its sign-off run, with the new hand-off constraints, and
then read in OpenROAD sessions of the kind that chip integration runs, one
corner a session. The block's ports were timed from its timing models and
compared with the block's own port slacks from the sign-off run.

Cause and fix
-------------

The SDC that ``make handoff`` wrote could not be read on the timing model.
Every port budget counts from the mean clock arrival at the port registers,
so after the clock tree each of the 1,668 port delays names a register clock
pin inside the block as its ``-reference_pin``. A top that holds the block
as a Liberty cell has no such pin, and OpenSTA stops reading at the first
one:

.. code-block:: text

   Reading /var/cache/ulva-tka/rel/build/flow/handoff/ulva_tka.sdc
   [WARNING STA-0347] current_design for other than top cell not supported.
   [WARNING STA-0363] pin 'u_control.u_apb.req_wdata[2]$_DFFE_PP_/CLK' not found.
   [ERROR STA-0130] pin  not found.
   Error: ulva_tka.sdc, 18 STA-0130

The timing script now writes each corner's SDC with the port delays counted
from the ``clk`` and ``pclk`` ports. Each input delay gets that corner's
clock arrival at the reference register added, and each output delay has it
taken off, early arrival for ``-min`` and late for ``-max``. Each SDC
therefore holds at its own corner only, next to that corner's Liberty model.
The SS file read at FF would make input hold 139 ps optimistic.

.. list-table:: Clock arrival at the reference register, folded into the SDCs
   :header-rows: 1

   * - Corner
     - ``clk`` early, late
     - ``pclk`` early, late
     - Model's own ``clk`` tree path, min, max
   * - SS
     - 317.5, 378.8 ps
     - 91.6, 108.8 ps
     - 317.6, 383.4 ps
   * - TT
     - 228.9, 271.0 ps
     - 66.0, 78.0 ps
     - 230.5, 277.6 ps
   * - FF
     - 178.5, 209.3 ps
     - 51.6, 60.3 ps
     - 177.4, 217.8 ps

The port drive was left out before by replacing ``set_driving_cell`` with an
empty procedure ahead of the functional constraints. The port drive and load
are now separate files, and ``constraints/ulva_tka_handoff.sdc`` reads the
functional constraints with the load but without the drive. The flow, func
and shift constraints read both. Each of the three modes was read on the
signoff-5 layout at SS, with the tree taken as built, before and after the
split, and their ``write_sdc`` output differs only in its date line.

The SDC is in ps and fF, the units of the kit's cell libraries, and OpenSTA
takes the units of whichever Liberty file is read first. A session that
reads the SRAMs' files (ns, pF) first would read every figure 1,000 times too
large. The hand-off SDC now states ``set_units -time ps -capacitance fF``,
which gives a warning (``Warning 345``) in such a session.

.. list-table::
   :header-rows: 1

   * - Hand-off SDC
     - Before
     - After
   * - Files
     - ``ulva_tka.sdc``, from the SS session
     - ``ulva_tka_SS.sdc``, ``_TT.sdc`` and ``_FF.sdc``
   * - Port drive
     - left out by an empty ``set_driving_cell``
     - left out by ``ulva_tka_handoff.sdc``
   * - Port delays
     - against a register clock pin inside the block
     - against the clock ports, arrival folded in
   * - Units
     - not stated
     - ``set_units -time ps -capacitance fF``
   * - Read on the model
     - stops at line 18 (STA-0130)
     - reads, with the ``current_design`` warning
   * - Read on the netlist
     - reads
     - reads

The Liberty models and the abstract LEF came out byte-identical to those of
signoff-5, and the block's worst slack in the view sessions is unchanged
(+28.5 and +9.6 ps at SS).

What was run
------------

The views were written by the Makefile's own recipes, in a build folder
whose ``final.def``, ``final.v`` and ``final.gds`` are links to those of
signoff-5. ``-o`` keeps make from rebuilding the layout. The whole run took
26 s.

.. code-block:: text

   B=/var/cache/ulva-tka/handoff-read/build
   make -o $B/final.def -o $B/final.gds handoff BUILD_DIR=$B \
       SIGNOFF_OUT=/var/cache/ulva-tka/rel/build/signoff/ulva_tka THREADS=4

``scripts/read_handoff.tcl`` then read each corner twice. With
``VIEW=model`` it reads the technology, cell and SRAM LEFs, the abstract
LEF, the corner's cell and SRAM Liberty files and the block's model, wraps
the model in a top whose 27 ports carry the block's port names, and reads
the corner's hand-off SDC. With ``VIEW=netlist`` it reads the same cells,
the netlist and the corner's SPEF, and the same SDC. A model session took 6 s
and 0.4 GB, and a netlist session 42 s and 1.5 GB.

.. code-block:: text

   FLOW_HOME=/opt/orfs/flow HANDOFF_DIR=$B/handoff CORNER=SS VIEW=model WORK_DIR=... \
       openroad -no_init -threads 4 -exit scripts/read_handoff.tcl

The netlist sessions at SS and FF were also run with
``HANDOFF_SDC=$B/handoff_logs/ulva_tka_SS.sdc`` (and FF), the SDC as
written, with reference pins. A plain ``sta`` session at SS read the netlist
with its SPEF and the wrapped model with the SS SDC, with no sign-off helper
loaded.

What loaded
-----------

Everything loaded at all three corners. The abstract is a block of 261.792 x
218.160 um with 840 signal pins and ``VDD`` and ``VSS`` on M8 and M9, and it
blocks M1 to M7 over the whole die. Each model has the same pins, with setup
and hold arcs on the inputs, clock-to-output arcs on the outputs, and
minimum and maximum clock tree paths on ``clk`` and ``pclk``. The only
message while reading the SDC on the model is the ``current_design``
warning, since the wrapping top has another name.

Port slacks
-----------

The block's own figures are the worst slack over each group of ports in the
sign-off run's per-endpoint slack list (``timing/func/SS`` and ``FF``),
because its reports list only the five worst paths of each clock. The model
figures come from the wrapped model with the corner's hand-off SDC. Slacks
are in ps, and the difference is the model's figure less the block's.

==========  ====  =====  =======  =======  =====  =======  =======  =====
Ports       Side  Check  Block    Model    Diff   Block    Model    Diff
                         SS       SS              FF       FF
==========  ====  =====  =======  =======  =====  =======  =======  =====
query       in    setup    245.1    256.5  +11.4    402.2    407.3   +5.1
query       in    hold      66.0     65.5   -0.5     24.7     23.9   -0.8
query       out   setup    338.7    336.7   -2.0    444.2    443.3   -0.9
query       out   hold     155.8    154.2   -1.6     71.7     71.0   -0.7
window      in    setup     19.1     32.7  +13.6    220.8    230.9  +10.1
window      in    hold      53.5     41.5  -12.0     16.8     11.5   -5.3
window      out   setup    144.4    142.0   -2.4    266.6    265.5   -1.1
window      out   hold     200.7    199.2   -1.5    103.7    103.2   -0.5
result      in    setup    220.2    237.7  +17.5    347.5    355.0   +7.5
result      in    hold      38.8     32.9   -5.9     20.0     16.8   -3.2
result      out   setup    227.1    225.6   -1.5    353.8    353.1   -0.7
result      out   hold     106.3    104.6   -1.7     46.9     46.3   -0.6
APB         in    setup   4699.8   4713.1  +13.3   4828.0   4834.2   +6.2
APB         in    hold      29.5     25.8   -3.7      6.9      4.9   -2.0
APB         out   setup   4762.8   4762.5   -0.3   4876.4   4876.2   -0.2
APB         out   hold     119.5    119.6   +0.1     59.0     58.8   -0.2
==========  ====  =====  =======  =======  =====  =======  =======  =====

The differences at the inputs are the port drive, which the hand-off SDC
leaves out. Without the drive-4 buffer their setup reads 5 to 18 ps better
and their hold up to 12 ps worse. The outputs read up to 2.4 ps worse. The
clock ports lose their drive too, which shifts the tree's latencies, and
another register becomes the one nearest the mean arrival
(``u_qk.u_softmax.scores[11][26]`` in place of ``u_gather.u_lists.list0[397]``
at SS). Timed on the netlist and SPEF with the same hand-off SDC,
the block agrees with its model within 0.8 ps at SS and FF and 0.6 ps at TT,
and the model is never more than 0.1 ps the better. The SDCs with the
arrival folded in agree with the reference-pin SDCs within 0.2 ps on the
netlist.

What the views miss
-------------------

- Port drive. At the top the neighbours' real drivers take its place. The
  thinnest input hold on the views is 4.9 ps at FF (APB), against 6.9 ps in
  the block's sign-off with the drive.
- Reset bounds. ``rst_n`` and ``presetn`` are bounded with
  ``set_max_delay -ignore_clock_latency``, and the model's arcs already hold
  the clock insertion, which the bound then can't leave out. The model reads
  ``rst_n`` at +1,193.1 ps against the block's +854.4 at SS (+1,085.1 and
  +896.8 at FF), and ``presetn`` at +10,016.3 against +9,917.5 (+10,014.6
  and +9,959.6). The model is optimistic there by about the insertion
  delay, on bounds with a wide margin.
- Clock-crossing exceptions. The model writer warns that it leaves out
  exceptions with ``-through`` or ``-to``, which are the four lines between
  ``clk`` and ``pclk``. No port path crosses between the two clocks (none
  from either clock's inputs to the other's registers, nor from either
  clock's registers to the other's outputs), so no arc of the model is
  affected. The SDC still holds those four lines, and at a top whose clocks
  keep these names they also reach the top's own paths between the clocks.
  You must scope them to the block there.
- Derates. The model's arcs carry no derate, and the hand-off SDC's 5% late
  cell derate is what adds it at the top (``res_data`` reads +298.2 ps with
  it and +325.4 ps without, at SS). A top must keep that derate on the
  block. The SDC's 10% derates on the SRAM cells warn (STA-0353) and are
  dropped in a session without the SRAMs' Liberty files, which only matters
  for the block's own netlist.
- SRAM views. The SRAMs have typical views only, so every arc of the
  models that passes through them is an estimate at SS and FF.
- Scan shift. The views are functional only. ``scan_en`` and ``test_mode``
  have no arcs, and the shift mode has neither a model nor an SDC.
- Power. Each model has ``VDD`` and ``VSS`` as supply pins at the corner's
  voltage (0.63, 0.70 and 0.77 V) but no leakage or internal power, so a
  power analysis of the top gets nothing for the block.

Not checked
-----------

Synthesis and the layout flow were not run with the split constraints. They
were compared only through ``write_sdc`` in OpenROAD, as above. No top with
a real neighbour was timed: the wrapping top has plain ports and no wire
outside the block. Sign-off was not run again, since nothing in the layout
changed.

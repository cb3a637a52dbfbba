signoff-16: release 1.6, revision 3 on release 1.5's spare cells
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 957bb92, with an empty home folder, then ``make handoff`` and
``make handoff-compare``. The make run built release 1.5's layout from
``rtl/`` (revision 2) to GDS, then the metal-only ECO of revision 3 on it
(``eco2-*`` targets, run eco2-1 gives the mapping), and ran both sign-off
configurations, the own checks of both layouts, the equivalence proofs of
both final netlists (revision 3's ended with no answer, below) and the mask
comparison. Both layouts took 10 minutes
(13:23 to 13:33 UTC), release 1.5's sign-off 42 minutes and revision 3's
66, with DRC draws and a CI run beside them. The ECO stage's report and
patch log give the figures of run eco2-1: the same 18 changed compare
points, 15 spares, 7 moved pins and 33 routed nets, setup at SS +20.3 ps
and hold at FF +3.1 ps before and after on the stage's own timing, and 0
routing violations.

Verdicts
--------

Release 1.5's configuration (``signoff/ulva_tka.toml``), the same layout
as signoff-15, gave the same figures, and ``--record`` left
``runs/signoff.csv`` unchanged::

   SIGNOFF PASS ulva_tka: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Revision 3's configuration (``signoff/ulva_tka_eco2.toml``)::

   PASS  placement    4 of 4 items passed, 65 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  frozen       9 of 9 items passed, 358 s
   PASS  electrical   13 of 13 items passed, 492 s
   PASS  parasitics   3 of 3 items passed, 495 s
   PASS  corners      11 of 11 items passed, 511 s
   PASS  slack        36 of 36 items passed, 511 s
   PASS  crossings    8 of 8 items passed, 588 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  exceptions   3 of 3 items passed, 1869 s
   PASS  constrained  19 of 19 items passed, 1870 s
   PASS  clocks       16 of 16 items passed, 1870 s
   PASS  sdc          21 of 21 items passed, 1871 s
   PASS  equiv        6 of 6 items passed, 2074 s
   PASS  macros       15 of 15 items passed, 2074 s
   PASS  power        4 of 4 items passed, 2280 s
   PASS  bench        16 of 16 items passed, 2686 s
   PASS  coverage     3 of 3 items passed, 2958 s
   PASS  rtl          7 of 7 items passed, 3159 s
   PASS  ir           2 of 2 items passed, 3246 s
   PASS  routing      6 of 6 items passed, 3474 s
   PASS  gatesim      24 of 24 items passed, 3570 s
   PASS  drc          3 of 3 items passed, 3953 s
         note: the deck ran on 119 of the die's 594 windows; --seed draws others
         note: 109376 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4008 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS ulva_tka_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check, against release 1.5's final database::

   base_layers 0 changes, pins 0 changes, outline 0 changes,
   layers V7 M8 V8 M9 V9 Pad 0 changes each
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

The goals (15 of 15): cells added, removed, resized and moved 0 (at most
0 each), nets rerouted 33 (at most 33, the plan's count), setup at SS
+24.48 ps (at least +13.6), hold at FF +9.37 ps (at least 0), wire
749,329 um (at most 778,855), clock skew 42.1 ps (at most 51), and the
bench's 256, 256 and 1,056 cycles.

The sign-off's equivalence check proved the final netlist equal to the
patched RTL's synthesized netlist (357 outputs, 16,992 registers' next
states, clocks, resets and 1,621 macro inputs), and its rtl check proved
16,952 of the 16,992 registers' next states equal to the patched RTL, with
the same 40 estimator score registers as in release 1.5 left to random
runs (0 differences in 64 runs of 20,000 cycles).

The bench check ran the design's twelve runs. The coverage and mutant
checks also ran the thirteen runs of ``[[extra_bench]]``: the four freeze
runs (``freeze_ctrl``, ``freeze_groups``, ``freeze_random`` with seed 3,
``freeze_write_event``) and nine runs that the design's list leaves out;
each of their logs in the coverage folder ends ``BENCH PASS``. At a release
only the design's twelve runs bind: lines 100% (1,316 of 1,316), branches
99.86% (697 of 698, the same branch of the reset synchronizer as release
1.5 misses), mutants 30 of 30 and control mutants 20 of 20 (2 others
proved equivalent).

Own checks on revision 3's layout
---------------------------------

::

   PASS  utilization: 48.5% of the core in cells and macros, from 45.7% at the floorplan (target 46% +- 2), core unchanged
   PASS  SLVT share: 4661 of 80788 standard cells are SLVT, 5.8% (limit 28%)
   PASS  unscanned registers: 8 synchronizer stages and 1 listed register of the revision, and no other register without scan drives a load
   PASS  scan shift: 16 chains of 82, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1127 flops, every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets in 2 simulations (2128 clk and 198 pclk cycles; 2128 clk and 198 pclk cycles)
   PASS  power ratio: standard-cell idle power 2.3291 mW is 6.1% of full-load 37.9509 mW at TT (limit 15%)
   PASS  clock network power: 13.3356 mW at full load at TT (at most 14.0 mW)
   PASS  sorter wirelength: 0 of 5270 sorter nets above 1.3 times their Steiner length (worst 1.30); aggregate 36527 um routed against 36103 um Steiner, ratio 1.012
   PASS  sorter nets against the reference: 0 of 5270 longer than in build/flow/final.def, 0 of another length
   PASS  loadless outputs: 0 cells with no output in use; 584 unused outputs of cells in use; 84840 standard-cell output pins in 80795 instances
   PASS  hold buffers: 6972 in 80795 instances (at most 6984)
   PASS  spare groups: 48 groups, spare_g00 to spare_g47, 768 spare cells with the ties, 16 in each group, every group complete and no stray spare instance
   PASS  spare group spread: largest distance of a cell from its group's position 3.89 um (spare_g43_tiehi), limit 10 um
   PASS  spare reach: 80020 logic cells, the furthest 28.87 um from a group (hold20788, nearest spare_g07), limit 30 um
   PASS  spare ties: 1221 unused spare inputs on their group's tie nets (324 high, 897 low), 1 input of used spares left on them, and the 96 tie nets carry nothing else
   PASS  spare outputs: 657 unused spare outputs open, 657 unconnected and 0 on nets of their own
   PASS  spare flop clocks: 47 unused spare flops, 47 on 46 clock nets 7 to 9 cells below clk, none behind a clock gate
   PASS  used spares: 15 used spares, 14 logic cells and the flop spare_g01_dff_0 for u_control.u_regs.freeze, each FIXED in its group and wired as recorded, every output loaded
   PASS  used spare flop clocks: spare_g01_dff_0 on clknet_leaf_57_clk, 8 buffers below clk, alone on its clock net
   PASS  unlisted spare use: 657 spares outside the list, none with a load or an input off its tie net

The one input of a used spare left on its tie net is the OAI21's B pin on
TIEHI, which makes ``spare_g04_oai21_0`` a NOR2 (run eco2-1). The static
IR drop is the sign-off's ir check: 11.6 mV (1.84%) on VDD and 9.4 mV
(1.49%) on VSS, as release 1.5.

Every own check on release 1.5's layout in the same run passed with
signoff-15's figures, and release 1.5's final netlist was proved
equivalent to ``rtl/`` (``make equivalence-final``, EQUIVALENT, exit 0).

Equivalence of revision 3's final netlist
-----------------------------------------

``make eco2-equivalence``, the project's direct proof of the final netlist
against the patched RTL by the same rules as release 1.5's, ended with no
answer (exit code 2): the equivalence tool found no relation between the
registers and left 31,272 register bits without a partner; under the
pairing that it tried, 3,522 points differed, the sketch RAM's clock pin
first, with the estimator clock gate's tree as suspects, but no trace
showed a difference at a port (excerpt in ``tools/README.rst``). It
stopped after 1,036 s of its 1,500 s budget, so ``make signoff`` exited
with an error after running everything else. The job takes the patched
synthesis's stages as hints, which describe the patched synthesis and not
the final netlist, whose cells come from release 1.5's synthesis. The same
job was run three more times by hand in the clone, with 4 threads each:
with release 1.5's stages as hints, with both sets, and with none. All
three ended the same way, with the same diagnosis. The failing target stays
in ``make signoff`` and is listed in ``signoff/pending`` as a row of the
project's own.

Two complete proofs of the project's own make the chain that stands in:

- ``make eco2-equivalence-synth`` (added at 8b5da53 and run in the same
  clone) proves the patched RTL equal to its own synthesis, the reference
  of the sign-off's equiv check, with exit code 0 (EQUIVALENT, its
  certificate accepted by the tool's proof checker), in about 8 minutes.
- ``make eco2-equivalence-netlists`` (added at 062f8cf) proves that
  synthesis equal to the final netlist, with no hints, with exit code 0
  (EQUIVALENT) in under a minute. It ran in a second clean
  clone, of 062f8cf with an empty home folder, whose make rebuilt both
  layouts first (19 minutes in all, beside the release runs); that
  clone's revision 3 final DEF is this run's, line for line after the
  header.

The sign-off's equiv check proves the second link as well: 357 of 357
outputs, 16,992 of 16,992 registers' next states, 16,989 registers'
clocks and resets, and 1,621 of 1,621 macro inputs. The proof of the
synthesis covers the 40 estimator registers that the sign-off's rtl check
leaves to random runs.

Masks
-----

``make eco2-masks``::

   cells below the top: 259, drawn differently: VIA_VIA12 VIA_VIA23 VIA_VIA34 VIA_VIA45 VIA_VIA56 VIA_VIA67
   top placements added: 427, removed: 194
   changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   PASS  masks: 12 of 42 layers differ, all among V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

M1 and every layer of the cells (GATE, the diffusion and well layers, V0
and the pins) are release 1.5's, as are V7 to V9, M8, M9 and the boundary.

Freeze runs on the final netlist
--------------------------------

The sign-off's gate-level runs take the design's list, which holds none of
the freeze runs. ``make eco2-gate-runs`` (added at d7e30a9, after the
commit that was built; it takes no part in the layout) ran them on
revision 3's final netlist, mapped to the kit's RVT models, without
delays, in the same clone::

   PASS  +test=freeze_ctrl on build/eco2/final.v: [11985.5 ns] freeze_ctrl: 0 result beats checked, 4 core resets, 4 APB resets, 0 errors
   PASS  +test=freeze_write_event on build/eco2/final.v: [65238.4 ns] freeze_write_event: 1536 result beats checked, 24 core resets, 0 APB resets, 0 errors
   PASS  +test=freeze_groups on build/eco2/final.v: [29331.7 ns] freeze_groups: 352 result beats checked, 2 core resets, 0 APB resets, 0 errors
   PASS  +test=freeze_random +seed=3 on build/eco2/final.v: [55889.3 ns] freeze_random: 1056 result beats checked, 6 core resets, 0 APB resets, 0 errors

On release 1.5's final netlist (``ECO2_GATE_NETLIST=build/flow/final.v``)
each run failed, as it must::

   FAIL  +test=freeze_ctrl on build/flow/final.v: BENCH FAIL: 176.635 ns: read of 000 gave 544b4102, expected 544b4103
   FAIL  +test=freeze_write_event on build/flow/final.v: BENCH FAIL: 46676.005 ns: CTRL read 00000000 after freeze was set
   FAIL  +test=freeze_groups on build/flow/final.v: BENCH FAIL: 18263.340 ns: read of 020 gave 00000000, expected 00000002
   FAIL  +test=freeze_random +seed=3 on build/flow/final.v: BENCH FAIL: 55871.133 ns: CTRL read 0 on slot 195 with freeze 1, expected 2

Figures of both configurations
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (revision 2)
     - Release 1.6 (revision 3)
     - Goal
   * - Setup at SS, func / shift
     - +24.48 ps / +2.601 ns
     - +24.48 ps / +2.601 ns
     - at least +13.6 ps
   * - Worst setup path at SS
     - ``win_data[211]`` into its skid register
     - the same
     -
   * - Hold at FF, func / shift
     - +9.37 ps / +9.37 ps
     - +9.37 ps / +9.37 ps
     - at least 0
   * - Clock skew at SS (sign-off)
     - 42.1 ps
     - 42.1 ps
     - at most 51 ps
   * - Port skew at SS, clk
     - 16.9 ps
     - 16.9 ps
     - 46.9 ps
   * - Wire length
     - 749,060 um
     - 749,329 um (+269 um)
     - at most 778,855 um
   * - Vias
     - 816,716
     - 816,949
     -
   * - Power at SS, workload (estimate)
     - 101.99 mW
     - 101.99 mW
     -
   * - Registers, timed endpoints
     - 16,988, 75,776
     - 16,989, 75,778
     -
   * - Synthesized cells (the equivalence reference)
     - 63,812
     - 63,676
     -
   * - Cells placed (sign-off count)
     - 80,788
     - 80,788
     -

Revision 3's setup and hold at SS, TT and FF differ from release 1.5's by
at most 1.7 ps (setup at TT, +156.0 against +157.7 ps); the worst paths are
release 1.5's. The 269 um of extra wire are the 33 rerouted nets.

Hand-off
--------

``make handoff`` passed for both layouts. Revision 3's views: hold without
port drive +9.4 ps at FF, +14.3 ps at TT and +17.3 ps at SS. ``make
handoff-compare`` (release 1.5's views against revision 3's, both from
this run)::

   abstract: byte for byte equal
   abstract: outline and class equal; 842 -> 842 pins, 0 differ
   SS Liberty: pins 842 -> 842, arcs 1678 -> 1678, area 26289.897 -> 26289.897 um2
   SS SDC: 1668 of 1670 port delays moved, by at most 1.5 ps
   SS session: setup +24.4 -> +24.4 ps, hold +17.3 -> +17.3 ps
   TT Liberty: pins 842 -> 842, arcs 1678 -> 1678, area 26289.897 -> 26289.897 um2
   TT SDC: 1668 of 1670 port delays moved, by at most 0.1 ps
   TT session: setup +163.3 -> +163.2 ps, hold +14.3 -> +14.3 ps
   FF Liberty: pins 842 -> 842, arcs 1678 -> 1678, area 26289.897 -> 26289.897 um2
   FF SDC: 1668 of 1670 port delays moved, by at most 0.0 ps
   FF session: setup +229.9 -> +230.0 ps, hold +9.4 -> +9.4 ps

The LEF is unchanged.

DRC windows of the changed nets
-------------------------------

Revision 3's changed nets are the 33 that the ECO routed again; their
wires cross 25 of the die's 10 um windows (``scripts/drc_windows.py --def
build/eco2/final.def --patch build/eco2/patch.json``). The seeds were
chosen from the windows that each seed's draw cuts, which depend on the
seed alone, so that together they reach all 25. On revision 3's GDS from
this run the drc group ran nine more times, with seeds 27, 24, 14, 16, 19,
42, 32, 30 and 55 (``signoff run signoff/ulva_tka_eco2.toml --only drc
--seed N -j 3``, each with an ``--out`` of its own, two at a time beside
the sign-off). Each passed with 0 judged markers (106,693 to 111,489
markers a draw in the 14 rules that are not judged), and
``scripts/drc_windows.py`` counted::

   signoff-16 (default draw): 119 windows, 119 not covered before, 119 in all
   seed 27: 119 windows, 74 not covered before, 193 in all
   seed 24: 119 windows, 54 not covered before, 247 in all
   seed 14: 119 windows, 44 not covered before, 291 in all
   seed 16: 119 windows, 30 not covered before, 321 in all
   seed 19: 119 windows, 21 not covered before, 342 in all
   seed 42: 119 windows, 9 not covered before, 351 in all
   seed 32: 119 windows, 22 not covered before, 373 in all
   seed 30: 119 windows, 12 not covered before, 385 in all
   seed 55: 119 windows, 12 not covered before, 397 in all
   covered 397 of 594 windows
   changed nets: 33, crossing 25 windows, 25 of them covered

Every window that a changed net's wires cross has been checked, with no
judged marker. 197 windows of revision 3's GDS were not drawn; outside the
25, its drawn shapes are release 1.5's (``make eco2-masks``), whose draws
in signoff-15 covered 439 windows.

Release bars
------------

``signoff run --release`` on both layouts, from the same clone at commit
5d70fb7, which carries the records that this run wrote and the row of
``signoff/pending`` (runs release-11 and release-12, each with its own
``--out`` and 5 cores, side by side)::

   release-11, signoff/ulva_tka.toml:
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ulva_tka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   release-12, signoff/ulva_tka_eco2.toml:
   PASS  frozen       9 of 9 items passed, 301 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ulva_tka_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The sign-off refuses a row of ``signoff/pending`` that names one of its
configurations with a check that it lacks (tried with ``--only design``),
and in both release runs it took the project's own row, whose key
(``own:eco2-equivalence``) names none, without judging it; the README lists
that row. A first ``--release`` run of revision 3 at 957bb92 was
stopped by hand once the row was planned, and a first one of release 1.5
there passed (28 passed); the runs at 5d70fb7 replace both. The inputs
that both revision 3 reports list (49 files) have the same content as the
files in the clone after the runs. The row's text was made longer after
these runs, to name the second own proof; its key is unchanged.

Continuous integration
----------------------

``make test`` through ``.ci/run`` in a clean clone of 5d70fb7 with an empty
home folder and ``THREADS=4``, beside the release runs, ended ``6 passed,
0 failed``: formats, cases, function, revision-sources, revision-function
(design, bench, coverage and mutants of revision 3 on the patched sources)
and layout. The commits after 5d70fb7 add ``make
eco2-equivalence-netlists`` and its job in ``tools/``, which ``make test``
does not run, and records and documents. ``make test`` ran again in a
clean clone of 279b79f, the commit that names the release, with an empty
home folder and the default 8 threads (run ci-16b), and ended ``6 passed,
0 failed``.

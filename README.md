# Ulva-TKA

Ulva-TKA is the sparse-attention top-k engine of an edge LLM inference
accelerator. It holds a window of 256 keys and values, ranks the keys of each
grouped-query attention group (four query heads sharing one KV head) with
INT4 sketches, and computes exact FP8 attention for each head over its 16
best keys, with BF16 outputs and each head's FP32 max and sum. It is one flat
ASAP7 block at 1.0667 GHz (0.9375 ns) with seven SRAM macros, built at
`KEYS_PER_CYCLE` = 4.

![Routed layout](doc/layout.png)

The layout of run `signoff-15` (commit e9ec35e), drawn by `make picture`
(`scripts/layout_image.tcl`) from the final DEF: placed cells in grey, the
seven macros framed in cyan, the three placement fences in magenta and the
48 spare-cell groups as green squares, with the routing left out. The four
KV banks form a spine of two columns flush with the north edge, 28 um from
the west edge, with the query RAMs at the west edge and the sketch RAM in
the north-east corner. The sorter, the estimator and PV are placed in
fenced regions east of the spine; the fences are taken away before the
clock tree is built. `doc/placement_units.png` shows where each unit's
cells are placed, with a legend and the fences (`make placement-picture`).

**Status: release 1.5, signed off.** Release 1.5 is release 1.4's design,
floorplan and placement with 48 groups of spare cells (768 cells: 672
spares and 96 tie cells) added before the clock tree, so that a later
revision can be made on metal only (specification, section Spare cells).
Run `signoff-15`, a `make signoff` and `make handoff` from a clean clone of
commit e9ec35e, gave SIGNOFF PASS (27 passed), with every one of the
project's own checks passing, the new spare check included, and the final
netlist proved equivalent to the RTL. `signoff/pending` is empty. Under the
release bars (`signoff run --release`, run `release-10`, on the same layout)
the verdict is SIGNOFF PASS (28 passed, the record check's 29 figures within
their bounds).

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | acaff7c | First layout through the whole sign-off (SIGNOFF PASS, run `release-2`). The sorter wirelength was pending with 39 nets above 1.3. |
| 1.1 | ad01d4f (its layout inputs are those of a151c50, built in run `signoff-10`) | The KV spine moved 28 um from the west edge, with fences for the sorter, the estimator and PV, so that no macro separates sorter pins; sorter padding and same-row pairs; a hold ECO on the routed layout against ideal input edges; every macro supply pin joined; a workload IR report in the flow; BUFx6f clock roots and sized result port clocking. |
| 1.2 | 92f8419 (its layout inputs are those of b01dabd, built in run `signoff-12`) | Revision 2 (ID 0x544B4102): `CTRL` at 0x020 with `in_order`, which makes the gather scheduler read each head's keys in rank order. Made as a functional ECO on release 1.1's routed database: 76 cells added, 28 removed, 36 swapped to SLVT in place, none moved, and only the 213 nets that the patch touches routed again. |
| 1.3 | d67f634 (its layout inputs are those of 5dbbdf5, built in run `signoff-13`) | Revision 2 in `rtl/` and `tb/`, laid out anew: the clock tree built among unfenced registers, with buffers ahead of early macro clock pins and without the result port clocking; the tie cells that the scan swap left without a load removed; a stage that moves a cell of each sorter net over 1.3 on the routed layout. The abstract is byte for byte release 1.2's. Not signed off: clock skew 57.4 ps against 51. |
| 1.4 | 0c85e88 (its layout inputs are those of 70f5c9b, built in run `signoff-14`) | The clock leaves balanced twice: by buffer sizes at the tree stage, and on the extracted routed tree by a new clock stage that resizes buffers on short nets, puts delay buffers after leaves that stay early and routes only the changed clock nets. Clock skew 41.5 ps at SS. The abstract is byte for byte release 1.3's. SIGNOFF PASS. |
| 1.5 | f8be8fa (its layout inputs are those of e9ec35e, built in run `signoff-15`) | 48 spare-cell groups in the base layers, placed by query after the fences go and before the tree: four inverters, two NAND2, two NOR2, AOI21, OAI21, AOI22, XOR2, BUFx4 and a flop on the free-running clock each, with their own ties; every logic cell within 28.9 um of a group. A new own check and its probe, and a probe of the clock stage. The abstract is byte for byte release 1.4's. SIGNOFF PASS. |

Each release builds from a clean checkout of the commit named for its
layout inputs with `make signoff` and `make handoff`: release 1.0 was
rebuilt that way from acaff7c (run `release-2`), release 1.1 from a151c50
(run `signoff-10`), release 1.2 from b01dabd (run `signoff-12`), release
1.3 from 5dbbdf5 (run `signoff-13`), release 1.4 from 70f5c9b (run
`signoff-14`) and release 1.5 from e9ec35e (run `signoff-15`). Each release
commit changes only documents, records and `tools/README.rst` over the
commit that was run; release 1.4's also adds `scripts/drc_windows.py`,
which counts the DRC windows of several sign-off runs and takes no part in
the build.

## Targets and results

Figures from run `signoff-15` (commit e9ec35e): the whole sign-off, the
project's own checks, the equivalence proof of the final netlist, `make
handoff`, `make clock-report` and the bench. Release 1.4's figures are those
of `signoff-14`. Cells are counted apart from the 768 spare cells where the
row says so.

| Target | Specification or goal | Release 1.4 | Release 1.5 |
|---|---|---|---|
| Core clock, setup at SS, both modes | 0.9375 ns, 28 ps uncertainty, 5% derate; goal at least +13.6 ps | +38.7 ps | +24.5 ps (`win_data[211]` into its skid register) |
| Hold at FF, both modes | 8 ps uncertainty | +7.3 ps | +9.4 ps |
| Hold at FF in the hand-off views, no port drive | at least 0 | +8.0 ps at FF, +15.8 ps at TT | +9.4 ps at FF, +14.3 ps at TT, +17.3 ps at SS |
| Sustained throughput with bank conflicts | at most 280 cycles a group | 256, 256 with `in_order` set | 256 (bench `workload`), 256 with `in_order` set (`in_order_workload`) |
| Throughput without conflicts | 256 cycles a group | 256 | 256 (bench `conflict_free`) |
| Window load | 1,056 cycles | 1,056 | 1,056 (bench `workload`) |
| Ranking after the last sketch read | at most 14 cycles | 12 at W = 4 | 12 (RTL assertion in every run) |
| Merge loop | 4 cycles | 4 | 4 (RTL assertion in every run) |
| Port registers against the mean clock arrival | ASAP7: 5% or 30 ps | within 20.7 ps | within 16.9 ps |
| Clock skew at SS | goal at most 51 ps (release 1.0's) | 41.5 ps | 42.1 ps: registers from 361.3 ps (PV) to 403.5 ps (gather) |
| Branch skew at SS, QK and PV | | 41.4 and 32.4 ps | 32.9 and 23.4 ps |
| Clock slew | 60 ps at TT; largest register slew near 43 ps | 22.1 ps; 44.2 ps (tree builder, SS), 34.3 ps after the clock stage | 23.1 ps; 43.0 ps (tree builder, SS), 36.5 ps after the clock stage (flow extraction, SS) |
| Branch means at SS | goal within 28 ps | within 16.9 ps | within 22.3 ps, 368.8 (PV) to 391.1 ps (gather) (specification, section Clock structure) |
| Static IR drop at SS, per rail | 2% (12.6 mV) | 1.84% (11.6 mV) on VDD, 1.49% (9.4 mV) on VSS, estimate | 1.84% (11.6 mV) on VDD, 1.49% (9.4 mV) on VSS, estimate (typical macro views and stated macro powers) |
| SLVT share of cells | at most 28% | 6.6% | 5.8% (own check) |
| Standard-cell idle power at TT | at most 15% of full load | 5.3% | 6.1%: 2.33 of 38.0 mW (own check) |
| Clock network power at TT, full load | goal at most 14.0 mW | 12.8 mW | 13.3 mW (own check) |
| Sorter nets against their Steiner length | each at most 1.3 | 0 of 5,263, worst 1.29 | 0 of 5,270, worst 1.30 (own check), after the sorter-net stage moved a cell of each of 7 nets |
| Wire length | goal at most 778,855 um | 745,686 um | 749,060 um |
| Hold buffers | goal at most 6,984 | 6,460 | 6,972 (own check) |
| Cells without a load | none | 0 | 0 (own check; the 768 spare cells are left out by name, and 584 unused second outputs of full adders in use are listed) |
| Spare cells | a group within about 30 um of every logic cell, under 1% of the cells | none | 48 groups of 16 (768 cells, 0.96% of the 80,020 logic cells); furthest logic cell 28.9 um from a group; 48 spare flops on the free-running branch, none on a scan chain (own check) |
| Utilization | 46% at the floorplan | 45.7% at the floorplan, 48.2% final | 45.7% at the floorplan, 48.5% final |
| Outline | 1.2:1, die fixed at RTL freeze | die 261.792 x 218.160 um (57,113 um2) | unchanged |
| Macro area | at least 13,196 um2 | 13,196 um2 | unchanged |
| Cells | about 50,000, ceiling 100,000 | 63,812 synthesized, 79,258 placed | 63,812 synthesized; 80,020 placed with scan, tree and hold buffers (taps and fill not counted), and the 768 spare cells apart (80,788 in the sign-off's count) |
| DRC, LVS, router markers | clean | 0 judged markers in 331 windows of five draws, clean, 0 | 0 judged markers in 439 of 594 windows (13 draws of 119), clean, 0 |
| Equivalence of the final netlist | | sign-off, own proof | sign-off, own proof (`make equivalence-final`) EQUIVALENT, with the spares in the netlist |
| Scan | 16 chains, shift at 200 MHz | 82 and 15 x 1,126 or 1,127 flops | the same chains, shift simulation passes (own check) |
| Power at SS, workload | | 101.7 mW (estimate) | 102.0 mW, 69.5 mW of it the macros (estimate) |

The thinnest margins are the hold buffers (12 below the goal), hold at FF
(+9.4 ps) and the IR drop (1.0 mV left on VDD). Setup, the hold buffers,
the wire length, the clock power, the idle ratio and the spread of the
branch means are worse than release 1.4's, each within its goal. All of it
comes from the clock tree that the spare flops changed: the placement
before the tree is release 1.4's, and the tree's mean arrival at SS rose
by 11.7 ps (`runs/signoff-15.rst`).

## What is closed and what is open

Closed: the specification, interface and design review (with the review of
the spare-cell plan, D29 to D37); the reference model and its format
check; the RTL of all six units with revision 2 folded in, and the
testbench (the design's twelve runs and nine more, bit-exact against the
model), coverage and mutants on them; constraints by mode; synthesis,
floorplan, power grid, scan (without loadless tie cells), the spare-cell
groups, the clock tree among unfenced registers with its leaves balanced
at the tree stage and on the routed layout, routing, the hold ECO, the
sorter-net stage and GDS; the clock skew goal (42.1 ps against 51);
equivalence of the placed and the final netlist with the RTL; every own
check, the sorter wirelength and the spare check included, and the probes
that show the loadless and spare checks and the sorter-net and clock
stages failing on a damaged input; the hand-off views, with an abstract
equal to release 1.4's; the integration notes (`doc/integration.rst`),
which say what chip integration takes again.

Open:

- DRC is judged on samples: the sign-off command's deck runs on 119 of the
  die's 594 windows in a run, and 14 rules that stock blocks also break
  (105,539 to 111,020 markers a draw) are not judged. On release 1.5's GDS
  the default draw and 12 more seeds covered 439 of the 594 windows,
  with no judged marker. 155 windows have not been checked. The draws of seeds
  0 to 47 together reach only 500 of the 594, so the rest are rarely drawn
  (`runs/signoff-15.rst`).
- No metal-only revision has been made with the spares, so their use (the
  specification, section Spare cells) rests on the plan. A used spare flop
  is an unscanned register. The spare check reads the DEF only, and a group
  moved as a whole fails only its reach, not its spread.
- The spare flops made the tree builder build about 300 more buffers and
  the tree 11.7 ps later at SS, most of it in the gather branch. The clock
  stage balances the registers into its 40 ps window but does not pull the
  branch means together, and it leaves buffers whose nets are longer than
  50 um alone. Setup (+24.5 ps) and the hold buffers (6,972, 12 below the
  goal) lost against release 1.4 for that reason (`runs/signoff-15.rst`).
- The clock stage's probe damages a held net so crudely that the routing
  check and the extraction also catch it, so it does not show the stop
  alone catching a small change that stays connected.
- Global route ends with 17 gcell edges above the capacity that it keeps
  for detailed routing, all with free tracks (GRT-9010); the detailed
  router leaves no violation.
- A window load whose sketch rows arrive while a group is being ranked takes
  up to 1,067 cycles, because the sketch macro's port is busy one cycle in
  four. The bench's 1,056 is measured with the engine idle.
- Power and IR figures rest on the macros' typical-only views and the
  specification's macro powers, so they are estimates.
- The Liberty views leave out the clock-crossing exceptions, which the
  timing model writer drops. Each corner's hand-off SDC is right at that
  corner only.
- The sign-off command's equivalence check leaves 40 compare points (the
  estimator's score registers) to random cycles. The project's own proof of
  the final netlist (`make equivalence-final`) proved them in signoff-15.
- The loadless check passes an unused second output of a cell whose other
  output is used: 584 carry outputs of full adders that synthesis uses for
  their sum alone. A strict reading, in which any output without a load
  fails, would fail on them.
- The sorter-net stage is 836 lines, and its refill may put a different
  filler or decap cell where it took one out.

## Building and testing

The test command, which continuous integration runs, is:

    make test

It checks the number formats of the reference model, that the committed test
cases are current, the lock, design, bench, coverage and mutants through the
sign-off command, and the flow through placement with its equivalence proof,
early sign-off and floorplan check. It ends with a line `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off, then the project's own checks (`own-*` targets) and the
equivalence proof of the final netlist against the RTL
(`equivalence-final`), and `make handoff` then writes the hand-off views to
`build/flow/handoff/`. Other targets: `synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `clock` (the clock leaves balanced on the routed layout),
`eco` (the hold repair on the routed layout), `sorter` (the
sorter-net stage on the repaired layout), `final`, `gds`, `picture`,
`placement-picture`, `sorter-spread`, `clock-report`, `equivalence` (the
placed netlist), `early`, `check-floorplan`. `sorter-probe`,
`clock-probe`, `own-loadless-probe` and `spares-probe` show the sorter-net
and clock stages' checks, the loadless check and the spare check failing
on a damaged copy of their input, and `make handoff-compare
REFERENCE=folder` compares the hand-off views with those of an earlier
release's build folder. Results go to `build/`.

To rebuild an earlier release, check out the commit that the release table
names for its layout inputs into a clean folder and run `make signoff` and
`make handoff` there. Release 1.2's revision 2 layout comes from its own
`eco1-*` targets, which `make signoff` at that commit runs; that commit
also needs `patch` and the z3 SMT solver, as its README says.

The project needs the `signoff` command, which is the sign-off of record
(only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys and Python 3. The
tools that run synthesis, layout, simulation and equivalence, with their
versions, are in [tools/README.rst](tools/README.rst).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, memories,
  pipeline, unit interfaces, clocks and resets, floorplan and RTL freeze.
- `doc/interface.rst`: ports, streams, registers and resets.
- `doc/design_review.rst`: the design review's findings and what covers each.
- `doc/integration.rst`: integration notes for the chip: views, pins, supplies, budgets, resets, scan and figures.
- `runs/`: the table of runs (`runs.csv`), the recorded sign-off figures
  (`signoff.csv`) and a record of each run that decided something.

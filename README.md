# Ulva-TKA

Ulva-TKA is the sparse-attention top-k engine of an edge LLM inference
accelerator. It holds a window of 256 keys and values, ranks the keys of each
grouped-query attention group (four query heads sharing one KV head) with
INT4 sketches, and computes exact FP8 attention for each head over its 16
best keys, with BF16 outputs and each head's FP32 max and sum. It is one flat
ASAP7 block at 1.0667 GHz (0.9375 ns) with seven SRAM macros, built at
`KEYS_PER_CYCLE` = 4.

![Routed layout](doc/layout.png)

The layout of release 1.6 (revision 3) from run `signoff-16` (commit
957bb92), drawn by `make picture` (`scripts/layout_image.tcl`) from the
ECO's final DEF: placed cells in grey, the seven macros framed in cyan, the
three placement fences in magenta, the 48 spare-cell groups as green
squares and the 15 spare cells that revision 3 uses marked in red (groups
g00, g01, g04 and g36, near the south-west corner), with the routing left out. The
four KV banks form a spine of two columns flush with the north edge, 28 um
from the west edge, with the query RAMs at the west edge and the sketch RAM
in the north-east corner. The sorter, the estimator and PV are placed in
fenced regions east of the spine; the fences are taken away before the
clock tree is built. `doc/placement_units.png` shows where each unit's
cells are placed, with a legend and the fences (`make placement-picture`).

**Status: release 1.6, SIGNOFF PASS on both configurations, with one item
of the project's own open.** Release 1.6 is release 1.5's layout with
revision 3 of the design (`CTRL` bit 1, `freeze`, holds the four event
counters; `ID` reads 0x544B4103) made on metal only from 15 of release
1.5's spare cells: no cell added, removed, resized or moved, 33 nets routed
again, masks V1 to V6 and M2 to M7 changed and every other layer release
1.5's. Run `signoff-16`, a `make signoff` and `make handoff` from a clean
clone of commit 957bb92 with an empty home folder, built release 1.5's
layout and then revision 3's, and gave SIGNOFF PASS for release 1.5's
configuration (27 passed) and for revision 3's (`signoff/ulva_tka_eco2.toml`,
28 passed, with the frozen check and the ECO's goals), with every own check
passing on both layouts. Under the release bars (`signoff run --release`,
runs `release-11` and `release-12`) both gave SIGNOFF PASS (28 and 29 passed, each with the record
check's 29 figures within their bounds). `make test` in a clean clone of
7a19eb2 (run `ci-18`) ended with 6 passed and 0 failed; that commit changed documents and records only.
Open: the project's own direct proof of revision 3's final netlist against
the patched RTL (`make eco2-equivalence`) ended with no answer, so `make
signoff` exits with an error; a chain of two complete proofs of the
project's own stands in (the patched RTL against its synthesis, `make
eco2-equivalence-synth`, and that synthesis against the final netlist,
`make eco2-equivalence-netlists`, both EQUIVALENT), and the sign-off's
equiv check proves the second link too. `signoff/pending` holds that one
row of the project's own, so release 1.6 is not called signed off.
Release 1.5 (commit f8be8fa) stays signed off.

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | acaff7c | First layout through the whole sign-off (SIGNOFF PASS, run `release-2`). The sorter wirelength was pending with 39 nets above 1.3. |
| 1.1 | ad01d4f (its layout inputs are those of a151c50, built in run `signoff-10`) | The KV spine moved 28 um from the west edge, with fences for the sorter, the estimator and PV, so that no macro separates sorter pins; sorter padding and same-row pairs; a hold ECO on the routed layout against ideal input edges; every macro supply pin joined; a workload IR report in the flow; BUFx6f clock roots and sized result port clocking. |
| 1.2 | 92f8419 (its layout inputs are those of b01dabd, built in run `signoff-12`) | Revision 2 (ID 0x544B4102): `CTRL` at 0x020 with `in_order`, which makes the gather scheduler read each head's keys in rank order. Made as a functional ECO on release 1.1's routed database: 76 cells added, 28 removed, 36 swapped to SLVT in place, none moved, and only the 213 nets that the patch touches routed again. |
| 1.3 | d67f634 (its layout inputs are those of 5dbbdf5, built in run `signoff-13`) | Revision 2 in `rtl/` and `tb/`, laid out anew: the clock tree built among unfenced registers, with buffers ahead of early macro clock pins and without the result port clocking; the tie cells that the scan swap left without a load removed; a stage that moves a cell of each sorter net over 1.3 on the routed layout. The abstract is byte for byte release 1.2's. Not signed off: clock skew 57.4 ps against 51. |
| 1.4 | 0c85e88 (its layout inputs are those of 70f5c9b, built in run `signoff-14`) | The clock leaves balanced twice: by buffer sizes at the tree stage, and on the extracted routed tree by a new clock stage that resizes buffers on short nets, puts delay buffers after leaves that stay early and routes only the changed clock nets. Clock skew 41.5 ps at SS. The abstract is byte for byte release 1.3's. SIGNOFF PASS. |
| 1.5 | f8be8fa (its layout inputs are those of e9ec35e, built in run `signoff-15`) | 48 spare-cell groups in the base layers, placed by query after the fences go and before the tree: four inverters, two NAND2, two NOR2, AOI21, OAI21, AOI22, XOR2, BUFx4 and a flop on the free-running clock each, with their own ties; every logic cell within 28.9 um of a group. A new own check and its probe, and a probe of the clock stage. The abstract is byte for byte release 1.4's. SIGNOFF PASS. |
| 1.6 | 86fc82d (its layout inputs are those of 957bb92, built in run `signoff-16`) | Revision 3 (ID 0x544B4103): `CTRL` bit 1, `freeze`, holds GROUPS, LOADS, CONFLICTS and STALLS. A metal-only ECO on release 1.5's final layout (`eco2-*` targets): 14 spare gates and the spare flop `spare_g01_dff_0` joined by wires and vias, 7 pins moved, 33 nets routed again with every other net held; no cell added, removed, resized or moved; masks V1 to V6 and M2 to M7 changed. `rtl/` and `tb/` stay revision 2; the revision is a pair of patches in `eco/`. The abstract is byte for byte release 1.5's. SIGNOFF PASS on both configurations; the project's own direct proof of the final netlist is open. |

Each release builds from a clean checkout of the commit named for its
layout inputs with `make signoff` and `make handoff`: release 1.0 was
rebuilt that way from acaff7c (run `release-2`), release 1.1 from a151c50
(run `signoff-10`), release 1.2 from b01dabd (run `signoff-12`), release
1.3 from 5dbbdf5 (run `signoff-13`), release 1.4 from 70f5c9b (run
`signoff-14`), release 1.5 from e9ec35e (run `signoff-15`) and release 1.6
from 957bb92 (run `signoff-16`, whose `make signoff` builds release 1.5's
layout and then revision 3's). Each release commit changes only documents,
records and `tools/README.rst` over the commit that was run; release 1.4's
also adds `scripts/drc_windows.py`, which counts the DRC windows of several
sign-off runs and takes no part in the build, and release 1.6's adds the
targets `eco2-gate-runs`, `eco2-equivalence-synth` and
`eco2-equivalence-netlists` (run after the build), the job that proves
one netlist against another in `tools/`, and the row of `signoff/pending`.

## Targets and results

Figures from run `signoff-16` (commit 957bb92), which built both layouts
from a clean clone: the whole sign-off of both configurations, the
project's own checks on both layouts, the equivalence proofs of both final
netlists, `make handoff` and the bench. Figures that need `make
clock-report` (branch skew and means, the tree builder's slew) are those of
`signoff-15`, on the same release 1.5 layout; revision 3 changed no clock
net. Cells are counted apart from the 768 spare cells where the row says
so.

| Target | Specification or goal | Release 1.5 (revision 2) | Release 1.6 (revision 3) |
|---|---|---|---|
| Core clock, setup at SS, both modes | 0.9375 ns, 28 ps uncertainty, 5% derate; goal at least +13.6 ps | +24.5 ps (`win_data[211]` into its skid register) | +24.5 ps, the same path; +2.601 ns in shift |
| Hold at FF, both modes | 8 ps uncertainty | +9.4 ps | +9.4 ps |
| Hold at FF in the hand-off views, no port drive | at least 0 | +9.4 ps at FF, +14.3 ps at TT, +17.3 ps at SS | +9.4 ps at FF, +14.3 ps at TT, +17.3 ps at SS |
| Sustained throughput with bank conflicts | at most 280 cycles a group | 256 (bench `workload`), 256 with `in_order` set (`in_order_workload`) | 256 (bench `workload`), 256 with `in_order` set (`in_order_workload`) |
| Throughput without conflicts | 256 cycles a group | 256 (bench `conflict_free`) | 256 (bench `conflict_free`) |
| Window load | 1,056 cycles | 1,056 (bench `workload`) | 1,056 (bench `workload`) |
| Ranking after the last sketch read | at most 14 cycles | 12 (RTL assertion in every run) | 12 (RTL assertion in every run) |
| Merge loop | 4 cycles | 4 (RTL assertion in every run) | 4 (RTL assertion in every run) |
| Port registers against the mean clock arrival | ASAP7: 5% or 30 ps | within 16.9 ps | within 16.9 ps |
| Clock skew at SS | goal at most 51 ps (release 1.0's) | 42.1 ps: registers from 361.3 ps (PV) to 403.5 ps (gather) | 42.1 ps, as release 1.5 |
| Branch skew at SS, QK and PV |  | 32.9 and 23.4 ps | as release 1.5 (no clock net was routed again) |
| Clock slew | 60 ps at TT; largest register slew near 43 ps | 23.1 ps; 43.0 ps (tree builder, SS), 36.5 ps after the clock stage (flow extraction, SS) | 23.1 ps at TT |
| Branch means at SS | goal within 28 ps | within 22.3 ps, 368.8 (PV) to 391.1 ps (gather) (specification, section Clock structure) | as release 1.5 |
| Static IR drop at SS, per rail | 2% (12.6 mV) | 1.84% (11.6 mV) on VDD, 1.49% (9.4 mV) on VSS, estimate (typical macro views and stated macro powers) | 1.84% (11.6 mV) on VDD, 1.49% (9.4 mV) on VSS, estimate |
| SLVT share of cells | at most 28% | 5.8% (own check) | 5.8% (own check) |
| Standard-cell idle power at TT | at most 15% of full load | 6.1%: 2.33 of 38.0 mW (own check) | 6.1%: 2.33 of 38.0 mW (own check) |
| Clock network power at TT, full load | goal at most 14.0 mW | 13.3 mW (own check) | 13.3 mW (own check) |
| Sorter nets against their Steiner length | each at most 1.3 | 0 of 5,270, worst 1.30 (own check), after the sorter-net stage moved a cell of each of 7 nets | 0 of 5,270, worst 1.30, and none longer than in release 1.5 (own check) |
| Wire length | goal at most 778,855 um | 749,060 um | 749,329 um (+269 um in the 33 rerouted nets) |
| Hold buffers | goal at most 6,984 | 6,972 (own check) | 6,972 (own check) |
| Cells without a load | none | 0 (own check; the 768 spare cells are left out by name, and 584 unused second outputs of full adders in use are listed) | 0 (own check; the 657 unused spare cells are left out by name, and the 15 used ones are checked as used) |
| Spare cells | a group within about 30 um of every logic cell, under 1% of the cells | 48 groups of 16 (768 cells, 0.96% of the 80,020 logic cells); furthest logic cell 28.9 um from a group; 48 spare flops on the free-running branch, none on a scan chain (own check) | 15 used (14 logic cells in groups g00, g01, g04 and g36, and the flop `spare_g01_dff_0` alone on its clock leaf, on no scan chain); the 657 others as release 1.5 left them (own check) |
| Utilization | 46% at the floorplan | 45.7% at the floorplan, 48.5% final | 45.7% at the floorplan, 48.5% final (own check) |
| Outline | 1.2:1, die fixed at RTL freeze | die 261.792 x 218.160 um (57,113 um2) | unchanged (frozen check) |
| Macro area | at least 13,196 um2 | 13,196 um2 | 13,196 um2 |
| Cells | about 50,000, ceiling 100,000 | 63,812 synthesized; 80,020 placed with scan, tree and hold buffers (taps and fill not counted), and the 768 spare cells apart (80,788 in the sign-off's count) | 63,676 synthesized from the patched RTL (the equivalence reference); the placed cells are release 1.5's |
| DRC, LVS, router markers | clean | 0 judged markers in 439 of 594 windows (13 draws of 119), clean, 0 | 0 judged markers in all 25 windows that the changed nets cross, and in 397 of 594 windows in all (10 draws of 119); LVS clean; 0 router markers |
| Equivalence of the final netlist |  | sign-off, own proof (`make equivalence-final`) EQUIVALENT, with the spares in the netlist | sign-off (final netlist against the patched RTL's synthesis, all points; against the patched RTL, all but the 40 estimator score registers, which random runs cover); own proofs of the patched RTL against its synthesis and of that synthesis against the final netlist EQUIVALENT (`make eco2-equivalence-synth`, `make eco2-equivalence-netlists`); own direct proof of the final netlist ended with no answer (`make eco2-equivalence`, pending) |
| Metal-only change | base layers fixed; goals: no cell added, removed, resized or moved, at most 33 nets rerouted (the plan's count) | | 0 cells added, removed, resized or moved; 33 nets rerouted; base layers, pins and outline unchanged and V7 to V9, M8, M9 unchanged (frozen check, 9 of 9); masks V1 to V6 and M2 to M7 changed, M1 and every cell layer unchanged (`make eco2-masks`) |
| Freeze runs on the final netlist | | | `freeze_ctrl`, `freeze_write_event`, `freeze_groups`, `freeze_random` pass without delays (`make eco2-gate-runs`) |
| Scan | 16 chains, shift at 200 MHz | the same chains, shift simulation passes (own check) | the same chains, shift simulation passes (own check) |
| Power at SS, workload |  | 102.0 mW, 69.5 mW of it the macros (estimate) | 102.0 mW (estimate) |

The thinnest margins are those of release 1.5, which revision 3 kept: the
hold buffers (12 below the goal), hold at FF (+9.4 ps) and the IR drop
(1.0 mV left on VDD). Against release 1.4, setup, the hold buffers, the
wire length, the clock power, the idle ratio and the spread of the branch
means got worse with the spare flops, each within its goal; the tree's mean
arrival at SS rose by 11.7 ps (`runs/signoff-15.rst`). Revision 3 moved
setup and hold by at most 1.7 ps at any corner and added 269 um of wire
(`runs/signoff-16.rst`).

## What is closed and what is open

Closed: the specification, interface and design review (with the review of
the spare-cell plan, D29 to D37, and of revision 3, D38 to D51); the
reference model and its format check; the RTL of all six units with
revision 2 folded in, and the testbench (the design's twelve runs and nine
more, bit-exact against the model), coverage and mutants on them;
constraints by mode; synthesis, floorplan, power grid, scan (without
loadless tie cells), the spare-cell groups, the clock tree among unfenced
registers with its leaves balanced at the tree stage and on the routed
layout, routing, the hold ECO, the sorter-net stage and GDS; the clock skew
goal (42.1 ps against 51); equivalence of the placed and the final netlist
with the RTL; every own check, the sorter wirelength and the spare check
included, and the probes that show the loadless and spare checks and the
sorter-net and clock stages failing on a damaged input; the hand-off views,
with an abstract equal to release 1.4's; the integration notes
(`doc/integration.rst`), which say what chip integration takes again.

Closed for revision 3 (release 1.6): the RTL and bench patches in `eco/`
against the locked revision 2 sources, with the four freeze runs, coverage
and mutants on the patched RTL in the sign-off and in CI; the metal-only
ECO stage (`eco2-*` targets) on release 1.5's final database, which used 15
spare cells, routed 33 nets again and added, removed, resized or moved no
cell; the mask comparison (V1 to V6 and M2 to M7 changed, every other layer
release 1.5's); revision 3's sign-off configuration with its frozen check
and its goals; the own checks on its layout, the used-spare list included;
the freeze runs on its final netlist (`make eco2-gate-runs`), which fail on
release 1.5's; DRC draws over all 25 windows that the changed nets cross;
its hand-off views, with an abstract byte for byte release 1.5's.

Open:

- DRC is judged on samples: the sign-off command's deck runs on 119 of the
  die's 594 windows in a run, and 14 rules that stock blocks also break
  (105,539 to 111,020 markers a draw) are not judged. On release 1.5's GDS
  the default draw and 12 more seeds covered 439 of the 594 windows,
  with no judged marker. 155 windows have not been checked. The draws of seeds
  0 to 47 together reach only 500 of the 594, so the rest are rarely drawn
  (`runs/signoff-15.rst`). On revision 3's GDS, ten draws covered all 25
  windows that its changed nets cross and 397 windows in all, with no
  judged marker (`runs/signoff-16.rst`).
- A make call with a `THREADS` other than the build's redoes synthesis and
  every stage after it, since the thread count is part of the synthesis
  command that the stage stamps hash. Run make with the `THREADS` of the
  build (8 by default).
- Pending (`signoff/pending`, a row of the project's own): the project's
  direct proof of revision 3's final netlist against the patched RTL
  (`make eco2-equivalence`) ended with no answer (exit code 2) in run
  signoff-16, and again in three runs of the same job with other hints (release 1.5's
  synthesis stages, both stages, none): the equivalence tool finds no
  relation between the registers; under the pairing that it tried, 3,522
  points differed, the sketch RAM's clock pin first, with no trace that
  shows a difference.
  The same job proves release 1.5's final netlist against `rtl/`. Standing
  in: the patched RTL is proved equal to its own synthesis (`make
  eco2-equivalence-synth`, EQUIVALENT, exit 0), and that synthesis equal
  to the final netlist (`make eco2-equivalence-netlists`, EQUIVALENT, exit
  0), which the sign-off's equiv check also proves at every output,
  register, clock, reset and macro input. Because the direct proof fails,
  `make signoff` ends with an error after running everything else.
- Revision 3's bench patch changes six existing runs beyond the `ID`
  check, where the change was meant to touch only that check: `apb`,
  `ctrl`, `in_order_workload`, `in_order_toggle`, `in_order_reset_core`
  and `in_order_reset_access` now keep `CTRL` bit 1 clear in their writes.
  Under revision 2 they wrote values with bit 1 set and expected it to read
  0, which revision 3 makes a read-back of the new bit.
- Design review D40 is not covered: no run brings an event counter near
  0xFFFFFFFF, so the hold at the top and the wrap after `freeze` clears are
  not simulated. A `CTRL` write cut off by `presetn` is tested for bit 0
  only (D41).
- The freeze runs are runs of `[[extra_bench]]`: the sign-off's bench check
  and its gate-level runs take the design's twelve runs only, and at a
  release only those bind for coverage and mutants. The freeze runs pass in
  the coverage check's logs and on the final netlist without delays, not
  with the sign-off's parasitics.
- Revision 3's register (`freeze`, on the spare flop `spare_g01_dff_0`) is
  on no scan chain, so test patterns do not load it and the counters' clock
  gate enables depend on it (D48). 657 spares are left; a later revision
  takes them from the same groups. The spare check reads the DEF only, and
  a group moved as a whole fails only its reach, not its spread.
- M1 is not among the layers that revision 3's frozen check holds: that
  check counts the M1 enclosure of each new V1 via on a cell pin as an M1
  change. `make eco2-masks` compares the drawn M1 of both GDS files and
  finds it unchanged.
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
- Power and IR figures rest on the macros' typical-only views and the
  specification's macro powers, so they are estimates.
- The Liberty views leave out the clock-crossing exceptions, which the
  timing model writer drops. Each corner's hand-off SDC is right at that
  corner only.
- The sign-off command's rtl check leaves 40 compare points (the
  estimator's score registers) to random cycles. The project's own proof of
  release 1.5's final netlist (`make equivalence-final`) proved them in
  signoff-15 and signoff-16; for revision 3 the chain of `make
  eco2-equivalence-synth` and `make eco2-equivalence-netlists` proves
  them.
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
sign-off command, the same (but the lock) for revision 3 on the sources that
`eco/`'s patches make, and the flow through placement with its equivalence
proof, early sign-off and floorplan check. It ends with a line `N passed, N
failed`.

`make signoff` rebuilds release 1.5's layout from a clean checkout to GDS,
then revision 3 on it as a metal-only ECO (`build/eco2/`), and runs for each
the whole sign-off (`signoff/ulva_tka.toml`, `signoff/ulva_tka_eco2.toml`),
the project's own checks (`own-*` targets) and the equivalence proof of the
final netlist against its RTL (`equivalence-final`, `eco2-equivalence`);
for revision 3 also `eco2-equivalence-synth` and
`eco2-equivalence-netlists`, the mask comparison
(`eco2-masks`) and the freeze runs on the final netlist (`eco2-gate-runs`).
`make handoff` then writes both layouts' hand-off views to
`build/flow/handoff/` and `build/eco2/handoff/`, and `make handoff-compare`
compares them. Revision 3's own targets are `eco2-sources` (the patched RTL
and bench), `eco2-synth`, `eco2-patch` (the spare mapping), `eco2`,
`eco2-final`, `eco2-gds` and `eco2-handoff`; `make eco` stays the hold
repair. Other targets: `synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `clock` (the clock leaves balanced on the routed layout),
`eco` (the hold repair on the routed layout), `sorter` (the
sorter-net stage on the repaired layout), `final`, `gds`, `picture`,
`placement-picture`, `sorter-spread`, `clock-report`, `equivalence` (the
placed netlist), `early`, `check-floorplan`. `sorter-probe`,
`clock-probe`, `own-loadless-probe` and `spares-probe` show the sorter-net
and clock stages' checks, the loadless check and the spare check failing
on a damaged copy of their input, and `make handoff-compare
REFERENCE=folder` compares the hand-off views with those of an earlier
release's build folder. Results go to `build/`. The ECO stage needs `patch`
and the z3 SMT solver.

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

# Ulva-TKA

Ulva-TKA is the sparse-attention top-k engine of an edge LLM inference
accelerator. It holds a window of 256 keys and values, ranks the keys of each
grouped-query attention group (four query heads sharing one KV head) with
INT4 sketches, and computes exact FP8 attention for each head over its 16
best keys, with BF16 outputs and each head's FP32 max and sum. It is one flat
ASAP7 block at 1.0667 GHz (0.9375 ns) with seven SRAM macros, built at
`KEYS_PER_CYCLE` = 4.

![Routed layout](doc/layout.png)

The routed layout of run `signoff-10` (commit a151c50), drawn by `make picture`
(`scripts/layout_image.tcl`) from the final DEF. The four KV banks form a
spine of two columns flush with the north edge, 28 um from the west edge,
with the query RAMs at the west edge and the sketch RAM in the north-east
corner. The sorter, the estimator and PV stand in fenced regions east of the
spine. `doc/placement_units.png` shows where each unit's cells are placed,
with a legend and the fences (`make placement-picture`).

**Status: release 1.2, not signed off.** Release 1.2 is revision 2 of the
design, an ECO on release 1.1's routed layout that adds `CTRL.in_order`
(the Ulva-TKA interface, section Registers); its release commit is named in
the release table below. Run `signoff-12`, a `make signoff` from a clean
clone of commit b01dabd, rebuilt release 1.1's layout from the frozen
sources and revision 2's on top of it, and gave SIGNOFF PASS on both
sign-off configurations (release 1.1: 27 passed; revision 2: 28 passed,
with its own ECO goals met: 0 cells moved, 76 added, 213 nets rerouted).
Under the release bars (`signoff run --release`) revision 2 gave SIGNOFF
PASS (`release-6`, 29 passed). The sorter wirelength check, one of the
project's own checks, fails on 6 of 5,435 nets (worst 2.09) in both
layouts, so the block is not signed off; the item stays in
`signoff/pending` (`runs/closure-2.rst`). The RTL and the testbench are
frozen as released; revision 2's changes are patches in `eco/` that `make`
applies to copies (`runs/eco1-1.rst`, `runs/eco1-2.rst`).

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | acaff7c | First layout through the whole sign-off (SIGNOFF PASS, run `release-2`). The sorter wirelength was pending with 39 nets above 1.3. |
| 1.1 | ad01d4f (its layout inputs are those of a151c50, built in run `signoff-10`) | The KV spine moved 28 um from the west edge, with fences for the sorter, the estimator and PV, so that no macro separates sorter pins; sorter padding and same-row pairs; a hold ECO on the routed layout against ideal input edges; every macro supply pin joined; a workload IR report in the flow; BUFx6f clock roots and sized result port clocking. |
| 1.2 | 92f8419 (its layout inputs are those of b01dabd, built in run `signoff-12`) | Revision 2 (ID 0x544B4102): `CTRL` at 0x020 with `in_order`, which makes the gather scheduler read each head's keys in rank order. Made as a functional ECO on release 1.1's routed database: 76 cells added, 28 removed, 36 swapped to SLVT in place, none moved, and only the 213 nets that the patch touches routed again. Release 1.1's layout and figures are unchanged. An earlier release commit, de63e9a, had a route that moved six more nets and missed the plan (run `signoff-11`). |

Each release builds from a clean checkout of its commit with `make signoff`
and `make handoff`. Release 1.0 was rebuilt that way from acaff7c (run
`release-2`), release 1.1's layout from a151c50 (run `signoff-10`), and
release 1.2's from b01dabd (run `signoff-12`). Each release commit
changes only documents and records over the commit that was run.

## Targets and results

Figures from run `signoff-12` (commit b01dabd): the whole sign-off of
both configurations, the project's own checks on both layouts, `make
handoff` and the bench on the RTL of each revision. Release 1.1's figures
are those of `signoff-10`, which `signoff-11` and `signoff-12` repeated to
the digit.

| Target | Specification | Release 1.1 | Revision 2 (release 1.2) |
|---|---|---|---|
| Core clock, setup at SS, both modes | 0.9375 ns, 28 ps uncertainty, 5% derate | +13.6 ps | +14.1 ps |
| Hold at FF, both modes | 8 ps uncertainty | +2.5 ps | +2.6 ps |
| Hold at FF in the hand-off views, no port drive | at least 0 | +2.6 ps at FF, +8.7 ps at TT | +2.0 ps at FF, +8.7 ps at TT |
| Sustained throughput with bank conflicts | at most 280 cycles a group | 256 (bench `workload`) | 256, and 256 with `in_order` set (`in_order_workload`); 256.05 on the slowest rank mix found (`in_order_worst`) |
| Throughput without conflicts | 256 cycles a group | 256 (bench `conflict_free`) | 256 |
| Window load | 1,056 cycles | 1,056 (bench `workload`) | 1,056 |
| Ranking after the last sketch read | at most 14 cycles | 12 at W = 4 (RTL assertion in every run) | 12 |
| Merge loop | 4 cycles | 4 (RTL assertion in every run) | 4 |
| Port registers against the mean clock arrival | ASAP7: 5% or 30 ps | within 38.7 ps (46.9 ps allowed) | within 38.3 ps |
| Clock skew at SS, clock slew | slew 60 ps at TT | 116 ps, 26 ps (sign-off); per branch in the specification, section Clock structure | 116 ps, 26 ps |
| Static IR drop at SS, per rail | 2% (12.6 mV) | 1.84% (11.6 mV), estimate (typical macro views and stated macro powers); the flow's own report: 10.7 mV on VDD, 8.8 mV on VSS | 1.84% (11.6 mV), estimate |
| SLVT share of cells | at most 28% | 5.0% (own check) | 5.1% |
| Standard-cell idle power at TT | at most 15% of full load | 5.1%: 1.97 of 38.6 mW; clock network 14.0 mW at full load (own check) | 5.1%: 1.98 of 38.6 mW |
| Sorter nets against their Steiner length | each at most 1.3 | **missed**: 6 of 5,435 nets above 1.3, worst 2.09, aggregate 1.012 (own check, pending); no sorter net has pins on both sides of a macro | **missed**, the same 6 nets (no sorter net is touched) |
| Utilization | 46% at the floorplan | 46.0% at the floorplan, 48.9% final | 48.9% |
| Outline | 1.2:1, die fixed at RTL freeze | die 261.792 x 218.160 um (57,113 um2) | unchanged |
| Macro area | at least 13,196 um2 | 13,196 um2 | unchanged |
| Cells | about 50,000, ceiling 100,000 | 64,615 synthesized, 83,511 (6,984 hold buffers) placed with scan, tree, hold buffers, taps | 83,559 placed: 76 added, 28 removed, 36 swapped to SLVT, 0 moved (the patched RTL synthesizes to 63,812, the equivalence reference) |
| ECO plan (revision 2's own goals) | | | cells moved 0 of at most 0, cells added 76 of at most 76, nets rerouted 213 of at most 213 |
| Frozen against release 1.1's routed layout | ports, pins, pin order, outline, clock tree, placement | | passed, with the new register and the 28 removed gates excepted |
| DRC, LVS, router markers | clean | 0 judged markers in the deck's 119 sampled windows, clean, 0 | the same |
| Equivalence of the final netlist | | with the RTL (sign-off and own proof) | with the patched RTL and its synthesis (sign-off), own proof (`make eco1-equivalence`) passed |
| Scan | 16 chains, shift at 200 MHz | 82 and 15 x 1,126 or 1,127 flops, shift simulation passes (own check) | chain 14 holds the new register, 1,127 flops; shift simulation passes |
| Power at SS, workload | | 102.3 mW, 69.4 mW of it the macros (estimate) | 102.3 mW (estimate) |

The thinnest margins are hold at FF (+2.5 ps in the sign-off, after the
hold ECO's 3 ps target, and +2.0 ps in revision 2's hand-off views) and
setup at SS (+13.6 and +14.1 ps). Revision 2's worst slew at SS is a new
gate's input at 285 ps against the 320 ps limit.

## What is closed and what is open

Closed: the specification, interface and design review (with the review of
the new floorplan, D13 to D19, and of revision 2's change, D20 to D23); the
reference model and its format check; the RTL of all six units, frozen at
commit 84035d6, and revision 2's RTL patch; the testbench (twelve runs,
bit-exact against the model) and revision 2's bench patch (nine more runs,
with `CTRL` and `ID`, the in-order workload, one-bank, toggle, reset and
worst-case runs), coverage and mutants on both revisions; constraints by
mode; synthesis, floorplan, power grid, scan, clock tree, routing, the hold
ECO and GDS; revision 2's functional ECO on release 1.1's routed database
(`make eco1-gds`), frozen against it and within its own plan (0 cells moved,
76 added, 213 nets rerouted), with its final netlist proved equal
to the patched RTL; equivalence of the placed and the final netlist with
the RTL; the floorplan in which no macro separates sorter pins (`make
sorter-spread`: 0 of 5,258 nets); the macro supply pins, all joined, and the
flow's own drop report with the workload's activity and the specified macro
powers; hold at every input port without the assumed driver, in the block
and in the hand-off views; the clock network at 14.0 mW at TT (release 1.0:
14.7 mW); five of the six own checks on both layouts; the hand-off views of
both revisions (`make handoff`); the integration notes
(`doc/integration.rst`), which say what revision 2 changes for the chip.

Open:

- Sorter wirelength, net by net: 6 nets above 1.3 (pending), down from 39.
  They are nets of under 1.4 um between cells that the legalizer stacks in
  neighbouring rows, reached through an M3 jog between access points that
  lie further apart than the pin centres. Padding, a reroute and moving
  two-pin loads into their driver's row were tried (`runs/closure-2.rst`).
- The unit branches arrive up to 28.1 ps apart at SS (release 1.0: 28 ps),
  0.1 ps more. The clock skew of 116 ps at SS (release 1.0: 51 ps) comes
  from the fences of release 1.1, which keep every clock buffer and
  synthesis clock gate out of the PV, sorter and estimator regions; a trial
  tree built with the fences taken away after placement gave 36 ps
  (`runs/eco1-1.rst`). It is not applied, since release 1.1's layout is
  frozen. Hold buffers rose from 6,346 to 6,984, and the wire length
  from 631,792 to 778,855 um, with the spine moved west.
- Global route ends with 5 to 14 gcell edges above the capacity that it
  keeps for detailed routing, all with free tracks (GRT-9010); the
  detailed router leaves no violation.
- A window load whose sketch rows arrive while a group is being ranked takes
  up to 1,067 cycles, because the sketch macro's port is busy one cycle in
  four. The bench's 1,056 is measured with the engine idle.
- Power and IR figures rest on the macros' typical-only views and the
  specification's macro powers, so they are estimates.
- The Liberty views leave out the clock-crossing exceptions, which the
  timing model writer drops. Each corner's hand-off SDC is right at that
  corner only.
- DRC is judged on samples: the sign-off command's deck runs on 119 of the
  die's 594 windows in a run, and 15 rules that stock blocks also break
  (113,747 markers in signoff-10) are not judged.
- The sign-off command's equivalence check leaves 40 compare points (the
  estimator's score registers) to random cycles. The project's own proof of
  the final netlist (`make equivalence-final`) proved them in signoff-10.
- Under the release bars (`signoff run --release`) the sign-off command
  gave SIGNOFF PASS on revision 2's layout of signoff-12 (`release-6`, 29
  passed) and SIGNOFF PASS (28 passed) on release 1.1's (`release-7`), since it does not
  judge the project's own checks (`runs/release-6.rst`).
- The ECO stage holds every other net's wires fixed while it routes the
  patch, so a new cell that lands under them must move: one cell moved in
  each run so far, and the stage stops after ten rounds. The patch is the
  same in every run since its hash seed was fixed (`runs/eco1-2.rst`).

## Building and testing

The test command, which continuous integration runs, is:

    make test

It checks the number formats of the reference model, that the committed test
cases are current, the lock, design, bench, coverage and mutants through the
sign-off command (for revision 2 as well, on the patched copies), and the flow through placement with its equivalence proof,
early sign-off and floorplan check. It ends with a line `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off, then the project's own checks (`own-*` targets) and the
equivalence proof of the final netlist against the RTL
(`equivalence-final`), and `make handoff` then writes the hand-off views to
`build/flow/handoff/`. Other targets: `synth`, `floorplan`, `place`, `cts`,
`route`, `eco` (the hold repair on the routed layout), `final`, `gds`,
`picture`, `placement-picture`, `sorter-spread`, `clock-report`,
`equivalence` (the placed netlist), `early`, `check-floorplan`. Revision 2:
`eco1-sources` (the patches in `eco/` applied to copies), `eco1-synth`,
`eco1-patch` (the patch against release 1.1's routed netlist), `eco1`
(the patch on the routed database), `eco1-final`, `eco1-gds`,
`eco1-equivalence` and `eco1-handoff`; `make signoff` and `make handoff`
run them too. `eco1-probe` shows the ECO stage's route checks failing on a
damaged copy of its routed layout, and `handoff-compare` compares revision
2's hand-off views with release 1.1's. Results go to `build/` (revision 2's to `build/eco1/`).

The project needs the `signoff` command, which is the sign-off of record
(only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys, Python 3, `patch`
and the z3 SMT solver (for the ECO's proofs). The tools
that run synthesis, layout, simulation and equivalence, with their versions,
are in [tools/README.rst](tools/README.rst).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, memories,
  pipeline, unit interfaces, clocks and resets, floorplan and RTL freeze.
- `doc/interface.rst`: ports, streams, registers and resets.
- `doc/design_review.rst`: the design review's findings and what covers each.
- `doc/integration.rst`: integration notes for the chip: views, pins, supplies, budgets, resets, scan and figures.
- `runs/`: the table of runs (`runs.csv`), the recorded sign-off figures
  (`signoff.csv`) and a record of each run that decided something.

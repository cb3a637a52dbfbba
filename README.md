# Ulva-TKA

Ulva-TKA is the sparse-attention top-k engine of an edge LLM inference
accelerator. It holds a window of 256 keys and values, ranks the keys of each
grouped-query attention group (four query heads sharing one KV head) with
INT4 sketches, and computes exact FP8 attention for each head over its 16
best keys, with BF16 outputs and each head's FP32 max and sum. It is one flat
ASAP7 block at 1.0667 GHz (0.9375 ns) with seven SRAM macros, built at
`KEYS_PER_CYCLE` = 4.

![Routed layout](doc/layout.png)

The routed layout of run `release-2` (commit acaff7c; the same image as
run `signoff-7`), drawn by `make picture`
(`scripts/layout_image.tcl`) from the final DEF. The four KV banks form the
spine at the top centre, the query RAMs sit at the west edge and the sketch
RAM at the north-east corner. `doc/placement_units.png` shows where each
unit's cells were placed in an earlier layout (`final-2`).

**Status: release 1.0, not signed off.** Release 1.0 is commit acaff7c,
tagged `release-1.0`. `make signoff` and then `make handoff` from a clean
clone of that commit (run `release-2`, `runs/release-2.rst`) gave SIGNOFF
PASS from the sign-off command (29 passed, its record check among them), and
five of the project's six own checks passed. The sorter wirelength check
fails: 39 of the sorter's 5,373 nets route above 1.3 times their Steiner
length. It is listed in `signoff/pending` after three attempts
(`runs/closure-1.rst`), so the block is not signed off. The final DEF of
release-2 is byte-identical to that of run `signoff-7` (commit bbf1e8d), and
its hand-off views equal signoff-7's apart from date stamps. Under the
release bars the sign-off command also passed on that layout
(`runs/release-1.rst`), since it does not judge the project's own checks.
The commits after the tag add the records of release-2 and the equivalence
proof of the final netlist (`make equivalence-final`); they change no input
of the layout. The RTL is frozen at commit 84035d6.

## Targets and results

Figures from run `release-2` (commit acaff7c, tag `release-1.0`): the
whole sign-off, the project's own checks on its layout, `make clock-report`,
and the bench on the RTL. Every figure equals that of run `signoff-7`
(commit bbf1e8d), which built the same layout.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup at SS, both modes | 0.9375 ns, 28 ps uncertainty, 5% derate | +37.5 ps |
| Hold at FF, both modes | 8 ps uncertainty | +6.0 ps |
| Sustained throughput with bank conflicts | at most 280 cycles a group | 256 (bench `workload`) |
| Throughput without conflicts | 256 cycles a group | 256 (bench `conflict_free`) |
| Window load | 1,056 cycles | 1,056 (bench `workload`) |
| Ranking after the last sketch read | at most 14 cycles | 12 at W = 4 (RTL assertion in every run) |
| Merge loop | 4 cycles | 4 (RTL assertion in every run) |
| Port registers against the mean clock arrival | ASAP7: 5% or 30 ps | within 22.4 ps |
| Clock skew, clock slew at TT | slew 60 ps | 51 ps, 23 ps (sign-off); per branch in the specification, section Clock structure |
| Static IR drop at SS, per rail | 2% (12.6 mV) | 1.91% (12.0 mV), estimate (typical macro views and stated macro powers) |
| SLVT share of cells | at most 28% | 5.5% (own check) |
| Standard-cell idle power at TT | at most 15% of full load | 5.7%: 2.18 of 38.6 mW (own check) |
| Sorter nets against their Steiner length | each at most 1.3 | **missed**: 39 of 5,373 nets above 1.3, worst 3.58, aggregate 1.026 (own check, pending) |
| Utilization | 46% at the floorplan | 46.0% at the floorplan, 48.9% final |
| Outline | 1.2:1, die fixed at RTL freeze | die 261.792 x 218.160 um (57,113 um2) |
| Macro area | at least 13,196 um2 | 13,196 um2 |
| Cells | about 50,000, ceiling 100,000 | 64,615 synthesized, 81,169 placed with scan, tree, 6,346 hold buffers, taps |
| DRC, LVS, router markers | clean | 0 judged markers in seven draws of 119 of 594 windows, clean, 0 |
| Scan | 16 chains, shift at 200 MHz | 82 and 15 x 1,126 or 1,127 flops, shift simulation passes (own check) |
| Power at SS, workload | | 102.1 mW, 69.4 mW of it the macros (estimate) |

The IR drop (0.6 mV to spare) is the thinnest margin.

## What is closed and what is open

Closed: the specification, interface and design review; the reference model
and its format check; the RTL of all six units, frozen at commit 84035d6; the
testbench (twelve runs, bit-exact against the model), coverage and mutants;
constraints by mode; synthesis, floorplan, power grid, scan, clock tree,
routing and GDS; equivalence of the placed and the final netlist with the
RTL; the clock structure (unit gates at the clock
pin, chosen tree cells and clusters, a report per branch); scan chains
ordered by branch and clock net, which halved the hold buffers; five of the
six own checks; the hand-off views (`make handoff`: GDS, abstract LEF,
netlist, and Liberty, SPEF and SDC at SS, TT and FF), read once as chip
integration would (`runs/handoff-1.rst`); the integration notes (`doc/integration.rst`); and
release 1.0, rebuilt from a clean clone of its commit with the same layout
(`runs/release-2.rst`).

Open:

- Sorter wirelength, net by net: 39 nets above 1.3 (pending). Most are
  lanes that the placer splits across the east KV bank, which route over it
  with detours, and sub-micron nets between abutted cells. A region for the
  sorter overflowed the channel or crowded the estimator, and padding for pin
  access cost hold at the KV banks (`runs/closure-1.rst`).
- The new clock tree takes more power than the stock one (clock 14.7 against
  10.7 mW at TT, full load), and its unit branches arrive up to 28 ps apart
  at SS.
- A window load whose sketch rows arrive while a group is being ranked takes
  up to 1,067 cycles, because the sketch macro's port is busy one cycle in
  four. The bench's 1,056 is measured with the engine idle.
- Power and IR figures rest on the macros' typical-only views and the
  specification's macro powers, so they are estimates.
- The Liberty views leave out the clock-crossing exceptions, which the
  timing model writer drops. Each corner's hand-off SDC is right at that
  corner only.
- DRC is judged on samples. The sign-off command's deck runs on 119 of the
  die's 594 windows in a run, and 14 rules that stock blocks also break
  (about 117,000 markers) are not judged. On release 1.0's GDS the default
  draw and six more (seeds 1 to 6) all passed with 0 judged markers; draws
  overlap, and the rest of the die has not been checked (`runs/release-2.rst`).
- The sign-off command's equivalence check leaves 40 of its 52,942 compare
  points (the estimator's score registers) to 20,000 random cycles. The
  project's own proof of the final netlist (`make equivalence-final`) proved
  all of its 1,993 compare points on release 1.0's netlist
  (`runs/release-2.rst`).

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
`route`, `final`, `gds`, `picture`, `clock-report`, `equivalence` (the
placed netlist), `early`, `check-floorplan`. Results go to `build/`.

The project needs the `signoff` command, which is the sign-off of record
(only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Yosys and Python 3. The tools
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

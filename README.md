# Ulva-TKA

Ulva-TKA is the sparse-attention top-k engine of an edge LLM inference
accelerator. It holds a window of 256 keys and values, ranks the keys of each
grouped-query attention group (four query heads sharing one KV head) with
INT4 sketches, and computes exact FP8 attention for each head over its 16
best keys, with BF16 outputs and each head's FP32 max and sum. It is one flat
ASAP7 block at 1.0667 GHz (0.9375 ns) with seven SRAM macros.

![Placement by unit](doc/layout.png)

Trial placement at commit 52ccf47, drawn by `scripts/draw_units.py` from the
placed DEF: QK and softmax blue, PV magenta, gather scheduler cyan, sorter
yellow, estimator orange, control green, macros grey (KV banks in the centre,
query RAMs west, sketch RAM north-east).

**Status: not signed off.** The design has been taken through trial
placement. Clock tree, routing, GDS and the full sign-off run are the next
step.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 0.9375 ns | +44.6 ps at placement, ideal clocks | `place-w4`, 52ccf47 |
| Sustained throughput with bank conflicts | at most 280 cycles a group | 256 | bench `workload`, 52ccf47 |
| Throughput without conflicts | 256 cycles a group | 256 | bench `conflict_free`, 52ccf47 |
| Window load | 1,056 cycles | 1,056 | bench `workload`, 52ccf47 |
| Ranking latency after the last sketch read | at most 14 cycles | 13 at W = 8, 12 at W = 4 (RTL assertion) | unit simulation |
| Merge loop | 4 cycles | 4 (RTL assertion) | bench, all runs |
| Cells | about 50,000 (ceiling 100,000) | 64,082 at W = 4 | `synth-w4`, 52ccf47 |
| Outline | 1.2:1 at 46% utilization | 261.792 x 218.160 um die, 46.0% | `place-w4`, 52ccf47 |
| Macro area | 13,196 um2 | 13,196 um2 | `place-w4`, 52ccf47 |
| Hold at FF, port skew, clock slew | sign-off limits | not yet run | |
| Static IR drop | 2% per rail at SS | not yet run | |
| SLVT share | at most 28% | not yet measured | |
| Idle power ratio at TT | at most 15% | not yet measured | |
| Sorter wirelength ratio | at most 1.3 | not yet measured | |
| DRC, LVS, antennas | clean | not yet run | |

## What is closed and what is open

Closed at commit 52ccf47: the specification and interface, the reference
model with its format check, the full RTL of all six units, the testbench
(twelve runs, bit-exact against the model), coverage and mutation testing,
constraints by mode, synthesis, floorplan, power grid, scan swap and
stitching, placement, equivalence of the placed netlist with the RTL, the
early sign-off run and the floorplan check.

Open: the clock tree, routing, GDS, hand-off views and the whole sign-off
run, the project's own checks (scan shift simulation, four-state reset
simulation, idle power ratio, SLVT share, sorter wirelength), RTL freeze, and
four surviving mutants that need better tests (listed in
`runs/mutation-netlist.rst`).

## Building and testing

The test command, which continuous integration runs, is:

    make test

It checks the number formats of the reference model, that the committed test
cases are current, the lock, design, bench, coverage and mutants through the
sign-off command, and the flow through placement with its equivalence proof,
early sign-off and floorplan check. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make eqcheck`,
`make early` and `make check-floorplan`. Results go to `build/`.

The project needs the `signoff` command, which is the sign-off of record
(only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator, Yosys and Python 3. The tools that run
synthesis, layout, simulation and equivalence, with their versions, are in
[tools/README.rst](tools/README.rst).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, memories,
  pipeline, unit interfaces, floorplan and clocking.
- `doc/interface.rst`: ports, streams, registers and resets.
- `doc/design_review.rst`: the design review's findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

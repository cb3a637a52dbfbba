# Ulva-TKA

Ulva-TKA is the sparse-attention top-k engine of an edge LLM inference
accelerator. It holds a window of 256 keys and values, ranks the keys of each
grouped-query attention group (four query heads sharing one KV head) with
INT4 sketches, and computes exact FP8 attention for each head over its 16
best keys, with BF16 outputs and each head's FP32 max and sum. It is one flat
ASAP7 block at 1.0667 GHz (0.9375 ns) with seven SRAM macros, built at
`KEYS_PER_CYCLE` = 4.

![Routed layout](doc/layout.png)

The routed layout of run `final-2` (commit d726e18), drawn by `make picture`
(`scripts/layout_image.tcl`) from the final DEF. The four KV banks form the
spine at the top centre, the query RAMs sit at the west edge and the sketch
RAM at the north-east corner. `doc/placement_units.png` shows where each
unit's cells were placed.

**Status: signed off.** `make signoff` from a clean clone of commit 5057fdc
gave SIGNOFF PASS, and the project's own checks passed (run `signoff-5`). The
RTL is frozen at commit 84035d6. The figures below are those of that layout,
which is byte-identical to the one of runs `final-2`, `signoff-3` and
`signoff-4`.

## Targets and results

Figures from the whole sign-off runs `signoff-3` and `signoff-4` (same
layout, same figures) and the project's own checks on that layout (commit
d726e18, `make signoff BUILD_DIR=build/flow-final2`), and from the bench on
the RTL at that commit.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup at SS, both modes | 0.9375 ns, 28 ps uncertainty, 5% derate | +19.1 ps |
| Hold at FF, both modes | 8 ps uncertainty | +2.6 ps |
| Sustained throughput with bank conflicts | at most 280 cycles a group | 256 (bench `workload`) |
| Throughput without conflicts | 256 cycles a group | 256 (bench `conflict_free`) |
| Window load | 1,056 cycles | 1,056 (bench `workload`) |
| Ranking after the last sketch read | at most 14 cycles | 12 at W = 4 (RTL assertion in every run) |
| Merge loop | 4 cycles | 4 (RTL assertion in every run) |
| Port registers against the mean clock arrival | ASAP7: 5% or 30 ps | within 16.6 ps |
| Clock skew, clock slew at TT | slew 60 ps | 39 ps, 29 ps |
| Static IR drop at SS, per rail | 2% (12.6 mV) | 1.90% (12.0 mV), estimate (typical macro views and stated macro powers) |
| SLVT share of cells | at most 28% | 5.3% (own check) |
| Standard-cell idle power at TT | at most 15% of full load | 5.2%: 1.84 of 35.1 mW (own check) |
| Sorter wirelength against Steiner length | at most 1.3 | 1.031 over 5,424 nets (own check); 43 nets above 1.3 alone |
| Utilization | 46% at the floorplan | 46.0% at the floorplan, 49.2% final |
| Outline | 1.2:1 | die 261.792 x 218.160 um |
| Macro area | at least 13,196 um2 | 13,196 um2 |
| Cells | about 50,000, ceiling 100,000 | 64,615 synthesized, 88,107 placed with scan, tree, hold buffers, taps |
| DRC, LVS, router markers | clean | clean, clean, 0 |
| Scan | 16 chains, shift at 200 MHz | 82 and 15 x 1,126 or 1,127 flops, shift simulation passes (own check) |
| Power at SS, workload | | 99.4 mW, 69.4 mW of it the macros' stated power (estimate) |

The hold margin at FF (2.6 ps) and the IR drop (0.6 mV to spare) are the
thinnest margins.

## What is closed and what is open

Closed: the specification, interface and design review; the reference model
and its format check; the RTL of all six units, frozen at commit 84035d6; the
testbench (twelve runs, bit-exact against the model), coverage (100% of
lines, 99.85% of branches) and mutants (30 of 30 and 20 of 20 caught);
constraints by mode; synthesis, floorplan, power grid, scan, clock tree,
routing and GDS; equivalence; the project's own checks; and the hand-off
views (`make handoff`: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF,
netlist and SDC).

Open:

- The sorter's wirelength is judged over all its nets together. 43 of its
  5,424 nets exceed 1.3 on their own (worst 1.68).
- A window load whose sketch rows arrive while a group is being ranked takes
  up to 1,067 cycles, because the sketch macro's port is busy one cycle in
  four. The bench's 1,056 is measured with the engine idle.
- Power and IR figures rest on the macros' typical-only views and the
  specification's macro powers, so they are estimates.
- The Liberty views leave out the clock-crossing exceptions, which the
  timing model writer drops, and the hand-off SDC carries no port drive.

## Building and testing

The test command, which continuous integration runs, is:

    make test

It checks the number formats of the reference model, that the committed test
cases are current, the lock, design, bench, coverage and mutants through the
sign-off command, and the flow through placement with its equivalence proof,
early sign-off and floorplan check. It ends with a line `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks (`own-*` targets), and
`make handoff` then writes the hand-off views to `build/flow/handoff/`. Other
targets: `synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`,
`picture`, `equivalence`, `early`, `check-floorplan`. Results go to `build/`.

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
- `runs/`: the table of runs (`runs.csv`), the recorded sign-off figures
  (`signoff.csv`) and a record of each run that decided something.

signoff-15: release 1.5, spare cells in the base layers
=======================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit e9ec35e, with an empty home folder, then ``make handoff``. The make
run built revision 2 from ``rtl/`` to GDS with the 48 spare-cell groups
added before the clock tree (specification, section Spare cells), ran the
sign-off, the own checks and the equivalence proof of the final netlist.
The layout took 14 minutes and the sign-off 64. A rebuild of the same
inputs in another clean clone (commits 1d3e090 to 232d888 with the same
stage inputs) gave a final DEF identical to this one, line for line after
its header, and its GDS differs only in the dates of its records.

Verdicts
--------

::

   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 636 s
   PASS  equiv        6 of 6 items passed, 747 s
   PASS  slack        36 of 36 items passed, 2026 s
   PASS  routing      6 of 6 items passed, 3094 s
   PASS  ir           2 of 2 items passed, 3346 s
   PASS  drc          3 of 3 items passed, 3685 s
         note: the deck ran on 119 of the die's 594 windows; --seed draws others
         note: 109366 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 3809 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS ulva_tka: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The structure check and both equivalence checks passed with the spare
cells in the netlist: their outputs drive no net, and the spare flops'
inputs are constant. Every own check passed, and the proof of the final
netlist ended EQUIVALENT (exit 0)::

   PASS  utilization: 48.5% of the core in cells and macros, from 45.7% at the floorplan (target 46% +- 2), core unchanged
   PASS  SLVT share: 4661 of 80788 standard cells are SLVT, 5.8% (limit 28%)
   PASS  scan shift: 16 chains of 82, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1127 flops, every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets in 2 simulations (2128 clk and 198 pclk cycles; 2128 clk and 198 pclk cycles)
   PASS  power ratio: standard-cell idle power 2.3290 mW is 6.1% of full-load 37.9505 mW at TT (limit 15%)
   PASS  clock network power: 13.3355 mW at full load at TT (at most 14.0 mW)
   PASS  sorter wirelength: 0 of 5270 sorter nets above 1.3 times their Steiner length (worst 1.30)
   Left out 768 spare cells (spare_gNN_*), whose outputs are open by design (specification, Floorplan, spare cells)
   PASS  loadless outputs: 0 cells with no output in use; 584 unused outputs of cells in use
   PASS  hold buffers: 6972 in 80795 instances (at most 6984)
   PASS  spare groups: 48 groups, spare_g00 to spare_g47, 768 spare cells with the ties, 16 in each group, every group complete and no stray spare instance
   PASS  spare group spread: largest distance of a cell from its group's position 3.89 um (spare_g43_tiehi), limit 10 um
   PASS  spare reach: 80020 logic cells, the furthest 28.87 um from a group (hold20788, nearest spare_g07), limit 30 um
   PASS  spare ties: 1248 spare inputs on their group's tie nets (336 high, 912 low), and the 96 tie nets carry nothing else
   PASS  spare outputs: 672 spare outputs open, 672 unconnected and 0 on nets of their own
   PASS  spare flop clocks: 48 spare flops, 48 on 47 clock nets 7 to 9 cells below clk, none behind a clock gate

``signoff/pending`` held no row in this run. The lock check is not
applicable in a clone, which holds no lock to compare with.

``signoff run --release`` on this layout, from the clone at commit
cf45bd9, which carries the record this run wrote (run release-10, its own
``--out``), gave::

   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ulva_tka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make test`` in a clean clone of 4c88415 with an empty home folder
(``.ci/run``) ended ``4 passed, 0 failed``. The commits after it change
documents and records only.

Spare cells
-----------

The clock tree stage's spare step (``4_spares.rpt``)::

   Spare plan: 48 groups at a lattice pitch of 28 um, offset by 3.5 and 24.5 um: 33 lattice points, 4 at ports and registers, 11 to reach the rest.
   48 spare groups, 768 cells; largest distance from a logic cell to a group 28.9 um; largest distance from a group's cell to its position 3.9 um

A group holds four INVx2, two NAND2x1, two NOR2x1, one each of AOI21x1,
OAI21x1, AOI22x1, XOR2x1 and BUFx4, one DFFHQNx1, a TIEHIx1 and a
TIELOx1, all LVT. The 672 spares and 96 ties are 0.96% of the final
layout's 80,020 logic cells, which the sign-off's 80,788 placed cells
include with the spares. The 48 spare flops are on the free-running
branch, 47 of them on a leaf of their own, and arrive at 366.5 to 392.2 ps
at SS (mean 379.9 ps, midway between early and late, with the sign-off's
parasitics), inside the block's 361.3 to 403.5 ps. ``make spares-probe``
on this layout passed: each of its five damaged copies failed the check
and named its damage.

Clock stages
------------

The tree builder made 3,418 buffers for 16,958 sinks, where it made 3,117
for release 1.4's 16,910 on the same placement, with a largest register
slew of 43.0 ps. The tree stage then resized 6 buffers and brought the
registers from 370.7 to 412.3 ps to 372.8 to 410.1 ps on the placement
estimate. The clock stage on the routed layout (``5_4_clock.rpt``)::

   window 352.8 to 392.8 ps, slew limit 44.0 ps, setup floor 20.0 ps, nets up to 50 um
   before: sinks 347.3 to 409.6 ps (62.3 ps), slew 36.5 ps, setup at SS 20.3 ps
   after: sinks 353.1 to 395.0 ps (41.9 ps), slew 36.5 ps, setup at SS 20.3 ps
   buffers resized 29, moved 9, in up to 2 rounds
   delay buffers added 3
   clock nets routed again 58
   other nets changed 0
   routing violations 0

The hold ECO after it began at -7.0 ps at FF with ideal inputs and added
718 cells (release 1.4: 669).

``make clock-report`` with the sign-off's SS parasitics::

   branch                 sinks    min ps   mean ps    max ps   skew ps
   clk                     1561     364.6     378.2     394.3      29.7
   pclk                      87     112.4     115.6     123.0      10.6
   u_cg_est.u_icg           776     363.4     369.0     387.3      23.9
   u_cg_gather.u_icg       4060     379.8     391.1     403.5      23.7
   u_cg_pv.u_icg           4001     361.3     368.8     384.7      23.4
   u_cg_qk.u_icg           5111     364.9     371.9     397.7      32.9
   u_cg_sort.u_icg         1440     364.3     379.1     392.1      27.9
   clk, all branches      16949     361.3     376.8     403.5      42.2

The sign-off reads 42.1 ps of skew. The branch means lie within 22.3 ps.

Figures against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-14)
     - Release 1.5 (signoff-15)
     - Goal
   * - Setup at SS, func / shift
     - +38.7 ps / +2.592 ns
     - +24.5 ps / +2.601 ns
     - at least +13.6 ps
   * - Hold at FF, both modes
     - +7.3 ps
     - +9.4 ps
     - at least 0
   * - Clock skew at SS (sign-off)
     - 41.5 ps
     - 42.1 ps
     - at most 51 ps
   * - Mean clock arrival at SS (sign-off)
     - 365.1 ps
     - 376.8 ps
     -
   * - Branch means at SS (clock report)
     - 358.2 to 375.1 ps, within 16.9 ps
     - 368.8 to 391.1 ps, within 22.3 ps
     - within 28 ps
   * - Clock slew at TT (sign-off)
     - 22.1 ps
     - 23.1 ps
     - 60 ps
   * - Port skew at SS (sign-off)
     - 20.7 ps
     - 16.9 ps
     - 46.9 ps
   * - Wire length
     - 745,686 um
     - 749,060 um
     - at most 778,855 um
   * - Hold buffers
     - 6,460
     - 6,972
     - at most 6,984
   * - Clock network power at TT, full load
     - 12.8 mW
     - 13.3 mW
     - at most 14.0 mW
   * - Idle power ratio at TT
     - 5.3% (1.99 of 37.5 mW)
     - 6.1% (2.33 of 38.0 mW)
     - at most 15%
   * - Static drop at SS, VDD / VSS
     - 11.6 / 9.4 mV (1.84%)
     - 11.6 / 9.4 mV (1.84%)
     - 2%
   * - SLVT share
     - 6.6%
     - 5.8%
     - at most 28%
   * - Sorter nets over 1.3
     - 0 of 5,263 (7 moved)
     - 0 of 5,270 (7 moved)
     - 0
   * - Cells without a load (spares left out by name)
     - 0
     - 0
     - 0
   * - Cells placed (sign-off count)
     - 79,258
     - 80,788, of them 768 spare cells
     -
   * - Gcell edges over the adjusted capacity (all with free tracks)
     - 29
     - 17
     -

Losses against release 1.4 and their cause
-------------------------------------------

The placement before the clock tree is release 1.4's byte for byte, so
every difference comes from the spare cells and what the tree builder did
with them. The 48 spare flops are sinks of the root net, spread over the
whole core, and the builder answered with about 300 more buffers, a leaf
for nearly every spare flop, and a tree whose mean arrival at SS is 11.7 ps
later. Most of that is in the gather branch (mean 364.0 to 391.1 ps). The
clock stage balances the registers into a 40 ps window, which it did
(41.9 ps on its extraction), but it does not pull branch means together.

- Setup at SS fell from +38.7 to +24.5 ps. The worst paths are now an
  input path, ``win_data[211]`` into ``u_skid.pin_data[211]`` (+24.5 ps),
  and QK's dot-product outputs into the rounding stage (``u_dot.out_sum``
  to ``u_round.abs_magnitude``, +25.5 ps). The input path carries seven
  hold buffers, since the hold ECO pads input paths against ideal input
  edges and the padding grows with the capture register's insertion delay,
  while the input budget counts from the mean arrival.
- The hold buffers rose from 6,460 to 6,972, 12 below the goal, for the
  same reason: the tree stage's repair and the hold ECO (718 cells against
  669) pad more when the registers are clocked later.
- The clock network's power at TT rose by 0.5 mW and the idle ratio from
  5.3 to 6.1%, since the free-running branch, which no gate stops, now
  reaches every spare flop.
- The wire grew by 3,374 um: the tree's extra buffers and wires, the 96
  tie nets and the extra hold buffers.
- The branch means spread to 22.3 ps (goal 28), with the gather branch
  latest. Skew moved by 0.6 ps.

Hold at FF (+9.4 against +7.3 ps), the port skew (16.9 against 20.7 ps)
and the SLVT share improved.

Hand-off
--------

``make handoff`` passed, with hold without port drive at +9.4 ps at FF,
+14.3 ps at TT and +17.3 ps at SS. ``make handoff-compare`` against release
1.4's views (signoff-14's build)::

   abstract: byte for byte equal
   abstract: outline and class equal; 842 -> 842 pins, 0 differ
   SS Liberty: pins 842 -> 842, arcs 1678 -> 1678, area 26152.276 -> 26289.897 um2
   SS SDC: 1668 of 1670 port delays moved, by at most 12.3 ps
   SS session: setup +38.4 -> +24.4 ps, hold +27.2 -> +17.3 ps
   TT SDC: 1668 of 1670 port delays moved, by at most 8.7 ps
   TT session: setup +184.0 -> +163.3 ps, hold +15.8 -> +14.3 ps
   FF SDC: 1668 of 1670 port delays moved, by at most 6.5 ps
   FF session: setup +244.6 -> +229.9 ps, hold +8.0 -> +9.4 ps

DRC windows
-----------

The sign-off's deck ran on 119 of the die's 594 windows in this run. On the
same GDS the drc group ran 12 more times, with seeds 26, 22, 1, 38, 32, 40, 43, 3, 33, 28, 36 and 15,
each with an ``--out`` of its own (``signoff run signoff/ulva_tka.toml
--only drc --seed N``), started as soon as the GDS existed and run two to
five at a time. Each passed with 0 judged markers, and
``scripts/drc_windows.py`` counted the windows that the 13 draws
covered::

   signoff-15 (default draw): 119 windows, 119 not covered before, 119 in all
   seed 26: 119 windows, 89 not covered before, 208 in all
   seed 22: 119 windows, 57 not covered before, 265 in all
   seed 1: 119 windows, 39 not covered before, 304 in all
   seed 38: 119 windows, 30 not covered before, 334 in all
   seed 32: 119 windows, 25 not covered before, 359 in all
   seed 40: 119 windows, 19 not covered before, 378 in all
   seed 43: 119 windows, 16 not covered before, 394 in all
   seed 3: 119 windows, 12 not covered before, 406 in all
   seed 33: 119 windows, 10 not covered before, 416 in all
   seed 28: 119 windows, 9 not covered before, 425 in all
   seed 36: 119 windows, 7 not covered before, 432 in all
   seed 15: 119 windows, 7 not covered before, 439 in all
   covered 439 of 594 windows

The seeds were picked, not taken in turn. A draw of each seed from 0 to
47 was started on this layout's GDS (seeds 0 to 29 on the identical
rebuild's) and stopped once its windows were cut, a few minutes each; its
windows were counted with the same reading, and the seeds that added the
most windows were run in full. The 48 seeds together reach only 500 of the
594 windows, so the remaining windows are drawn rarely, and each further
draw added fewer: the last four added 7 to 10 windows each, for 25 to 35
minutes of three or four cores a draw. No draw found a marker in a judged rule. 155 windows were
not checked before the release, and the 14 rules that stock blocks also
break (105,539 to 111,020 markers a draw) are not judged.

Clock stage probe
-----------------

``make clock-probe`` wraps the fill placement that the clock stage calls
after its last routing round, gives one held net a different wire, and
requires the stage to stop on it. On release 1.4's routed layout::

   probe: gave held net _000001_ a different wire
   CLOCK 1 other nets changed their wires
   [ERROR FLW-0997] Clock ECO: 1 other nets changed their wires: _000001_
   probe: the stage stopped on the changed net _000001_ as it should

On this run's routed layout (``make clock-probe`` in the same build) it
stopped the same way::

   probe: gave held net _000001_ a different wire
   CLOCK 1 other nets changed their wires
   [ERROR FLW-0997] Clock ECO: 1 other nets changed their wires: _000001_
   probe: the stage stopped on the changed net _000001_ as it should

The probe damages the first held net with a wire, which is also the net
that the sorter-net stage's probe damages. Its damage is crude: with the
stop taken out of a copy of the stage, the routing check and the
extraction also failed on it, so this probe does not show the stop alone
catching a small change that stays connected.

A ``make clock-report THREADS=4`` in this run's build, during the
``--release`` run, started synthesis again there, because the thread
count is part of the synthesis command and so of its input hash. It was
stopped within seconds. It had emptied ``build/flow/synth/`` and rewritten
the synthesis stamp, but no layout file and not ``build/flow/synth.v``,
which the sign-off reads. The folder and the stamp were restored from the
other clean build of the same inputs, and the clock report, the picture
and the probes were then run with ``THREADS=8`` and the final DEF or the
routed DEF held as up to date (``make -o``).

Not checked
-----------

No metal-only revision has been made with the spares, so their use rests
on the plan. The spare flops are on no scan chain. The own spares check
reads the DEF only: it does not compare it with the Verilog netlist, and a
group moved as a whole passes its spread check and fails only the reach.

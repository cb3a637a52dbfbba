signoff-14: release 1.4, the clock leaves balanced
===================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 70f5c9b, with an empty home folder, then ``make handoff``. The make
run built revision 2 from ``rtl/`` to GDS with the clock leaves balanced
after the tree and again on the routed layout (``runs/skew-1.rst``), ran
the sign-off, the own checks and the equivalence proof of the final
netlist, in 1 hour 40 minutes. A first clean-clone run of commit d17f0b6
stopped in the new clock stage: its second round found one more leaf to
hold back and tried to create a net whose name the first round had taken.
Commit 70f5c9b numbers the delay buffers over all rounds, and nothing else
changed.

Verdicts
--------

::

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 119 of the die's 594 windows; --seed draws others
         note: 109843 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS ulva_tka: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and the proof of the final netlist ended
EQUIVALENT (exit 0)::

   PASS  utilization: 48.2% of the core in cells and macros, from 45.7% at the floorplan (target 46% +- 2), core unchanged
   PASS  SLVT share: 5232 of 79258 standard cells are SLVT, 6.6% (limit 28%)
   PASS  scan shift: 16 chains of 82, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1127 flops, every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets in 2 simulations (2128 clk and 198 pclk cycles; 2128 clk and 198 pclk cycles)
   PASS  power ratio: standard-cell idle power 1.9898 mW is 5.3% of full-load 37.4779 mW at TT (limit 15%)
   PASS  clock network power: 12.8460 mW at full load at TT (at most 14.0 mW)
   PASS  sorter wirelength: 0 of 5263 sorter nets above 1.3 times their Steiner length (worst 1.29)
   PASS  loadless outputs: 0 cells with no output in use; 584 unused outputs of cells in use
   PASS  hold buffers: 6460 in 79265 instances (at most 6984)

``signoff/pending`` held no row in this run. The lock check is not applicable in a clone,
which holds no lock to compare with.
``signoff run --release`` on this layout, from the clone at commit
c850aa2, which carries the record this run wrote (run release-9, its own
``--out``), gave::

   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS ulva_tka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make test`` in a clean clone of c850aa2 with an empty home folder
(``.ci/run``) ended ``4 passed, 0 failed``. The commits after it change
documents and records only.

Clock stages
------------

The tree stage resized 24 buffers and brought the registers from 363.0 to
405.7 ps to 365.5 to 403.2 ps on the placement estimate (both corners
loaded, 37.7 ps; the tree builder's own figures were 87.4 ps of skew with
the macro pins and a largest register slew of 44.2 ps). The clock stage on
the routed layout (``5_4_clock.rpt``)::

   window 344.1 to 384.1 ps, slew limit 44.0 ps, setup floor 20.0 ps, nets up to 50 um
   before: sinks 338.6 to 386.5 ps (48.0 ps), slew 34.3 ps, setup at SS 31.8 ps
   after: sinks 344.2 to 386.0 ps (41.9 ps), slew 34.3 ps, setup at SS 31.8 ps
   buffers resized 23, moved 9, in up to 2 rounds
   delay buffers added 7
   clock nets routed again 59
   other nets changed 0
   routing violations 0
   pins over their slew or capacitance limit 0

21 of the resized buffers are roots of synthesis clock gates in the
estimator and PV that became BUFx8 in place of BUFx6f, which delays their
eight registers. The delay buffers went after the estimator's three
control leaves (``clkbuf_leaf_14``, ``16`` and ``17__018401_``), three PV
leaves and one QK leaf. The paths that the changed leaves launch have +59.9
ps of setup at SS or more on the flow's timing; the worst path of the block
(+31.8 ps, in QK's softmax) is not among them. The hold ECO after the stage
began at -6.8 ps at FF with ideal inputs and added 669 cells.

``make clock-report`` with the sign-off's SS parasitics::

   branch                 sinks    min ps   mean ps    max ps   skew ps
   clk                     1513     359.9     368.5     386.3      26.3
   u_cg_est.u_icg           776     351.5     361.3     378.1      26.6
   u_cg_gather.u_icg       4060     352.5     364.0     386.8      34.3
   u_cg_pv.u_icg           4001     350.1     358.2     382.4      32.4
   u_cg_qk.u_icg           5111     349.9     368.1     391.3      41.4
   u_cg_sort.u_icg         1440     359.7     375.1     390.1      30.3
   clk, all branches      16901     349.9     365.1     391.3      41.4

The sign-off reads 41.5 ps of skew. The earliest registers are QK's
``u_softmax.u_exp1.product7[48]`` to ``[53]`` (349.9 ps), on the sibling of
the QK leaf that got a delay buffer. The latest are QK's
``u_dot.out_carry[40]`` to ``[43]`` and ``out_sum[0]`` to ``[3]`` in the
KV channel (391.2 to 391.3 ps). The branch means lie within 16.9 ps.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-13)
     - Release 1.4 (signoff-14)
     - Goal
   * - Setup at SS, func / shift
     - +33.4 ps / +2.567 ns
     - +38.7 ps / +2.592 ns
     - at least +13.6 ps
   * - Hold at FF, both modes
     - +9.1 ps
     - +7.3 ps
     - at least 0
   * - Clock skew at SS (sign-off)
     - 57.4 ps
     - 41.5 ps
     - at most 51 ps
   * - QK / PV branch skew at SS
     - 50.4 / 35.2 ps
     - 41.4 / 32.4 ps
     -
   * - Largest register clock slew, SS
     - 44.2 ps (tree builder)
     - 44.2 ps (tree builder), 34.3 ps after the clock stage (flow
       extraction)
     - near 43 ps
   * - Clock slew at TT (sign-off)
     - 22.1 ps
     - 22.1 ps
     - 60 ps
   * - Branch means at SS (clock report)
     - within 14.5 ps
     - 358.2 to 375.1 ps, within 16.9 ps
     - within 28 ps
   * - Port skew at SS (sign-off)
     - 18.1 ps
     - 20.7 ps
     - 46.9 ps
   * - Wire length
     - 744,980 um
     - 745,686 um
     - at most 778,855 um
   * - Hold buffers
     - 5,916
     - 6,460
     - at most 6,984
   * - Clock network power at TT, full load
     - 12.8 mW
     - 12.8 mW
     - at most 14.0 mW
   * - Idle power ratio at TT
     - 5.3%
     - 5.3% (1.99 of 37.5 mW)
     - at most 15%
   * - Static drop at SS, VDD / VSS
     - 11.6 / 9.4 mV
     - 11.6 / 9.4 mV (1.84%)
     - 2%
   * - SLVT share
     - 6.0%
     - 6.6%
     - at most 28%
   * - Sorter nets over 1.3
     - 0 of 5,337
     - 0 of 5,263 (7 moved by the sorter-net stage)
     - 0
   * - Cells without a load
     - 0
     - 0
     - 0
   * - Cells placed (sign-off count)
     - 78,820
     - 79,258
     -
   * - Gcell edges over the adjusted capacity (all with free tracks)
     - 20
     - 29
     -

Four figures are worse than release 1.3's, each within its goal: hold at
FF (+7.3 against +9.1 ps), the hold buffers (6,460 against 5,916; the hold
ECO added 669 cells, not 371, since the balanced tree moved the early
registers' captures later), the wire length (706 um more) and the port skew
(20.7 against 18.1 ps).

Hand-off
--------

``make handoff`` passed, with hold without port drive at +8.0 ps at FF,
+15.8 ps at TT and +27.2 ps at SS. ``make handoff-compare`` against release
1.3's views (signoff-13's build)::

   abstract: byte for byte equal
   abstract: outline and class equal; 842 -> 842 pins, 0 differ
   SS Liberty: pins 842 -> 842, arcs 1678 -> 1678, area 26109.455 -> 26152.276 um2
   SS SDC: 1668 of 1670 port delays moved, by at most 1.0 ps
   SS session: setup +33.3 -> +38.4 ps, hold +27.6 -> +27.2 ps
   TT SDC: 1668 of 1670 port delays moved, by at most 1.2 ps
   TT session: setup +196.8 -> +184.0 ps, hold +15.5 -> +15.8 ps
   FF SDC: 1668 of 1670 port delays moved, by at most 0.8 ps
   FF session: setup +251.3 -> +244.6 ps, hold +9.1 -> +8.0 ps

DRC windows
-----------

The sign-off's deck ran on 119 of the die's 594 windows in this run. On the
same GDS the drc group ran four more times with seeds 1 to 4, each with an
``--out`` of its own (``signoff run signoff/ulva_tka.toml --only drc --seed
N``). Each passed with 0 judged markers, and ``scripts/drc_windows.py``
counted the windows that the five draws covered::

   signoff-14 (default draw): 119 windows, 119 not covered before, 119 in all
   seed 1: 119 windows, 85 not covered before, 204 in all
   seed 2: 119 windows, 57 not covered before, 261 in all
   seed 3: 119 windows, 41 not covered before, 302 in all
   seed 4: 119 windows, 29 not covered before, 331 in all
   covered 331 of 594 windows

No draw found a marker in a judged rule. The 263 windows that no draw
reached are unchecked, and the 13 or 14 rules that stock blocks also break
(107,436 to 109,843 markers a draw) are not judged.

Not checked
-----------

The clock stage stops when any other net's wires change, with the same
comparison as the sorter-net stage, whose probe (``make sorter-probe``) has
been seen to stop on a changed net. No probe was run on the clock stage
itself. Its stop on a wider spread was seen in trial D.

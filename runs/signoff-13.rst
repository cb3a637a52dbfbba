signoff-13: release 1.3, revision 2 laid out anew from a clean clone
====================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit 5dbbdf5, with an empty home folder, then ``make handoff``. The make
run built revision 2 from ``rtl/`` to GDS with the clock tree among
unfenced registers, the ties removed in the scan swap and the sorter-net
stage, ran the sign-off, the own checks and the equivalence proof of the
final netlist, in 1 hour 35 minutes; ``make handoff`` took one more minute. A first clean-clone run of commit
21722db was stopped when the sign-off's netlist reader refused the final
netlist: each macro clock delay buffer shared its name with its output
net. Commit 5dbbdf5 renamed the nets, and nothing else changed.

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
         note: 109545 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   FAIL  goals        9 of 10 items passed, 0 s
         fail clock_skew_ns: 0.05737 (at most 0.051)
   SIGNOFF FAIL ulva_tka (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and the proof of the final netlist ended
EQUIVALENT (exit 0)::

   PASS  utilization: 48.2% of the core in cells and macros, from 45.7% at the floorplan (target 46% +- 2), core unchanged
   PASS  SLVT share: 4735 of 78820 standard cells are SLVT, 6.0% (limit 28%)
   PASS  scan shift: 16 chains of 82, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1126, 1127, 1127 flops, every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets in 2 simulations (2128 clk and 198 pclk cycles; 2128 clk and 198 pclk cycles)
   PASS  power ratio: standard-cell idle power 1.9786 mW is 5.3% of full-load 37.2999 mW at TT (limit 15%)
   PASS  clock network power: 12.8157 mW at full load at TT (at most 14.0 mW)
   PASS  sorter wirelength: 0 of 5337 sorter nets above 1.3 times their Steiner length (worst 1.29)
   PASS  loadless outputs: 0 cells with no output in use; 584 unused outputs of cells in use
   PASS  hold buffers: 5916 in 78827 instances (at most 6984)

The one miss is the clock skew goal, and it is listed in
``signoff/pending``. The lock check is not applicable in a clone,
which holds no lock to compare with. ``signoff run --release`` on this layout, from the clone with the record
that this run wrote (run release-8), gave::

   PASS  record       29 of 29 items passed, 0 s
   FAIL  goals        9 of 10 items passed, 0 s
         fail clock_skew_ns: 0.05737 (at most 0.051)
   SIGNOFF FAIL ulva_tka (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both runs were made before the goal was listed in ``signoff/pending``; the
release bars allow nothing open in any case.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-12)
     - Release 1.3 (signoff-13)
     - Goal
   * - Setup at SS, func / shift
     - +14.1 ps / +2.657 ns
     - +33.4 ps / +2.567 ns
     - at least +13.6 ps
   * - Hold at FF, both modes
     - +2.6 ps
     - +9.1 ps
     - at least 0
   * - Clock skew at SS (sign-off)
     - 116.0 ps
     - 57.4 ps
     - at most 51 ps, **missed**
   * - Largest register clock slew (tree builder, SS)
     - 88.7 ps
     - 44.2 ps
     - near 43 ps
   * - Branch means at SS (clock report)
     - within 28.1 ps
     - 358.6 to 373.1 ps, within 14.5 ps
     - within 28 ps
   * - Port skew (sign-off)
     - 38.3 ps
     - 18.1 ps
     - 46.9 ps
   * - Wire length
     - 780,856 um
     - 744,980 um
     - at most 778,855 um
   * - Hold buffers
     - 6,984
     - 5,916
     - at most 6,984
   * - Clock network power at TT, full load
     - 14.0 mW
     - 12.8 mW
     - at most 14.0 mW
   * - Idle power ratio at TT
     - 5.1%
     - 5.3%
     - at most 15%
   * - Static drop at SS
     - 11.6 mV (1.84%)
     - 11.6 mV (1.84%)
     - 2%
   * - Cells placed (sign-off count)
     - 83,559
     - 78,820
     - 
   * - Tie cells without a load
     - 2,122
     - 0
     - 0
   * - Sorter nets over 1.3
     - 6 of 5,435
     - 0 of 5,337
     - 0

Clock skew
----------

``make clock-report``'s script, run on the clone's final DEF with the
sign-off's SS parasitics, gives the branches (ps)::

   branch                 sinks    min ps   mean ps    max ps   skew ps
   clk                     1513     362.3     370.8     389.0      26.7
   u_cg_est.u_icg           776     345.0     358.7     384.8      39.8
   u_cg_gather.u_icg       4060     354.8     366.1     398.0      43.2
   u_cg_pv.u_icg           4001     348.2     358.6     383.4      35.2
   u_cg_qk.u_icg           5111     351.9     369.5     402.3      50.4
   u_cg_sort.u_icg         1440     348.1     373.1     389.3      41.2
   clk, all branches      16901     345.0     366.0     402.3      57.3

The registers alone span the 57.3 ps. The earliest are the estimator's
control registers (``capture_valid``, ``score_active``, ``done``) on three
leaves at the south end of the former estimator fence (345.0 to 348.1 ps),
and the registers of synthesis clock gates that drive them without a
buffer (about 348 ps). The latest are QK's row registers in the KV channel
(``u_qk.row_data[116]`` to ``[131]``, x 78 to 90 um), at the ends of the
longest trunk (399.4 to 402.3 ps), which also make QK's branch skew 50.4
ps. The six delay buffers brought the KV banks and the query RAMs' read
clocks from 26 to 56 ps early (tree stage) to 371.4 to 399.5 ps, inside the
registers' spread. The tree builder's own estimate of the register spread
was 45.6 ps after the delay buffers; the routed and extracted tree reads
11.7 ps more.

A fix would raise the early leaves (for example by the same delay
buffers on the estimator's three leaves and on the unbuffered synthesis
gates) or shorten the channel trunk. Neither was tried in this run, and
the goal stays pending with 57.4 ps, down from 116 ps.

Hand-off
--------

``make handoff`` passed, with hold without port drive at +9.1 ps at FF,
+15.5 ps at TT and +27.6 ps at SS. ``make handoff-compare`` against release
1.2's views (signoff-12's build of revision 2)::

   abstract: byte for byte equal
   abstract: outline and class equal; 842 -> 842 pins, 0 differ
   SS Liberty: pins 842 -> 842, arcs 1678 -> 1678, area 26502.648 -> 26109.455 um2
   SS SDC: 1668 of 1670 port delays moved, by at most 32.5 ps
   TT SDC: 1668 of 1670 port delays moved, by at most 23.1 ps
   FF SDC: 1668 of 1670 port delays moved, by at most 17.2 ps
   FF session: setup +233.7 -> +251.3 ps, hold +2.0 -> +9.1 ps

Probes
------

``make sorter-probe`` on trial C's repaired layout (``runs/tree-1.rst``,
the same sorter nets as this run) gave one held net a different wire as the
fill went back, and the stage stopped on it::

   probe: gave held net _000001_ a different wire
   [ERROR FLW-1016] Sorter nets: 1 other nets changed their wires: _000001_
   probe: the stage stopped on the changed net _000001_ as it should

``make own-loadless-probe`` on this run's final netlist::

   FAIL  loadless outputs: 1 cells with no output in use; 584 unused outputs of cells in use; 83641 standard-cell output pins in 78828 instances
   PASS  loadless probe: the check fails and names the added tie cell

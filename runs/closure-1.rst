closure-1: clock structure, scan order and sorter wirelength
============================================================

Six layouts (c1 to c6) were built from the frozen RTL at 84035d6 to close
three classes that signoff-5 passed by a kind reading or by stock settings.
Each ran ``make final`` in its own build folder (4 minutes at 4 or 8 threads),
and the deciding ones ran ``signoff run --only slack`` with an ``--out`` of
their own. The chosen layout is c1's, signed off whole in signoff-7.

Sorter wirelength, net by net
-----------------------------

The own check now fails when any sorter net is above 1.3 times its Steiner
length. On the final DEF of signoff-5 it failed as it should::

   FAIL  sorter wirelength: 43 of 5424 sorter nets above 1.3 times their Steiner
         length (worst 2.45); aggregate 31065 um routed against 30136 um Steiner, ratio 1.031

The 43 nets fall into two groups when read in the DEF:

* Nets of 40 to 100 um between sorter cells on both sides of the east KV
  column. The placer put stage-2 lanes of the network (for example
  ``u_sorter.u_bitonic.stage2_lanes[31]`` at x = 184 um) east of the bank and
  the rest in the channel, so those lanes cross the bank. M1 to M4 are
  blocked over it, and the routes step across on M5 and M6, or leave the core
  into the 2.16 um margin at the north edge on M2 and M3.
  ``_034201_`` runs 67.2 um for a Steiner length of 37.8 um in nine M5 and
  M6 steps over the bank. ``_011354_``, a scan link from a lane in the
  channel to one east of the bank, drops 28 um south on M7 and climbs back.
* Nets under 5 um, most under 1 um, between abutted cells. Their two VIA12
  cuts can't stand on one M2 track, so the router adds an M3 jog of one or
  four tracks (``net5183``: 0.09 um routed against 0.05 um).

Three attempts followed, each judged on the routed layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Nets above 1.3
     - Worst
     - Aggregate
     - Result
   * - signoff-5
     - none
     - 43 of 5,424
     - 2.45
     - 1.031
     - signed off
   * - c1
     - clock structure and scan order below
     - 39 of 5,373
     - 3.58
     - 1.026
     - setup +37.5 ps, hold +6.0 ps (sign-off slack check)
   * - c2
     - sorter registers in an inclusive region between the KV columns,
       beside the upper banks
     - not routed
     - not routed
     - not routed
     - global route overflowed: 4,530 nets must enter the channel's upper
       half, where the router counts 3,157 tracks (GRT-1285)
   * - c3
     - the same region east of the east column, up to the sketch RAM
     - 684 of 5,391
     - 12.0
     - 1.258
     - the sorter shares the corner with the estimator, and its lanes detour
       around both
   * - c4
     - c1 with a site of padding on each side of every cell in detailed
       placement
     - 20 of 5,377
     - 1.95
     - 1.028
     - hold at FF -0.3 ps at the KV banks' write data (sign-off slack check)
   * - c6
     - c4 with a hold margin of 12 ps
     - 22 of 5,386
     - 1.85
     - 1.027
     - hold at FF -2.6 ps, setup +13.5 ps

The padding shortened the jogs of the short nets, but it moved the control
unit's write-data registers and cost the KV banks' write data its hold
margin, at both repair margins. It was taken back, and the layout keeps
c1's placement. The item is listed in ``signoff/pending`` under
``own-wirelength`` with c1's figures, which signoff-7 repeats. What limits it
is the split of the network across the east bank, which a region cannot
prevent here without overflowing the channel or crowding the estimator, and
pin access between abutted cells. A scripted reroute of the worst nets on
the routed database was not tried.

Clock structure
---------------

In signoff-5 the five unit gates lay where placement put them, the
estimator's at (76, 175) um, far west of the estimator. The flow now places
them in the third row above the ``clk`` pin at the south centre, 3 um apart,
west to east as QK, gather, sort, estimator and PV, and fixes them before
global placement (``flow/clock_gates.tcl``). Each branch's trunk then leaves
the root toward its unit. The tree is built from RVT buffers of four sizes
(BUFx4, BUFx6f, BUFx8 and BUFx12f, with BUFx12f at the root), leaves of up to
16 sinks within 20 um, and the wide spaced rule on the trunk levels only
(``CTS_ARGS`` in ``flow/config.mk``). The macro clock pins are left to the
tree builder. The figures of each branch are in signoff-7.

Hold at its cause
-----------------

In signoff-5 the final layout had 13,171 hold buffers. Traced to the cells
that they feed, 6,991 chains of them ended at a scan input, 1,713 at a data
input and 319 at a macro. Chains were stitched by location in columns, so
that only 4,485 of 16,933 scan neighbours shared a clock net.

The stitch (``flow/stitch.tcl``) now orders each chain branch by branch and,
within a branch, clock net by clock net, so that neighbours share a clock
gate or tree leaf. The 15 clk chains stay at 1,126 or 1,127 flops and change
branch at most once each. In c1, 14,286 of 16,846 neighbours share a clock
net and all share a branch, and the scan-input ends of hold buffers fell to
1,195.

The 10 ps hold margin of the repair was weighed against the 8 ps
uncertainty and the 5% derate that the constraints already hold. It does
not cover variation: in c1 global route ended at +10.0 ps and the routed
layout at +4.4 ps in the flow's own report, so the margin pays for what
routing takes after the last repair. With a margin of 6 ps (c5) the routed
layout ended at -0.1 ps in the flow, for 380 fewer buffers, so the margin
stays at 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - c1
   * - Hold buffers
     - 13,171
     - 6,346
   * - Their ends at scan inputs, data inputs, macros
     - 6,991, 1,713, 319
     - 1,195, 1,830, 274
   * - Hold at FF, sign-off slack check
     - +2.6 ps
     - +6.0 ps
   * - Setup at SS, sign-off slack check
     - +19.1 ps
     - +37.5 ps

The figures of the chosen layout from a whole sign-off, with power and
cells, are in signoff-7.

signoff-6 was a whole ``make signoff`` from a clean clone of commit 2517e4f,
in which the padding was still in, by an error in taking it back. That
commit was replaced by 190202c and bbf1e8d. It built c4's
layout again (the final DEF is byte-identical to c4's) and failed only on slack (hold
at FF -0.3 ps at ``g_kv[2]``'s ``wd_in[210]``, 2 of 37,506 endpoints) and on
the own wirelength check (20 nets). Its power ratio was 5.7% and every other
check passed.

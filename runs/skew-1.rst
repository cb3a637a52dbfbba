skew-1: the clock leaves balanced after the tree and on the routed layout
=========================================================================

Release 1.3 (run signoff-13) missed the 51 ps clock skew goal at SS with
57.4 ps. Its registers spread from 345.0 ps (the estimator's control
registers and the registers of synthesis clock gates) to 402.3 ps (QK's row
registers in the KV channel). These trials work at that spread, each in its
own build folder, from release 1.3's placement. Every figure below is the
spread of the register clock arrivals at SS, midway between early and
late, and the macro clock pins are left out, as the sign-off leaves them
out.

Why the tree stage alone cannot close it
----------------------------------------

The arrivals on release 1.3's tree were read twice, on the clock tree
database with the placement estimate and on the final layout with the
sign-off's SS parasitics. Routing and extraction moved every branch earlier,
but not by the same amount (mean shift per branch, ps)::

   estimator  -21.7    PV  -16.2    sort  -15.7
   QK         -10.5    gather  -10.3    free-running clk  -9.8

So the registers that are latest at the tree stage (the estimator's
``set_scores``, 408.5 ps) are not the latest on the routed tree (383.7 ps),
and the earliest routed registers (the estimator's control leaves, 345.0
ps) sit mid-field at the tree stage. The flow's own extraction of the
routed layout, on the other hand, follows the sign-off's closely: per
register it read 0.7 ps later on average (standard deviation 0.9 ps, worst
+3.7 and -3.0 ps), and spread the registers over 59.5 ps against the
sign-off's 57.3 ps. The fix therefore has two parts: a balance at the tree
stage that removes the spread the estimate can see, and a balance on the
extracted routed tree that finishes the job.

Both use one procedure. It times every register clock pin, picks the
window of the given width that leaves the least time outside (late time
counted three times, since an early sink is easier to hold back), and then
resizes clock buffers one size at a time, always the move that most
reduces the time outside. The buffers above a late sink, and the leaf
buffer and its parent of an early one, are tried a size up and a size
down (a BUFx3 leaf was 9 ps faster than the BUFx4 it replaced at three
sinks, so smaller is not always slower). A move is kept only if the sinks'
largest slew stays within 44 ps and setup at SS within its floor.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage
     - Routed, flow extraction
     - Result
   * - release 1.3
     - none
     - 362.9 to 408.5 ps (45.6)
     - 338.7 to 398.2 ps (59.5)
     - sign-off 57.4 ps
   * - E
     - routed stage on release 1.3's route: any buffer on a late
       sink's path, both nets of each resized buffer routed again
     - as release 1.3
     - predicted 343.7 to 386.4 ps; routed again 343.7 to 402.6 ps
     - QK's ``slice_query`` registers went from 386 to 402 ps: the
       resized trunk buffer ``clkbuf_5_2__f__018398_`` made its 67 um
       input net and 118 um output net be routed anew, and the new
       routes were 6 to 7 ps slower per stage than timing foresaw
   * - D
     - balance at the tree stage (window 38 ps, 18 buffers resized,
       sizes up for late sinks, down for early ones)
     - 365.6 to 406.0 ps (40.4)
     - 337.9 to 388.7 ps (50.8)
     - the routed stage of E on top widened it to 338.1 to 390.6 ps
       and stopped
   * - F
     - D, routed stage resizing only buffers whose nets are at most 40
       um, in two rounds
     - as D
     - 338.1 to 387.5 ps (49.4)
     - routed to the end; ``signoff run --only clocks,slack``: clock skew
       49.1 ps, setup +32.9 ps, hold +4.4 ps at FF, port skew 20.9 ps,
       clock slew 23.7 ps at TT, all passed
   * - H
     - F with sizes tried both ways, nets up to 50 um, and the input
       wire kept where the sizes share the input pin (BUFx2 to BUFx4)
     - as D
     - 338.1 to 386.6 ps (48.5)
     - the estimator's three control leaves (338 to 341 ps) stayed
       first: only their parent, with a 65 um input net, can slow them
   * - I
     - H with a BUFx2 delay buffer after each leaf whose sinks all
       arrive before the window
     - as D
     - 344.0 to 386.6 ps (42.6)
     - 5 delay buffers (the estimator's three control leaves, two
       PV and QK leaves); setup at SS +29.4 ps on the flow's timing

Trial F was routed to the end (hold ECO, sorter-net stage, final report,
GDS) and checked by the sign-off command with ``--only clocks,slack``
(``--out`` of its own)::

   PASS  slack        36 of 36 items passed, 569 s
   PASS  clocks       16 of 16 items passed, 2499 s
   figures: period_ns=0.9375 setup_slack_ns=0.032936 hold_slack_ns=0.004449
   clock_skew_ns=0.049067 port_skew_ns=0.020893 clock_slew_ps=23.677

The sign-off read F's skew 0.3 ps below the flow's extraction (49.4 ps),
which left 1.9 ps to the goal, too little to rest on. Trial I added the
delay buffers for the leaves that stayed early, and its flow is what commit
c3e3d62 builds. The hold ECO after the clock stage added 670 cells in F and
I, against 371 on release 1.3's tree, and ended at +3.6 ps at FF on the
flow's timing (its margin is 3 ps).

D to I ran their layout stages from the tree on at 4 threads, F and I's
clock stage at 8; the release run builds everything at 8 threads, so its
tree and route differ from D's in detail.

Release run
-----------

The clean-clone run of the release (``runs/signoff-14.rst``, commit
70f5c9b, all stages at 8 threads) found the same kind of tree. The tree
stage resized 24 buffers (37.7 ps on the estimate with both corners
loaded). Routed, the registers spread from 338.6 to 386.5 ps on the flow's
extraction, and the clock stage brought that to 344.2 to 386.0 ps (41.9
ps) with 23 resized buffers and 7 delay buffers, in two rounds. The
sign-off read 41.5 ps. A first clean-clone run (commit d17f0b6) stopped in
the clock stage's second round, which found one more leaf to hold back and
reused a net name of the first round; 70f5c9b numbers the delay buffers
over all rounds.

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed, before the clock stage
     - After the clock stage
     - Sign-off clock skew
   * - release 1.3
     - 338.7 to 398.2 ps (59.5)
     - (no clock stage)
     - 57.4 ps
   * - trial F
     - 337.9 to 388.7 ps (50.8)
     - 338.1 to 387.5 ps (49.4)
     - 49.1 ps
   * - release 1.4
     - 338.6 to 386.5 ps (47.9)
     - 344.2 to 386.0 ps (41.9)
     - 41.5 ps

What the stage cannot reach: the latest registers (QK's ``u_dot``
outputs in the KV channel, 391.3 ps at sign-off) sit behind trunk nets
longer than 50 um, which the stage does not route again, so the late end
moved by 0.5 ps only.

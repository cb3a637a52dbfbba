tree-1: the clock tree among unfenced registers
==============================================

Release 1.1's fences kept every clock buffer and synthesis clock gate out
of the PV, sorter and estimator regions, so leaves stood at the fence edges
(tree builder: 112.9 ps of skew, 88.7 ps largest register slew; sign-off:
116 ps). These trials build revision 2 from ``rtl/`` with the fences taken
away in the pre-CTS hook, each in its own build folder at 8 threads, and
judge the tree at the clock tree stage (placement parasitics, SS) and the
route at global route. The branch figures come from a script that times
every register and macro clock pin of the ``clk`` tree on the clock tree
database; it is not part of the flow.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock sinks at SS (tree stage)
     - Result
   * - A
     - fences taken away before the tree, padding by the sorter's box
     - 376.9 to 428.4 ps; tree builder 29.4 ps skew, 43.1 ps slew
     - routed; sign-off's slack, clocks and electrical checks passed:
       skew 52.0 ps, setup +36.6 ps, hold +7.9 ps, port skew 33.8 ps;
       4 sorter nets over 1.3
   * - B
     - A with the ties removed in the scan swap, padding by marked
       members
     - 320.8 to 416.8 ps (87.4 ps)
     - the KV banks at 320.8 to 350.9 ps, 26 to 56 ps before the gather
       branch's mean of 376.5 ps, and the query RAMs' read clocks at 344
       ps; PV's result port registers at 356 ps
   * - B1
     - B with the macro clock pins taken off before the tree and hung on
       the nearest leaf of their branch after it
     - gather branch 357.5 to 523.0 ps
     - the nearest gather leaf of KV bank 0 stood 70.5 um from its pin,
       since the banks' pins face the channel's north end, where no gather
       register stands
   * - C
     - B with a buffer ahead of each macro clock pin over 10 ps early, and
       without the result port clocking of release 1.1
     - 362.9 to 408.5 ps (45.6 ps); tree builder slew 44.2 ps
     - 6 buffers added (four KV banks, both query RAMs' read clocks);
       routed, see below

Trial C reached the same tree as B, since only the post-tree hook changed,
and its branches at the tree stage were:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Mean (ps)
     - Skew (ps)
   * - free-running ``clk``
     - 1513
     - 380.7
     - 30.6
   * - estimator
     - 777
     - 380.4
     - 41.6
   * - sorter
     - 1440
     - 388.8
     - 41.9
   * - gather, with the KV banks
     - 4064
     - 376.5
     - 42.1
   * - QK, with the query RAMs' read port
     - 5113
     - 380.0
     - 40.2
   * - PV
     - 4001
     - 374.7
     - 38.3

The earliest registers are those of synthesis clock gates that drive their
registers without a buffer (``u_sorter.u_merge.list2``, 362.9 ps), and the
latest are at the far leaves of the estimator and QK (408.5 ps).

Route
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - A
     - C
   * - Setup at SS, global route (flow)
     - +19.5 ps
     - +35.0 ps
     - +19.8 ps
   * - Gcell edges over the adjusted capacity (all with free tracks)
     - 5 to 14
     - 2
     - 20
   * - Global route wire length
     - 948,391 um
     - 912,934 um
     - not read
   * - Hold buffers at global route
     - 6,800
     - 5,675
     - 5,685
   * - Final: setup at SS / hold at FF (flow)
     - 
     - +33.5 / +10.1 ps
     - +27.2 / +9.3 ps
   * - Hold buffers, final
     - 6,984
     - 5,892
     - 5,916
   * - Sorter nets over 1.3
     - 6 (after the ECO of release 1.1)
     - 4
     - 0, after the sorter-net stage moved a cell of each of 4

C's worst setup path at global route runs in the softmax divider
(``u_qk.u_softmax.sum[2]`` to ``g_div[5].u_div.remainder[15]``), whose
launch register's clock arrives 69 ps after its capture register's with
the 5% derates. The sorter-net stage on C found the same 4 nets as the
own check, kept one place for each (ratios 0.92 to 1.15), changed no other
net's wires and left setup and hold unchanged. The own checks on C's final
netlist passed for the loadless cells (0 cells without an output in use,
584 unused adder outputs), hold buffers (5,916), sorter wirelength (0 of
5,337, worst 1.29), utilization (48.2%) and SLVT share (6.0%).

Trial C's flow is what commit 21722db builds. Commit 5dbbdf5 only renamed
the delay buffers' nets, and run signoff-13 rebuilt it from a clean clone
with the same tree, the same 4 sorter nets and the same flow figures. The sign-off was run on A only (slack, clocks and
electrical), and on neither B nor C.

signoff-10: release 1.1's layout, signed off from a clean clone
===============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of
commit a151c50, with an empty home folder, in 30 minutes, then ``make
handoff clock-report picture``. The record option wrote the figures to
``runs/signoff.csv``, which the release commit carries.

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: 113747 markers lie in 15 rules that stock blocks break too, and are not judged
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulva_tka: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  utilization: 48.9% of the core in cells and macros
   PASS  SLVT share: 4192 of 83511 standard cells are SLVT, 5.0% (limit 28%)
   PASS  scan shift: 16 chains, every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets
   PASS  power ratio: standard-cell idle power 1.9725 mW is 5.1% of full-load 38.5863 mW at TT (limit 15%)
   FAIL  sorter wirelength: 6 of 5435 sorter nets above 1.3 times their Steiner length (worst 2.09);
         aggregate 35980 um routed against 35536 um Steiner, ratio 1.012

``make equivalence-final`` proved the final netlist equal to the RTL in the
same run. The sorter wirelength stays in ``signoff/pending``, so the block
is not signed off. The flow's own drop report read 10.69 mV on VDD and
8.82 mV on VSS, both at ``u_query_ram0`` (6.34, 123.12) um.

Hand-off sessions, without the port drive::

   FF  worst slack max 231.5  worst slack min 2.6
   SS  worst slack max 21.6   worst slack min 11.2
   TT  worst slack max 163.2  worst slack min 8.7

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (release 1.0)
     - signoff-10
   * - Setup at SS / hold at FF, both modes
     - +37.5 / +6.0 ps
     - +13.6 / +2.5 ps
   * - Hand-off hold at FF without drive
     - -2.7 ps (``scan_in``)
     - +2.6 ps
   * - Port registers against the mean arrival (limit 46.9 ps)
     - 22.4 ps
     - 38.7 ps
   * - Branch means at SS, spread
     - 28 ps
     - 28.1 ps
   * - Static IR drop at SS, VDD / VSS
     - 12.0 / 9.8 mV
     - 11.6 / 9.4 mV
   * - Clock network at TT, full load
     - 14.7 mW
     - 14.0 mW
   * - Idle power ratio at TT
     - 5.7%
     - 5.1%
   * - Placed cells, hold buffers, cell area
     - 81,169, 6,346, 13,502 um2
     - 83,511, 6,984, 13,514 um2
   * - Wire length
     - 631,792 um
     - 778,855 um
   * - Power at SS, workload
     - 102.1 mW
     - 102.3 mW
   * - Sorter nets above 1.3, worst, aggregate
     - 39, 3.58, 1.026
     - 6, 2.09, 1.012
   * - Sorter nets with pins on two sides of a macro
     - 70
     - 0

Setup at SS fell by 24 ps with the spine moved west, and hold at FF ends
2.5 ps above zero, against the ECO's 3 ps target, at the window write data
into the sketch RAM. Hold buffers rose by 638 and the wire length by 23%.
The DRC deck ran its default draw of windows only; no further seeds were
run on this layout.

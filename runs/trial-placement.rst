Trial placement
===============

The trial layout at W = 4 (commit 52ccf47, ``make place`` with 8 threads)
was floorplanned for 46% utilization at 1.2:1, had every register swapped to
its scan flop and 16 chains stitched by location, and was placed with timing
repair. The die is 261.792 x 218.160 um and the core 257.472 x 213.840 um.

Worst setup slack at the slow corner with ideal clocks, 5% derate and 28 ps
uncertainty was +44.6 ps (total negative slack 0), against the target of
-47 ps. Before repair the worst slack moved between -27 and -104 ps from one
netlist to the next. The tightest paths run through the estimator's dot
products into ``u_estimator.set_scores`` (the query sketch fans out to all
lanes) and through the softmax's exponential and divider lanes.

Port paths, counted from the clock as the placement sees it (ideal clocks,
so the mean arrival is the clock edge):

.. list-table::
   :header-rows: 1

   * - Stream
     - Input slack (ps)
     - Output slack (ps)
   * - ``q_*``
     - 420
     - 301
   * - ``win_*``
     - 284
     - 213
   * - ``res_*``
     - 118
     - 209
   * - ``apb_*``
     - 4,692
     - 4,766

The same netlist was proved equal to the RTL by the equivalence checker,
passed the early sign-off run (lock, placement taps, constrained, exceptions
and sdc) and the floorplan check.

Not checked at this stage: clock tree latency and skew (the port paths above
use ideal clocks), hold, and the fast corner.

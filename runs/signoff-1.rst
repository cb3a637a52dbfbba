signoff-1: first whole sign-off of the routed layout
====================================================

The layout of route-2 was signed off whole, in both modes and at every
corner, from the final DEF and GDS. The run took 27 minutes on 8 jobs.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 362 s
   PASS  clocks       16 of 16 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 1572 s
   PASS  lvs          7 of 7 items passed, 335 s
   FAIL  crossings    1 of 2 items passed, 174 s
         fail unlisted/func: 957 crossings with no [[crossing]] entry ...
   FAIL  rtl          5 of 6 items passed, 1452 s
         fail registers: 582 of 17081 registers' next states differ from the RTL ...
   FAIL  routing      5 of 6 items passed, 1472 s
         fail rules/Metal_Spacing/M4: 2 ... g_kv[1].u_kv_bank.u_macro at 113.384 132.024 um ...
   FAIL  ir           0 of 2 items passed, 1081 s
         fail drop/VDD: 4.3832 % (at most 2), 27.6 mV at u_query_ram1.u_macro (6.34, 94.992)
         fail drop/VSS: 3.9444 % (at most 2), 24.9 mV at u_query_ram1.u_macro (6.34, 94.992)
   SIGNOFF FAIL ulva_tka (not signed off): 24 passed; failed: rtl, crossings, routing, ir

Timing closed with room: setup +53 ps and hold +7.6 ps over both modes and
all corners, clock skew 44 ps, port registers within 18 ps of the mean
arrival, and 27 ps of clock slew at TT.

The four failures had four causes.

* crossings: the configuration listed no crossing. The register crossing's
  request and acknowledge synchronizers, the held request and response
  fields, and the three resets are now listed, each with its reason.
* rtl: the RTL's default ``KEYS_PER_CYCLE`` was still 8 while the layout is
  built at 4, so the check elaborated another design (the estimator's and
  sorter's registers had no partner). The default is now 4.
* routing: the two markers where the KV banks of a column abut (see
  route-2).
* ir: the drop peaked at the query RAMs, which meet only two M5 straps of
  each supply, and reached 14 mV in the logic beside them, where the M7 and
  M8 straps were 21.6 um apart. Runs route-3 to route-5 make the grid denser.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid change
     - Flow's drop, VDD and VSS
   * - route-2
     - none
     - 30.6 and 38.9 mV
   * - route-3
     - M7 and M8 at 10.8 um, M5 at 1.08 um over the query RAMs
     - 19.2 and 19.6 mV
   * - route-4
     - M5 at 2.7 um
     - 12.3 and 19.8 mV
   * - route-5
     - M6 at 2.7 um over the query RAMs
     - 11.3 and 15.4 mV

The flow's drop uses its own default activity, not the workload, and read
higher than sign-off's at the VSS peak of route-2 (38.9 against 24.9 mV).

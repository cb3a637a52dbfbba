signoff-2: whole sign-off after the grid change
===============================================

The layout of route-5 was built again from the committed RTL (commit
84035d6, ``make gds BUILD_DIR=build/flow-final``) in 2.5 minutes, and gave
the same netlist and figures. It was signed off whole in both modes and at
every corner, in 28 minutes on 8 jobs.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 216 s
   PASS  slack        36 of 36 items passed, 331 s
   PASS  rtl          7 of 7 items passed, 852 s
   PASS  clocks       16 of 16 items passed, 1203 s
   FAIL  routing      5 of 6 items passed, 1354 s
         fail rules/Metal_Spacing/M4: 2 ... g_kv[1].u_kv_bank.u_macro at 113.384 132.024 um,
         ... g_kv[3].u_kv_bank.u_macro at 148.408 132.024 um
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 1659 s
   SIGNOFF FAIL ulva_tka (not signed off): 27 passed; failed: routing

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, SS
     - +53.1 ps
     - +35.5 ps
   * - Hold slack, FF
     - +7.6 ps
     - +3.6 ps
   * - Static drop, worst rail
     - 27.6 mV (4.38%)
     - 12.0 mV (1.90%)
   * - Clock skew, port skew
     - 44 ps, 18 ps
     - 45 ps, 20 ps
   * - Clock slew at TT
     - 27 ps
     - 30 ps
   * - Cell area, cells
     - 13,760 um2, 88,464
     - 13,645 um2, 87,472
   * - Power, of which macros
     - 99.9 mW, 69.4 mW
     - 99.0 mW, 69.4 mW
   * - Router markers
     - 2
     - 2

The denser grid passes the drop limit with 0.6 mV to spare. Setup slack fell
by 18 ps in the same change, and its paths were not compared with those of
signoff-1. Hold at FF is the thinnest margin.

The only failure left is the pair of markers where the KV banks of a column
abut. A trial (route-gap) with the banks 96 nm apart routed with no marker
(48 nm moved the fault to the two obstructions, which then stood closer than
the 72 nm of wide M4). The floorplan check holds the banks of a column to
within 10 nm of each other, so the gap is not in the flow yet, and the item
stands in the pending list.

The project's own checks then passed on the same final DEF and netlist, with
sign-off's TT parasitics (``make own-checks`` with the final files named):

.. code-block:: text

   PASS  utilization: 49.1% of the core in cells and macros, from 46.0% at the floorplan
   PASS  SLVT share: 3192 of 87472 standard cells are SLVT, 3.6% (limit 28%)
   PASS  scan shift: 16 chains ..., every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets
   PASS  power ratio: standard-cell idle power 1.8074 mW is 5.2% of full-load 34.7880 mW at TT (limit 15%)
   PASS  sorter wirelength: 29861 um routed against 28476 um Steiner over 5347 nets, ratio 1.049 (limit 1.3)

Not checked here: signal integrity, which sign-off does not judge. Power and
drop rest on the macros' typical views and stated powers, so they are
estimates.

Trial: the estimator's second fence box cut to its cells
========================================================

Release 1.4's estimator fence has a second box, (224.3, 118) to
(259.6, 167) um, below the sketch RAM. On its placement the box held 261
cells (the estimator's sketch and row registers and their gates), all
within 5.2 um of the box's west edge, and the rest of it was filler. This
trial cut the box to (224.3, 118) to (230.5, 167) and placed the design
again (``make place`` with 8 threads, in a clean clone of commit 12f8cc0
with only ``ESTIMATOR_REGION`` changed, on release 1.4's synthesis).

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup at SS, ideal clocks
     - Wire before routing (legalized HPWL)
   * - release 1.4 (box as it is)
     - +16.0 ps
     - 699,650 um
   * - box cut to its cells
     - +41.8 ps
     - 703,882 um (+0.6%)

770 cells, 61 of them registers of QK's softmax and the rest unnamed
gates, moved into the freed area, so the softmax spread out and its
worst path shortened. The wire grew by 0.6%.

The box was kept for release 1.5. Its placement is then release 1.4's, so
that the spare cells' cost can be read against release 1.4 at its cause.
A better setup at placement alone says little here, since release 1.4
reached +38.7 ps at sign-off from +16.0 ps. The trial was not carried past
placement.

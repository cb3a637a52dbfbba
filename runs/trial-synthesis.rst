Trial synthesis and the choice of W
===================================

The first full synthesis was run at both values of ``KEYS_PER_CYCLE`` on the
same RTL (commit 52ccf47), at the slow corner with LVT, SLVT and RVT cells
allowed, register names and polarity kept, and clock gates inferred below the
five root gates.

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - Registers
     - Cell area (um2)
     - Setup estimate (ps)
   * - 8
     - 67,571
     - 17,654
     - 10,801
     - -60
   * - 4
     - 64,082
     - 17,243
     - 10,371
     - -48

W = 4 is nearer the planned 50,000 cells, so the top level is built with
``KEYS_PER_CYCLE = 4``. Ranking then takes 256 cycles a group, the same as the
full-precision path, and the estimator starts the next group without a gap
(see the specification, section Ranking).

Neither value comes near 50,000. The unit counts from the units' own trial
syntheses show where the cells are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Main contents
   * - QK and softmax
     - 31,127
     - 16 FP8 products and a carry-save tree, two exponential lanes, sixteen
       radix-4 dividers for the 32-cycle softmax limit, 720 score and 642
       weight bank bits
   * - PV
     - 16,508
     - 1,248 accumulator bits, 1,248 hold bits, 576 product bits
   * - Gather scheduler
     - 11,731
     - 1,536 list bits, two four-row queues of 256-bit rows
   * - Sorter (W = 4)
     - 4,944
     - bitonic sort and merge ring, 1,407 registers
   * - Estimator (W = 4)
     - 3,300
     - 16 query sketches, 32 INT4 products and adder trees

Most of the excess is storage that the throughput and latency targets fix,
and the softmax latency of 32 cycles, which forces two exponential lanes and
sixteen dividers (a 48-cycle limit would save about 7,900 cells). Nothing was
padded or cut. The specification records the planned size as about 64,000
cells, inside the locked ceiling of 100,000.

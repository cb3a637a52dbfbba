Mutation testing and variable part-selects
==========================================

The first mutation run (commit 66a776a plus the units) stopped before drawing
any mutant: with no mutant on, the workload run failed on the design as the
mutation flow reads it, although the same bench passed on the RTL.

.. code-block:: text

   error run: with no mutant on, run test=workload of tb_ulva_tka does not
   pass on the RTL as Yosys reads it: BENCH FAIL: 1399.027 ns: phase 0 group 0
   head 0 beat 0 mismatch: dim 2 0000, expected be8c; ...

Only two dimensions of each result beat were ever written. The PV output
register is filled two dimensions at a time through
``out_data[{align_pair, 5'd0} +: 32] <= ...``. Written out as a netlist, this
becomes a part-select with a negative signed base, which the simulator reads
as out of range. A four-line test module gave the same result, and the list
buffers of the gather scheduler (``list0[128*write_head +: 128]``) had the same
form.

Both writes now go through a loop over a decoded index with constant
selects. The logic is unchanged. With that, mutation testing ran:

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - before
     - not run
     - not run
     - 
   * - after the fix
     - passed
     - passed
     - 4 (listed below)
   * - after better tests (commit 9b18a5f)
     - 30 of 30
     - 20 of 20 (2 proved equal)
     - 0

The four survivors were the stall counter's ready term in the gather
scheduler, the header term of the query ingest's ready, one carry-save bit of
the second exponential lane, and bit 29 of the APB write data. The bench now
catches each of them: STALLS is read across a stretch of result
back-pressure and must not move, ``q_ready`` must stay high through a group's
body beats, 45 exponential arguments sit next to each truncation step (the
stuck bit changes 31 of the 8,388,608 arguments), and SCRATCH is written with
walking ones and zeros while the core clock runs slower than ``pclk``, since
at the nominal clocks the core samples the write data before the bit could
change.

cts-1: macro clock pins on the register leaves
==============================================

The first clock tree took the nine macro clock pins off their nets before
the tree was built and hung each one, afterwards, on the leaf net of the
nearest register of the same gated branch. The aim was to keep the tree
builder from balancing the macros on a tree of their own.

The nearest register of a branch was often far from the macro pin: the KV
banks 0 and 2 both joined ``clknet_leaf_48__018398_`` from 85 and 92 um
away, and the sketch RAM joined a leaf 162 um away. The extra wire made
those leaves late, so the macros were clocked 370 ps after the registers.

.. code-block:: text

   735.2 source latency g_kv[2].u_kv_bank.u_macro/clk ^
  -364.8 target latency u_gather.u_k_queue.data[3][175]$_DFFE_PP_/CLK ^
   ...
   0 | ... | -280.348 | -188896.965 | g_kv\[2\].u_kv_bank.u_macro/addr_in[6]
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped ...

Hold repair added 9,482 buffers and stopped at its cap with -200 ps left at
the KV write data.

The next run (route-1) left the macros on their nets. The tree builder of
the router balances macro clock pins with the registers: every macro pin
arrives within the register latency range at both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro clock arrival at SS
     - Register latency at SS
     - Hold after repair
     - Hold buffers
   * - cts-1
     - 735 ps (KV bank 2)
     - 365 ps mean
     - -200 ps
     - 9,482 (cap reached)
   * - route-1
     - 343 to 440 ps
     - 386 to 419 ps
     - +10.0 ps
     - 10,057

Most of the 10,057 hold buffers of route-1 sit on scan paths, where a flop's
output drives the next scan input directly. They cost 3% of cell area.

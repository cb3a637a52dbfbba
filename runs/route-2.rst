route-1 and route-2: markers at stacked macros
==============================================

Both runs reached the final database in about two and a half minutes from
synthesis. Global routing left 59 (route-1) and 34 (route-2) gcell edges one
track over their adjusted capacity, all with free tracks beside them. The
tightest gcell lay in the KV channel at 103% of what detailed routing can
fill, and detailed routing settled in six to eleven rounds.

route-1 left three M4 spacing markers, all where two macros are stacked:

.. code-block:: text

   Metal Spacing  inst:u_query_ram0.u_macro inst:u_query_ram1.u_macro
                  (2.2600, 109.0720) - (10.4200, 109.1040) on Layer M4
   Metal Spacing  net:_017116_ inst:g_kv\[1\].u_kv_bank.u_macro
                  (113.3720, 132.0000) - (113.3960, 132.0480) on Layer M4
   Metal Spacing  net:_017628_ inst:g_kv\[3\].u_kv_bank.u_macro
                  (148.3960, 132.0000) - (148.4200, 132.0480) on Layer M4

The query RAMs are 28.000 um tall, which is off the 48 nm track grid, so the
upper one was snapped to 32 nm above the lower one. Their M4 obstructions are
wide metal, which needs 72 nm. route-2 places the upper query RAM two tracks
further up, and that marker is gone.

The KV banks are 84.000 um tall and abut exactly. The lowest pin of each
upper bank (``rd_out[0]``, 48 nm above its lower edge) is then 48 nm from
the wide M4 obstruction of the bank below, so the pin itself breaks the
rule once a net is on it. No routing can cure it. A gap of two tracks
(96 nm) between the banks of a column clears it (run route-gap, in
signoff-2), but the floorplan check holds the banks of a column to within
10 nm of each other, so the gap waits for that check to allow it.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold
     - Overflow (edges)
     - Router markers
   * - route-1 (global route)
     - +38.4 ps
     - +10.0 ps
     - 59
     - 3
   * - route-2 (final, extracted)
     - +33.5 ps
     - +7.9 ps
     - 34
     - 2

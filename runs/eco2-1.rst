eco2-1: revision 3 on release 1.5's spare cells
================================================

``make eco2-patch``, ``make eco2``, ``eco2-final`` and ``eco2-gds`` on a
copy of release 1.5's reference build (run signoff-15), at commit fa91336
with 8 threads. Revision 3 adds ``CTRL.freeze`` (the Ulva-TKA interface,
section Registers). The patched RTL was synthesized by the same script
(63,676 cells against revision 2's 63,812), and both netlists were
simulated from the same random register states, ports and macro outputs.
18 compare points differ: the enables of the 16 clock gates of the four
counters and the inputs of read data bits 0 and 1. With the new register
at 0, only bit 0 differs (the ``ID`` change).

Mapping
-------

``eco/spares.toml`` gives the change as 14 gates and the register, and 7
pins that move. The stage found each existing net by its function and
proved it (81 SMT proofs, 69 equal; the 12 others were candidates that
matched on the patterns and not in the proof, and were passed over), and
then proved all 51 compare points that the patch reaches equal to the
patched RTL's netlist, and compared every compare point on three pattern
sets. The first mapping took the request's write data bit 1 as a true
output, and the query found no such net (the register has only QN), so
an inverter was added to the plan. A later one moved the OA211's A1 pin
off ``net7328`` and left its inverter without a load, which the stage now
refuses; bit 0's term is built from that net instead.

The spares were chosen by least wire, with the read decode's gates
weighted four times. The first choice, by the centre of each gate's pins,
put gates up to 89 um from the decode and took setup at SS on the APB read
path from +20.3 to +10.0 ps (the flow's own timing), through the extra
wire on the decode nets ``_024143_`` to ``_024145_``. With the weighted
choice it stayed at +20.3 ps.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Output
     - Furthest pin joined
   * - ``spare_g01_dff_0``
     - the ``freeze`` register (DFFHQNx1, on ``clknet_leaf_57_clk`` alone)
     - ``eco2_freeze_n``
     - 36.7 um
   * - ``spare_g36_inv_1``
     - ``freeze`` from QN
     - ``eco2_freeze``
     - 1.8 um
   * - ``spare_g00_inv_3``
     - write data bit 1 from the request register's QN
     - ``eco2_write_data``
     - 27.1 um
   * - ``spare_g36_nor2_0``
     - hold term: neither the ``CTRL`` write strobe nor the reset
     - ``eco2_freeze_hold``
     - 1.1 um
   * - ``spare_g36_aoi22_0``
     - complement of the next value
     - ``eco2_freeze_next_n``
     - 38.8 um
   * - ``spare_g01_inv_3``
     - the flop's D
     - ``eco2_freeze_next``
     - 38.8 um
   * - ``spare_g04_oai21_0``
     - NOR2 (B on its TIEHI): ``group_done`` AND NOT ``freeze``
     - ``eco2_count_group``
     - 25.1 um
   * - ``spare_g04_nor2_1``
     - ``load_done`` AND NOT ``freeze``
     - ``eco2_count_load``
     - 18.4 um
   * - ``spare_g36_inv_0``
     - ``conflict`` from the register's QN
     - ``eco2_conflict``
     - 56.1 um
   * - ``spare_g36_nand2_0``
     - NOT (``conflict`` AND NOT ``freeze``)
     - ``eco2_count_conflict_n``
     - 6.0 um
   * - ``spare_g36_inv_2``
     - ``stall`` from its buffer
     - ``eco2_stall``
     - 73.7 um
   * - ``spare_g36_nand2_1``
     - NOT (``stall`` AND NOT ``freeze``)
     - ``eco2_count_stall_n``
     - 3.4 um
   * - ``spare_g36_nor2_1``
     - ``CTRL`` decode AND NOT ``freeze``, for bit 1
     - ``eco2_control_not_frozen``
     - 8.7 um
   * - ``spare_g36_oai21_0``
     - NOT (``in_order`` complement AND (word not 0 OR ``CTRL``))
     - ``eco2_read_order``
     - 8.6 um
   * - ``spare_g36_inv_3``
     - bit 0's ``in_order`` term
     - ``eco2_read_order_n``
     - 9.4 um

The furthest pin is the distance from the spare to the nearest other pin
of the farthest net that it joins. The two longest, for ``eco2_conflict``
and ``eco2_stall``, are the existing event nets, which reach from the
gather scheduler's registers to the register block as before. Group g36,
9 um from the register block's decode, gave 10 of the 15 cells and all of
its logic spares but the XOR2 and the BUFx4.

Route
-----

::

   start: hold at FF 3.1 ps, setup at SS 20.3 ps
   after: hold at FF 3.1 ps, setup at SS 20.3 ps
   spares used 15, pins joined 49
   nets routed again 33
   cells moved, resized, added or removed 0
   other nets changed 0
   routing violations 0
   pins over their slew or capacitance limit 0

The 33 nets are the 15 new ones, the 13 existing nets that lost or gained
a pin, and 5 tie nets. The longest new net is ``eco2_freeze_next_n``,
39.2 um, from the AOI22 in g36 to the inverter beside the flop in g01.
Every path through a new net has at least 326 ps of setup slack at SS and
56 ps of hold slack at FF in the stage's timing, so no hold fix was needed.
The route took under a minute, and the stage about four.

Masks
-----

``make eco2-masks`` compared the GDS with release 1.5's: below the top,
every cell is drawn as before but the six via cells of the router, and
427 via placements were added and 194 removed. Flattened where anything
differs, the masks that change are V1 to V6 and M2 to M7 (12 masks). M1,
V7 to V9, M8, M9 and every layer of the cells are unchanged. The frozen
check of the sign-off first failed with M1 among the held layers, since it
counts the M1 enclosure of each V1 via on a cell pin as an M1 change; the
mask comparison shows the drawn M1 unchanged, and M1 was taken off the
held list. The frozen check then passed (9 of 9 items), with 0 cells
added, removed, resized or moved and 33 nets rerouted, as planned.

Not checked here
----------------

The bench runs, coverage and mutants of revision 3 and the sign-off of the
release build are in run signoff-16.

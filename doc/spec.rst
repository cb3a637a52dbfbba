Ulva-TKA specification
======================

Ulva-TKA is the sparse-attention top-k engine of the edge inference
accelerator. It holds one window of 256 keys and values, ranks the keys of
each grouped-query attention group against the group's four query heads with
a low-precision sketch, and then computes exact attention for each head over
its 16 best keys. It is hardened as one flat ASAP7 block, ``ulva_tka``, with
a 1.0667 GHz core clock (0.9375 ns), about 50,000 standard cells and seven
SRAM macros.

What is seen at the ports and registers, including every case where two
requests meet on one slot, row, bank or register, is in the Ulva-TKA
interface document. This document gives the arithmetic, the memory maps,
the pipeline, the units and the physical plan.

Data flow
---------

A group arrives on the query stream as 18 beats and is written into one of
four group slots. The sketch estimator reads the window's sketches and scores
W keys a cycle against one head, moving to the next head every cycle. The
sorter sorts each set of W scores and merges it into that head's running
top-16 list. Each finished list goes to the gather scheduler, which reads the
K and V rows of the selected keys from the four KV banks. The QK and softmax
unit turns a head's 16 keys into 16 weights, and the PV unit sums the
weighted V rows into 64 BF16 outputs, which leave on the result stream with
the head's FP32 max and sum.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Clock branch
   * - Sketch estimator
     - ``tka_estimator``
     - ``u_estimator``
     - ``clk_est`` (with ``u_sketch_ram``)
   * - Sorter
     - ``tka_sorter``
     - ``u_sorter``
     - ``clk_sort``
   * - Gather scheduler
     - ``tka_gather``
     - ``u_gather``
     - ``clk_gather`` (with ``u_kv_bank0`` to ``u_kv_bank3``)
   * - QK and softmax
     - ``tka_qk``
     - ``u_qk``
     - ``clk_qk`` (with the query RAMs' read clock)
   * - PV
     - ``tka_pv``
     - ``u_pv``
     - ``clk_pv``
   * - Control
     - ``tka_control``
     - ``u_control``
     - ``clk`` ungated, and ``pclk``

W is the top-level parameter ``KEYS_PER_CYCLE``. A bitonic network needs a
power of two, so W is 4 or 8. Trial synthesis gave 67,571 cells at W = 8 and
64,082 at W = 4, so W is 4, the value nearer the planned size. Ranking then
takes 256 cycles a group, as long as the full-precision path.

The planned size of about 50,000 cells is corrected to about 64,000. The
excess is storage that the throughput targets fix and the two exponential
lanes and sixteen dividers that the 32-cycle softmax limit needs. The run
records list the cells of each unit.

Number formats
--------------

FP8 E4M3
~~~~~~~~

A byte ``s.eeee.mmm`` has exponent bias 7 and no infinity. The codes
``0x7F`` and ``0xFF`` are NaN. Every other code is decoded exactly into a
signed integer in units of 2\ :sup:`-9`:

* significand ``sig = m`` when ``e = 0`` and ``sig = 8 + m`` otherwise (4 bits),
* shift ``sh = max(e, 1) - 1`` (0 to 14),
* magnitude ``sig << sh``, which is at most 229,376 (448.0), and the sign from ``s``.

Both zero codes decode to 0. Subnormals need no special case.

Sketches and estimator scores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sketch is eight INT4 two's complement channels (channel ``c`` in bits
``4c+3:4c`` of a 32-bit word). The score of key ``j`` against head ``h`` is
the exact dot product of the head's and the key's sketches, an 11-bit two's
complement value from -448 to 512.

A sort lane is 20 bits: a valid bit, the score and the 8-bit key index. Lane
``a`` ranks above lane ``b`` when ``a`` is valid and ``b`` is not, or both
are valid and ``a`` has the higher score, or the scores are equal and ``a``
has the lower key index. This is a total order on valid lanes, so the top-16
list of a head is unique. In hardware the order is the unsigned comparison of
``{valid, score ^ 0x400, ~index}``.

QK scores
~~~~~~~~~

For key ``j`` of head ``h``, the product of query and key dimension ``d`` is
``q_d * k_d`` in units of 2\ :sup:`-18`. The 64 products are summed exactly
into a 44-bit two's complement integer ``acc``. The score is
``acc * 2^-21`` (the sum scaled by 1/8), rounded once to FP32 with round to
nearest, ties to even. Zero gives +0.0 (``0x00000000``). Since
``|acc| < 2^43``, every score lies between 2\ :sup:`-21` and 2\ :sup:`22` in
magnitude and is a normal FP32 number. If any of the 128 bytes is NaN, the
score is NaN.

Because rounding keeps at least 2\ :sup:`-21` resolution, every rounded
score is an exact multiple of 2\ :sup:`-21`. The softmax works on the rounded
scores as 45-bit fixed-point values with that resolution.

Softmax
~~~~~~~

The head's max ``m`` is the largest of its 16 rounded scores. For each key,
``d = m - s`` is exact and non-negative. Its exponential ``e = exp(-d)`` is
computed in unsigned fixed point by this table and polynomial, with all
shifts truncating:

#. If ``d >= 32``, ``e = 0``. Otherwise ``dq = floor(d * 2^18)`` (23 bits).
#. ``t = (dq * 1512775) >> 20``, where 1,512,775 is log2(e) in units of
   2\ :sup:`-20`. ``t`` has 18 fraction bits: ``n = t >> 18`` and
   ``f = t & 0x3FFFF``.
#. If ``n >= 24``, ``e = 0``.
#. ``i = f >> 13`` (5 bits) and ``r = f & 0x1FFF`` (13 bits).
#. ``p = 2^36 - 181704 * r + ((62974 * r * r) >> 18)``, the polynomial
   1 - ln2·x + (ln2·x)\ :sup:`2`/2 with ``x = r * 2^-18``, in units of
   2\ :sup:`-36`.
#. ``e = ((T[i] * p) >> 36) >> n``, where ``T[i] = round(2^(-i/32) * 2^23)``.

``e`` is UQ1.23 (24 bits). The maximum key gives exactly 1.0
(``0x800000``). The table is:

.. code-block:: text

   T[0..7]   = 0x800000 0x7D41D9 0x7A92BF 0x77F25D 0x756063 0x72DC83 0x70666F 0x6DFDDC
   T[8..15]  = 0x6BA27E 0x69540F 0x671246 0x64DCDF 0x62B395 0x609626 0x5E8452 0x5C7DD8
   T[16..23] = 0x5A827A 0x5891FB 0x56AC1F 0x54D0AD 0x52FF6B 0x513822 0x4F7A99 0x4DC69D
   T[24..31] = 0x4C1BF8 0x4A7A78 0x48E1EA 0x47521D 0x45CAE1 0x444C07 0x42D562 0x4166C3

Against exp(-d) the result is within 7.6·10\ :sup:`-6`. The worst case,
7.53·10\ :sup:`-6` at ``dq = 5654``, was found by the model's format check,
which evaluates every value of ``dq``.

The head sum ``S`` is the exact sum of the 16 exponentials, UQ5.23 in 28
bits, at least 2\ :sup:`23`. It is reported as FP32, ``S * 2^-23`` rounded to
nearest even.

Each weight is ``w = exp / S`` rounded to UQ1.15 with ties to even:
``q = floor(e * 2^15 / S)`` with remainder ``rem``, and ``w = q + 1`` when
``2 * rem > S`` or when ``2 * rem = S`` and ``q`` is odd, else ``w = q``.
The largest weight is 2\ :sup:`15` (1.0).

PV and outputs
~~~~~~~~~~~~~~

Output dimension ``d`` is the exact sum of ``w_i * v_{i,d}`` over the 16
keys, a 38-bit two's complement integer in units of 2\ :sup:`-24`. It is
rounded to BF16 with round to nearest, ties to even. Zero gives +0.0
(``0x0000``). BF16 has the range, so no output overflows or is subnormal.

NaN and zero cases
~~~~~~~~~~~~~~~~~~

* A NaN score makes the whole head NaN: the max and the sum are
  ``0x7FC00000`` and all 64 outputs are ``0x7FC0``. The head's exponentials
  and weights are then not defined and never reach a port.
* Otherwise a NaN value byte at dimension ``d`` of any of the 16 keys makes
  output ``d`` ``0x7FC0``, whatever the key's weight.
* A head whose scores are all zero (for example an all-zero query) has max
  +0.0, every exponential 1.0, sum 16.0 and every weight 2,048 (1/16), so
  each output is the mean of the 16 value rows.
* Negative zero inputs decode to 0 and never appear in results.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Contents
   * - ``u_kv_bank0`` to ``u_kv_bank3``
     - ``fakeram7_256x256``
     - 256 x 256
     - key ``j`` in bank ``j mod 4``, row ``(j div 4) * 4 + part``
   * - ``u_sketch_ram``
     - ``fakeram7_64x256``
     - 64 x 256
     - two window slots of 32 rows, eight keys a row
   * - ``u_query_ram0``, ``u_query_ram1``
     - ``fakeregfile_64x64``
     - 64 x 64
     - row ``{group slot, head, block}``

KV rows. Parts 0 and 1 hold K dimensions 0 to 31 and 32 to 63, parts 2 and 3
hold V dimensions 0 to 31 and 32 to 63. Dimension ``d`` of a row is byte
``d mod 32`` (bits ``8(d mod 32)+7`` to ``8(d mod 32)``).

Sketch rows. Row ``32 * slot + r`` holds keys ``8r`` to ``8r+7``, key ``k``
in bits ``32(k mod 8)+31`` to ``32(k mod 8)``.

Query rows. Row ``16 * slot + 4 * head + block`` holds dimensions ``16b`` to
``16b+15`` of the head's query. ``u_query_ram0`` holds the first eight of
those bytes and ``u_query_ram1`` the last eight, so one read of the pair gives
16 dimensions.

The macros' read data is valid in the cycle after the read and is not held
(the kit's model drives X when ``ce_in`` is low), so every read is captured
in a register in the cycle after the read. Each macro has a single typical
timing view, so timing and power figures that rest on it are estimates.

Pipeline
--------

Ranking
~~~~~~~

Each sketch read serves four consecutive cycles, one for each head in the
order 0, 1, 2, 3. The estimator raises ``est_ready`` in the last two cycles
of a group and whenever it is idle. A ``rank_start`` in either cycle makes the
next group's first read follow the previous group's last read by exactly
four cycles, so groups are ranked back to back although control registers
``rank_start``. At W = 8 a read returns a whole row (eight keys); at W = 4
a row is read twice and each read serves one half. A group's ranking takes
exactly 1,024/W cycles, and the sketch macro's port is free in three cycles
of every four for window writes.

Counting the cycle of a sketch read as R, the stages are:

.. list-table::
   :header-rows: 1

   * - Register loaded at the end of cycle
     - Stage
   * - R + 1
     - sketch row register
   * - R + 2 to R + 5
     - scores for heads 0 to 3 (products and adder trees, one stage)
   * - three stages
     - bitonic sort of W lanes (two compare levels a stage; two stages at W = 4)
   * - four stages
     - merge into the head's list

At W = 8 the list of head 3 from the last read is valid in cycle R + 13,
against the requirement of at most 14 cycles. The merge keeps the four heads'
lists in a ring of four stages, so each list re-enters the first stage in
exactly the cycle in which its head's next W scores arrive. Merging a set
takes four cycles by construction. The ring compares the W sorted scores,
reversed, with the last W entries of the list, keeps the better of each pair,
and sorts the resulting bitonic sequence of 16 in four compare levels. A
head's list leaves the ring as its last merge completes, and the next group's
first set enters that ring slot with an empty list, so groups are ranked back
to back. RTL assertions check the four-cycle loop and the 14-cycle limit.

Full precision
~~~~~~~~~~~~~~

The full-precision path works in head slots of 64 cycles. QK takes a key in
four cycles, 16 dimensions a cycle, matching one read of the query RAM pair.
The softmax of a head starts when its last score is rounded and takes at most
32 cycles, while QK works on the next head. The weights, max and sum have two
banks, one written by the softmax and one read by PV. PV processes dimensions
0 to 31 from the V rows of part 2 of the 16 keys (two cycles a key), then
dimensions 32 to 63 from part 3, with 32 accumulators, in 64 cycles a head.
Without bank conflicts a group completes every 256 cycles.

The K stream reads both K rows of a key in consecutive cycles, and the V
stream reads one V row every two cycles. Each stream reads its keys in rank
order and keeps a queue of four rows. Each bank serves one access a cycle,
with a fixed priority: the second K row of a key first, then the V stream,
then the first row of a new K key. The stream that loses takes the lowest
ranked unread key of its head that lies in a free bank, the V stream at a row
boundary and the K stream only at a key boundary. The V stream starts a head
only after the K stream has issued every read of that head. A stream stalls
only when its queue runs dry. Three-row queues were measured at 348 cycles a
group (K) and 256.02 (V) with the consumers in the worst phase, so four rows
are kept. All sums are exact, so the order of keys within a head never
changes a result.

In revision 2 the ``in_order`` bit of ``CTRL`` takes the reordering out.
Each candidate unit then allows only its lowest-ranked candidate, so a
stream whose next key lies in a bank that the other stream takes in that
cycle waits instead of taking a lower-ranked key. The mode selects on the
early side of the choice (the registered candidates), so the late exclude
from the other stream keeps the depth it has in revision 1. A stream never
waits long. A K part 1 read holds its bank for one cycle and cannot follow
another, so V waits at most one cycle, and V issues at most while its
four-row credit allows, so K waits at most five cycles in a row. The bit may
change in the middle of a head. It only restricts which of the current
candidates may be taken in a cycle, so every key of the head is still read
exactly once and the remaining reads simply follow the new rule. The bench
measured the mode at 256 cycles a group on its conflict workload
(``in_order_group_cycles``), and the one-bank case cannot differ, because
every key of a head lies in one bank. Regular rank orders, such as ranks
alternating between two banks or taken in pairs per bank, also ran at 256.
The slowest case found mixes four rank orders over two banks from head to
head (bench run ``in_order_worst``). It ran at 256.05 cycles a group, one
cycle lost at a group boundary where the new group's first K key and a V
half start in one bank, against 256.00 with reordering. Both runs fail above
the limit of 280.

A read chosen in cycle t drives the bank in t + 1, its data is captured at
the end of t + 2 and the row is in the queue in t + 3. The gather scheduler
frees a list buffer when the last V read of the group's head 3 is chosen, and
pulses ``kv_release`` in the cycle after the last V row of the last group of
a window is captured.

QK takes a K row every second cycle (``k_ready`` is a register, low in the
cycle after each transfer). It reads the query pair twice for each row, in
the two cycles after the row is taken. A new head waits while three heads
are open, a head being open from its first row until PV releases its weight
bank, so a full bank is never overwritten. The bank is complete 28 cycles
after the head's last score is rounded (38 cycles after its last K row).
QK shows the oldest full bank, and after ``wb_release`` in cycle t shows the
next one from cycle t + 1.

PV takes a V row whole in one cycle, at most every second cycle, and only
while ``wb_valid`` is high, so ``v_ready`` is the AND of ``wb_valid`` and a
register. It reads the key's weight when it takes the row and the max, sum
and NaN flag with the 16th row of each half. Four cycles after the 16th row
of a half, the 32 sums are copied to hold registers, and two shared BF16
rounders assemble the half's two result beats in the output register, two
dimensions a cycle. ``res_data`` and ``res_side`` change only while
``res_valid`` is low. With ``res_ready`` high the hold registers are free
seven cycles before they are needed, so PV never stalls. With ``res_ready``
low, PV stops before it takes the 16th row of the next half and keeps that
head's weight bank, so QK stops at its next head boundary with three heads
open.

Unit interfaces
---------------

Every unit is clocked by its own branch and reset by ``rst_core``
(synchronous, active high). A unit's ``busy`` output is a register that is
high whenever it holds work that must advance without a new input, including
a valid output not yet taken. Control opens a branch's clock gate for the
unit's own ``busy``, for the ``busy`` of the unit that feeds it, for every
write that control makes into the branch, and throughout reset.

Handshakes named ``valid``/``ready`` transfer on a cycle in which both are
high. Pulses are one cycle wide. Because the branch clocks stop when idle,
the units keep to these rules:

* A unit raises a pulse output (``est_done``, ``kv_release``,
  ``qk_slot_done``, ``pv_group_done``, ``cnt_*``) only in a cycle after one
  in which its ``busy`` was high, so the edge that clears the pulse is
  enabled.
* A unit's ``busy`` rises no later than the edge that takes ``rank_start`` or
  ``kv_loaded``. Control enables the edge after each strobe it sends.
* ``est_ready`` and ``gather_free`` fall only at the edge that takes
  ``rank_start``, and control sends at most one ``rank_start`` every two
  cycles.

.. list-table:: Control to estimator and gather
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sk_we``, ``sk_slot``, ``sk_data``
     - 1, 2, 128
     - write the four head sketches of a group slot (query beat 1)
   * - ``rank_start``
     - 1
     - pulse: start ranking a group; only while ``est_ready`` and ``gather_free``
   * - ``rank_slot``, ``rank_wslot``, ``rank_glast``
     - 2, 1, 1
     - group slot, sketch window slot, last group of its window
   * - ``est_ready``
     - 1
     - estimator can take ``rank_start`` (last two cycles of a group, or idle)
   * - ``est_done``, ``est_done_slot``, ``est_done_glast``
     - 1, 2, 1
     - pulse with head 3's last set of a group (its sketches and sketch slot are then free)
   * - ``gather_free``
     - 1
     - the gather scheduler has a list buffer that no started group holds

.. list-table:: Estimator to sorter
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``est_valid``
     - 1
     - a set of W scores for one head
   * - ``est_head``, ``est_slot``
     - 2, 2
     - head and group slot
   * - ``est_scores``
     - 11W
     - lane ``i`` in bits ``11i+10:11i``
   * - ``est_keybase``
     - 8
     - key index of lane 0; lane ``i`` is key ``est_keybase + i``
   * - ``est_first``, ``est_last``, ``est_glast``
     - 1, 1, 1
     - first and last set of this head for the group, last group of window

.. list-table:: Sorter to gather
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lst_valid``
     - 1
     - a finished top-16 list; always accepted
   * - ``lst_head``, ``lst_slot``, ``lst_glast``
     - 2, 2, 1
     - head, group slot, last group of window
   * - ``lst_keys``
     - 128
     - key index of rank ``k`` in bits ``8k+7:8k`` (rank 0 is the best)

.. list-table:: Gather to QK (K stream) and PV (V stream)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``k_valid``, ``k_ready``
     - 1, 1
     - one K row
   * - ``k_data``, ``k_part``
     - 256, 1
     - the row and its part (0 for dimensions 0 to 31)
   * - ``k_pos``, ``k_head``, ``k_slot``, ``k_last``
     - 4, 2, 2, 1
     - rank of the key in its list, head, group slot, last row of the head
   * - ``v_valid``, ``v_ready``
     - 1, 1
     - one V row
   * - ``v_data``, ``v_half``, ``v_pos``, ``v_last``
     - 256, 1, 4, 1
     - the row, 0 for dimensions 0 to 31, rank of the key, last row of the head

Part 0 of a key is followed directly by part 1 of the same key on the K
stream. On the V stream, all 16 rows of half 0 of a head come before any row
of half 1.

.. list-table:: QK to PV (weight bank)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``wb_valid``
     - 1
     - the oldest full bank is ready for PV
   * - ``wb_weights``
     - 256
     - weight of rank ``k`` in bits ``16k+15:16k``
   * - ``wb_max``, ``wb_sum``, ``wb_nan``
     - 32, 32, 1
     - the head's FP32 max and sum, and its NaN flag
   * - ``wb_release``
     - 1
     - pulse from PV: the bank is no longer needed

.. list-table:: Other unit signals
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``kv_loaded``
     - control, gather
     - pulse: the 1,024 KV rows of a load are in
   * - ``kv_release``
     - gather, control
     - pulse: the last group of the resident window has finished its V reads
   * - ``qk_slot_done``, ``qk_slot``
     - QK, control
     - pulse: QK has read the last query row of a group slot
   * - ``pv_group_done``
     - PV, control
     - pulse: the last result beat of a group was taken
   * - ``cnt_conflict``, ``cnt_stall``
     - gather, control
     - pulses for the conflict and stall counters
   * - ``*_busy``
     - each unit, control
     - work in flight
   * - ``en_est`` to ``en_pv``
     - control, clock gates
     - the branch enables, each a register

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. The only path between them is the
register crossing in control, a four-phase handshake on levels: the APB side
holds address, write flag and data and raises a request, the core side
acts only on a request that it sees high through its synchronizer while its
own acknowledge is low, and each side drops its level when it sees the
other's. Read data and the error flag are held while the acknowledge is
high. The core's reset state reaches the APB side through a synchronizer.

Both resets pass through ``tka_reset_sync``, two stages in their own domain
that synchronize assertion as well as release, so no register anywhere sees a
reset pin change inside its setup window. ``rst_port``, the output of the
core's synchronizer, clears ``q_ready``, ``win_ready`` and ``res_valid`` at
one edge, and ``rst_core``, one register later, resets everything else at the
next. With ``test_mode`` high the pins drive the resets directly.

Every branch enable is a register set from ``rst_port``, so all five
branches are clocked from the edge after the synchronized reset is seen,
whatever state the enables powered up in. The top level asserts that every
enable is high while ``rst_core`` is. From ``rst_n`` falling, the
synchronizer takes two edges, the enable one more and ``rst_core`` one more,
so a reset of 40 ns (42 edges of ``clk``) clocks every unit for at least 37
edges in reset, far more than any unit's clear needs. The 40 ns also covers
four ``pclk`` periods, so that the APB side sees the core in reset in two
consecutive ``pclk`` cycles and ends a pending access with an error. The core
never serves a request that was already high during its own reset, so such an
access is never performed late. ``presetn`` needs the same four ``pclk``
periods.

Floorplan and clocking
----------------------

The die is a rectangle of 1.2:1 (width to height) sized for 46% utilization,
where utilization counts standard cells and macros over the core. The
macros take 13,196 um\ :sup:`2` (four 2,793, one 1,556 and two 234). After the
scan swap the standard cells and taps of the trial netlist take about
12,100 um\ :sup:`2`, so the core needs (12,100 + 13,196) / 0.46 = 55,000
um\ :sup:`2`. The outline is a die of 261.792 x 218.160 um with a core of
257.472 x 213.840 um (a 2.16 um margin all round).

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 84035d6, after the first whole sign-off runs
called for no change to it other than the top's ``KEYS_PER_CYCLE`` default.
The outline above is fixed with it. Revision 2 (``CTRL.in_order``) was made
as an ECO on release 1.1's routed layout for release 1.2, and its RTL and
bench changes stand in ``rtl/`` and ``tb/`` from release 1.3 on, which was
laid out anew from them. Revision 3 (``CTRL.freeze``) is a metal-only
change on release 1.5's layout for release 1.6 (section Spare cells).
``rtl/`` and ``tb/`` stay at revision 2, and revision 3's changes are the
patches in ``eco/``, which the build applies to copies. An RTL change needs
a reason from a report, a review or a failing test, given in its commit and
in the run records.

Floorplan
~~~~~~~~~

The floorplan follows the data flow. The ranking path runs from the sketch
RAM in the north-east corner through the estimator and the sorter to the
gather scheduler, and the full-precision path from the KV banks through QK
and PV to the result pins on the east edge. The one wide structure is the
bank read path: each of the four banks' 256-bit outputs goes to both the K
and the V multiplexer, so the four banks must face one channel. That keeps the KV
spine of earlier layouts, two columns of two banks each with their pins
facing a shared channel. Bit i of a column's upper and lower banks is
84.1 um apart in height, and the channel is 35 um wide, so each multiplexer
gathers its four inputs within about 120 um of wire. What changes is where
the spine stands. Centred on
the die, its east column stood between the estimator and the gather
scheduler, and the placer split the sorter across it, so its lanes crossed
the bank on M5 to M7 with detours (in release 1.0, 70 sorter nets had pins on
both sides of a bank). The spine now stands west
of the centre, and the centre and the east of the die hold the ranking
units with no macro among them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower-left corner (um)
     - Pins face
   * - ``g_kv[0]`` (bank 0)
     - MY
     - (30.160, 132.000)
     - east, into the channel
   * - ``g_kv[1]`` (bank 1)
     - MY
     - (30.160, 47.904)
     - east, into the channel
   * - ``g_kv[2]`` (bank 2)
     - R0
     - (98.410, 132.000)
     - west, into the channel
   * - ``g_kv[3]`` (bank 3)
     - R0
     - (98.410, 47.904)
     - west, into the channel
   * - ``u_query_ram0``
     - MY
     - (2.160, 109.200)
     - east, toward QK
   * - ``u_query_ram1``
     - MY
     - (2.160, 81.072)
     - east, toward QK
   * - ``u_sketch_ram``
     - R0
     - (226.382, 169.200)
     - west, toward the estimator

The spine is flush with the north edge, so that the window write bus runs
straight down from the north pins into the channel, and its west column
stands 28 um from the core's west edge. That strip holds the query RAMs
beside the query pins and part of QK. The banks of a column are two M4
tracks apart, because abutted, ``rd_out[0]`` of the upper bank lies 48 nm
from the wide M4 obstruction of the lower one, where 72 nm is needed.

The channel width comes from the vertical tracks that its routes need. On
the routed layout of the new floorplan, up to 932 nets cross a horizontal
line through the channel (at the join of the upper and lower banks, where
the read outputs of all four banks and the K and V buses meet), on M3, M5
and M7. Those layers give 27.8, 20.8 and 15.6 tracks a micron. After the
supply straps on M5 (about 10%), the M6 to M8 via stacks on M7 (about 20%),
M3's share for cell pins
(taken as 40%) and the 25% that global routing holds back for detailed
routing, about 36 tracks a micron are left, so the routes need 26 um. With
the 2 um halo on each side the channel must be at least 30 um, and it is
35 um. A channel must not hold more than that. When the sorter was fenced into
the old channel (run c2), the router found 4,530 nets that had to enter the
channel's upper half for 3,157 tracks, and overflowed. Over the columns, the K bus
(347 nets over the west column) and the V bus (701 over the east one) leave
on M6, which has 2,625 tracks over the spine's height.

The sorter, the estimator and PV are held in fence regions, which take a
unit's registers and the gates of their fan-in cones, and keep other cells
out. The fences hold through placement and are taken away before the clock
tree is built, so that its buffers and the synthesis clock gates can stand
among the registers that the fences placed (section Clock structure).

.. list-table::
   :header-rows: 1

   * - Region
     - Boxes (um)
     - Reason
   * - sorter
     - (136, 62) to (194, 118)
     - 2.3 um east of the spine's halo, across the die's horizontal centre
       line and just east of its vertical one, between the estimator to the
       north-east and the gather scheduler's list buffers to the north. Its 926 um\ :sup:`2` of cells, with one site of padding on
       each side, fill about a third of it, which leaves room for the lanes
       that cross at every compare stage.
   * - estimator
     - (196, 118) to (224.3, 216), and (224.3, 118) to (259.6, 167)
     - beside and below the sketch RAM, clear of its halo, so that the
       256-bit row register sits at the RAM's read pins. The second box
       holds only 261 cells of the placement (sketch and row registers and
       their gates, all within 5.2 um of its west edge), and the rest of it
       stays empty. A placement trial with the box cut to (224.3, 118) to
       (230.5, 167) let 770 cells of QK's softmax move into the freed area (run
       ``trial-fence``, placement only): setup at
       placement rose from +16.0 to +41.8 ps, but the wire grew by 0.6%
       (703,882 against 699,650 um before routing). The box is kept so
       that release 1.5's placement is release 1.4's, and its losses can
       be read against that placement at their cause.
   * - PV
     - (133.7, 3.51) to (259.6, 60)
     - the south-east, beside the result pins, so that the 420 ps output
       budget is spent on the pins and not on a path across the die. It
       starts above the row of the unit clock gates.

QK, the gather scheduler and control are not fenced. The gather
scheduler's multiplexers sit in the channel and its list buffers between
the spine and the estimator, and control sits beside its pins. QK's cells
stand in four areas, each beside what it exchanges data with, in pipeline
order. The row registers and the key slice take the 256-bit K row from the
gather scheduler's K multiplexers, so they sit at the foot of the channel,
and the query slice sits beside the query RAMs in the west strip. The dot
product's multipliers join the two slices and spread from the channel into
the south-west, where the product tree, the accumulator, the score rounding
and the score store (720 registers) follow them below the spine. The
sixteen dividers and the two weight banks stand east of the sorter fence,
directly above the PV lanes that the banks feed. The two exponentials read
the score store and feed the dividers. Each is a seven-stage pipeline, so
the placer stretches it over the free room between its source and its
load. From the remainder stage on, ``u_exp0`` runs up the channel and
``u_exp1`` fills the gap north of the sorter, between the east bank column
and the estimator fence. No port or macro holds those stages there.

.. list-table::
   :header-rows: 1

   * - Part of QK
     - Channel
     - South-west
     - East of the sorter
     - North of the sorter
   * - row, half-row and key slice registers
     - 1,134
     - 511
     - 0
     - 0
   * - dot product (multipliers, tree, accumulator)
     - 2,204
     - 2,434
     - 0
     - 0
   * - score rounding and score store
     - 0
     - 2,425
     - 0
     - 0
   * - ``u_exp0``, ``u_exp1``
     - 3,418
     - 2,133
     - 0
     - 3,298
   * - dividers and weight banks
     - 0
     - 101
     - 7,597
     - 96

The table counts cells of the placed layout of run ``signoff-10``'s inputs
(a rebuild of commit a151c50), each combinational cell in the part that all
its loads belong to. The query slice (127 registers) is in the west strip.
The sorter's
cells get one site of padding on each side in every stage that legalizes
cells. Abutted, two of its cells can put two VIA12 cuts of one net within
the spacing of one M2 track, and the router then reaches the far bar of the
pin, which doubles the length of a short net. Once the fences are gone, the
sorter's cells are its fence members, which keep the fence's name as a
property, and the cells that later stages add on their nets inside the
fence's box.

A few short sorter nets still route over 1.3 times their Steiner length,
where the legalizer stacks two cells in neighbouring rows and the route
needs an M3 jog between access points that lie further apart than the pin
centres. After the hold repair on the routed layout, a stage moves one
cell of each such net a few sites, over fill only, to a place where the
route closes, and routes only the moved pins' nets again with every other
net held. Registers and clock cells never move.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``q_*`` above the query RAMs, ``pclk``, ``presetn`` and ``apb_*``
       below them
   * - north
     - ``win_data`` bits 0 to 127 over the west column and 128 to 255 over
       the east one, ``win_addr`` over the channel, ``win_valid`` and
       ``win_ready`` at its middle
   * - east
     - ``res_*``, beside the PV region (y up to 58 um)
   * - south
     - ``clk`` at the centre with ``rst_n``, ``test_mode`` and ``scan_en``
       beside it, ``scan_in`` and ``scan_out``

Signals use M1 to M7. M8 and M9 carry only power: M1 and M2 rails, M5 and
M6 straps, and an M8 and M9 mesh with the supply pins on M9.

Spare cells
~~~~~~~~~~~

A revision after release is made on metal only, so the base layers hold
spare cells wherever such a change may need them. They stand in groups of
the same content, each with its own tie cells and a flop on the
free-running clock.

The content comes from three changes that a revision of this block could
plausibly bring, each mapped onto the cells that it takes. The spare flop
is a DFFHQNx1, which has only an inverted output (QN), so the mapping
counts the inverters that this costs.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells it takes
   * - A new ``CTRL`` bit with its APB read-back. ``CTRL.in_order`` is bit
       0, so the new bit is bit 1. It is loaded by a write to ``CTRL`` and
       cleared by the core reset.
     - The flop, whose QN is the bit's complement. An inverter gives the
       bit from QN, a second one the complement of the write strobe, and an
       AOI22 then forms the complement of the next value (write data or the
       held bit). A NOR2 with the reset gives D. A NAND2 of the bit and the
       ``CTRL`` decode, merged by an OAI21 into bit 1 of the read data, gives
       the read-back, and a BUFx4 carries the bit to the unit that uses it.
       One flop and seven cells (two inverters, AOI22, NOR2, NAND2, OAI21,
       BUFx4).
   * - A changed ID or reset value. Synthesis folds ``ID_VALUE`` into the
       read multiplexer, so an ID bit that is 1 is the ID decode term in that
       bit's OR tree and a bit that is 0 has no term. A reset value is the
       constant that the synchronous reset selects.
     - An ID bit from 0 to 1 ORs the decode term into the bit (a NAND2 and
       an OAI21, or an AOI21 and an inverter). A bit from 1 to 0 gates the
       term off (a NOR2 with the decode's complement, or an AOI21 and an
       inverter). A reset value from 0 to 1 turns the register's AND with
       the reset's complement into an OR with the reset (a NOR2 and an
       inverter). Two cells a bit.
   * - An inverted or added condition in one unit's control, for example
       the gather scheduler's conflict check. ``v_meets_start`` ANDs two
       one-hot bank vectors of four bits and ORs the result.
     - An inverter for an inverted condition. An added gating term on
       ``conflict`` takes an AOI21 or OAI21 (or a NAND2 and an inverter).
       An added bank term in the one-hot match takes an AOI22 and a NAND2.
       An added comparison of two single bits takes the XOR2. Two to four
       cells.

Each group therefore holds four INVx2, two NAND2x1, two NOR2x1, one each
of AOI21x1, OAI21x1, AOI22x1, XOR2x1 and BUFx4, and one DFFHQNx1, all LVT,
with one TIEHIx1 and one TIELOx1: 16 cells, of which 14 are spares. The
CTRL bit, the largest change, takes two of the four inverters, the AOI22,
a NOR2, a NAND2, the OAI21 and the BUFx4 of one group, which leaves two
inverters, a NAND2, a NOR2, the AOI21 and the XOR2 for one of the other
two changes. A change of several bits, or both of the other changes at
once, takes cells from neighbouring groups. The flop is the design's
register without scan, which the flow uses for the synchronizers.

A group must be close to any cell that a change can touch, since a
metal-only change reaches a spare by wire and a long wire costs timing
that the revision must still meet. Every logic cell (every standard cell
but taps and fill, the clock tree and the hold buffers included) must
therefore lie within 30 um (Manhattan) of a group's position, the mean of
its cells' centres. A group's cells stand within about 4 um of that
position, so a given cell type of the nearest group is at most 34 um
away.

The flow lays a checkerboard lattice of 28 um pitch over the core. Each
point reaches a diamond of 28 um radius, and the diamonds of such a
lattice tile the plane. The 257.5 by 213.8 um core holds 36 to 40 points,
depending on the lattice's offset, and the core's 55,060 um\ :sup:`2` at
1,568 um\ :sup:`2` a diamond need 36. The diamonds of the points along the
core's edges reach past it, so the edges and the macros' edges leave
strips that no point reaches. Points on a macro or within 5 um of it (the
2 um halo and 3 um more) move to the nearest edge of that clearance that
lies in the core. The flow then adds a group at the port registers of
each stream (``q_*``, ``win_*`` and ``res_*``) and one at the register
block's registers, and covers every logic cell that is still further than
28 um from a group with further groups, each placed where it reaches the
most such cells. Lattice points whose cells other groups reach too are
dropped. The flow does this at four offsets of the lattice in each
direction and keeps the one that needs the fewest groups. The lattice
spans the whole core, so every unit region has groups, and the 2 um
between the 28 um aim and the 30 um limit leaves room for legalization
and for cells that later stages add.

On release 1.4's placement, which release 1.5 keeps, this gives 48 groups
(33 lattice points, 4 at the ports and the register block, 11 that reach
the rest) and 768 cells, of which 672 are spares and 96 ties. On release
1.5's final layout (run signoff-15) that is 0.96% of its 80,020 logic
cells, the furthest logic cell (a hold buffer, ``hold20788``) lies 28.9 um
from its nearest group, and a group's cells stand within 3.9 um of its
position.

Every input of a spare logic cell is tied through the group's own tie
cells: the inputs of the NOR2 and the OAI21 to the TIEHI, and all others,
the flop's D included, to the TIELO. No spare input floats, both tie
cells have a load, and every spare output rests at a fixed level (the
flop's QN at 1 after the first edge). Outputs are left open.

The spare flops must already be clocked, since a metal-only change cannot
join a flop to the tree with a balanced delay. They hang on the
free-running branch, the ``clk`` net ahead of the unit clock gates,
because an ungated register serves any unit: a gated unit's register is
built from it with a hold multiplexer, whereas a flop on one unit's gate
would be clocked only while that unit works. The flops are in no scan
chain. A chain through them would need the scan flop and its ``SI`` and
``SE`` wires in every group, and would lengthen the chains that the shift
test and the sign-off's shift mode cover. A spare flop that a revision
uses is therefore an unscanned register, which that revision lists. The
48 flops are sinks of the free-running branch spread over the whole core,
where that branch otherwise serves control, ingest and the port
registers, so most of them need leaves of their own. They are register
sinks in the skew window like any other register. Section Clock structure
gives their cost: the tree grew by about 300 buffers, its mean arrival
at SS by 11.7 ps and the clock power at TT by 0.5 mW, while the skew moved
from 41.5 to 42.1 ps.

The groups go in once the fences are taken away, before the clock tree is
built. Each group is created at its point, and the detailed placer
legalizes the spare cells with every other cell locked, so no earlier cell
moves. Every spare is then firmly placed, so that no later legalization
moves it. The spare logic and tie cells and the tie nets are dont_touch,
so that no repair resizes, buffers or removes them. The flops are not
dont_touch, so that the tree builder can join their clock pins to the
tree. In a trial on release 1.4's placement the dead-logic removal after
the tree's repair left an unloaded flop without dont_touch in place, and
the own check finds any spare that goes missing. The hold ECO sees no path through a spare,
since each one has constant inputs and open outputs. The sorter-net stage
moves only sorter cells over fill, so it never moves a spare. The clock
stage treats a spare flop as any register sink.

A metal-only revision reconnects spares with wires and vias from V1 to
M7. It lifts dont_touch from the tie nets that it changes, takes the
spare's input pins off their tie net, joins them to the new logic and
joins the output to its loads, and routes only those nets with every other
net held. It changes no cell, no placement, no filler and nothing on M1
and below, M8 or M9. The sign-off's ``[frozen]`` check of such a revision
keeps ``base_layers`` (the same cells in the same places, fill included),
``pins`` and ``outline`` against this release's database, with M2 to M7
and V1 to V6 as the layers that may change. The own check ``own-spares``
fails the final layout unless the groups hold their content, every logic
cell lies within 30 um of a group, every spare input is on its group's
tie net, no spare output has a load, and every spare flop is clocked from
``clk``.

Revision 3 on the spares
^^^^^^^^^^^^^^^^^^^^^^^^

Revision 3 adds ``CTRL.freeze`` (the Ulva-TKA interface, section
Registers) on release 1.5's layout. The changed logic is found by
synthesizing the patched RTL with the same script and simulating both
netlists: 18 compare points differ, the enables of the 16 clock gates of
the four event counters and bits 0 and 1 of the read data, and the new
register. ``eco/spares.toml`` maps the change onto spare functions. Each
input that an existing net supplies is named by its function over
registers and ports, and each moved pin by the compare point that it feeds
and the function of the net that it is on. The flow finds those nets by
simulation and proves each one with an SMT solver.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - How
   * - The ``freeze`` register
     - DFFHQNx1, AOI22, NOR2, three inverters
     - The flop holds ``freeze`` itself and an inverter gives it from QN.
       The AOI22 forms the complement of the next value (write data under
       the ``CTRL`` write strobe, or the held bit when neither the strobe
       nor the reset is high, from the NOR2), and an inverter gives D. The
       APB request register holds bit 1 of the write data only as its
       complement, so a third inverter gives it. The strobe holds the
       reset's complement, so the flop clears on the reset's clock edges
       without a reset pin.
   * - Counter enables
     - two NOR2, two NAND2, two inverters
     - Each counter's four clock gates share one enable gate, an OR of the
       reset and the event. Only that gate's event pin moves, to the event
       AND NOT ``freeze`` (a NOR2 of the event's complement and
       ``freeze``, or a NAND2 and an inverter where the gate reads the
       complement), so the event nets keep their other loads (``EVENTS``
       and the scan chain).
   * - Read-back of bit 1
     - NOR2
     - The ``CTRL`` decode's pin of bit 1's OR3 moves to the decode AND
       NOT ``freeze``, so bit 1 reads ``freeze`` at ``CTRL``.
   * - ``ID`` bit 0
     - OAI21, inverter
     - In bit 0's OA211, the ``CTRL`` decode's complement moves to the
       existing net that is high for words other than 0, and the
       ``in_order`` complement's pin moves to that complement AND (word
       not 0 OR ``CTRL``), built from the old net so that its inverter
       keeps a load. Bit 0 then reads 1 at ``ID`` and ``in_order`` at
       ``CTRL``.

A NOR2 may also be made from an OAI21 whose B input stays on its TIEHI
net. The flop is taken first, the nearest one to the moved pins that has a
clock leaf of its own, because a flop on another register's leaf shares
that register's skew and a metal-only change cannot move it. Of the 48
spare flops, 38 have a leaf of their own (section Clock structure). The
gates then take the free spares of their functions with the least wire to
the pins that they join, by moves and swaps until none gains. The gates on
the read decode, whose nets have the least setup margin of those that the
change loads, weigh four times as much. The used flop
(``spare_g01_dff_0``) is revision 3's only unscanned register besides the
synchronizers. No scan chain loads it, so in capture the enables of the
counters' 16 clock gates depend on a register that test patterns do not
set, which costs test coverage of the counters.

The stage lifts dont_touch from the used spares and the tie nets that they
leave, joins them, sets dont_touch again, and routes only the changed nets
(new nets, nets that lose or gain a pin, and those tie nets) with every
other net held. It stops on a routing violation, on a moved, resized,
added or removed cell, on any other net's changed wire, on a slew or
capacitance violation, or on negative setup or hold slack after
extraction. The run record ``runs/eco2-1.rst`` lists each used spare, its
function and its wire, and the masks that change.

Clock structure
~~~~~~~~~~~~~~~

The ``clk`` pin is at the south centre, and the five unit clock gates stand
beside it in the third row of the core, 3 um apart, west to east in the order
of their units: QK, gather, sort, estimator and PV. The flow fixes them there
before global placement, so each branch starts at the root and its trunk
leaves toward its unit. Control, the register crossing, stream ingest, the
enable registers and the query RAMs' write port run on the free-running
branch. Synthesis adds clock gates below these for enabled register banks.

The tree is built from RVT buffers only (BUFx4, BUFx6f, BUFx8 and BUFx12f,
with a BUFx6f at the root of each clock net). One threshold voltage at every
level keeps the branches in step from SS to FF, and RVT leaks least of the
three used here. Every clock gate that synthesis adds starts a clock net of
its own, and there are about 2,100 of them, so the root size sets much of
the clock power. With BUFx12f roots the new floorplan's tree took 16.3 mW
at TT, against 14.7 mW for release 1.0, and BUFx6f roots bring it back
below that. A leaf drives up to 16 sinks within 20 um, so that the tree
builder's largest slew at a register stays near 43 ps at SS. The
double-width, double-spacing rule goes on the trunk levels only, because
the levels below run through the crowded KV channel and the sorter.

The tree is built once the fences are taken away, among the registers that
the fences placed. With the fences in force (release 1.1) no clock buffer or
synthesis clock gate could stand in the PV, sorter or estimator region, so
PV's leaves stood at the fence edges, 329 of its 687 leaf buffers drove a
register more than 20 um away, and the skew at SS was 116 ps.

The macro clock pins are sinks of the tree builder. It reaches them, far
from any register, by fewer levels than the registers, and in one of two
trial trees it clocked the KV banks 26 to 56 ps before the mean of the
gather branch, which they belong to.
After the tree is built, the flow puts a buffer (BUFx4, RVT) ahead of each
macro clock pin that arrives more than 10 ps before the mean of the core
clock's registers, and repeats that up to four times.

After that, the flow balances the register leaves twice. The tree stage
times every register clock pin on the placement estimate, with the slow
and the fast corner loaded, and resizes clock buffers one size at a time
until the registers fit a 38 ps window: the buffers above a late register
and the leaf buffer and its parent of an early one are each tried a size up
and a size down, and the move that most reduces the time outside the
window is kept while the registers' slew stays within 44 ps. The estimate
does not foresee the routed tree well enough to stop there. On release
1.3's tree, routing and extraction moved the estimator's branch 21.7 ps
earlier and QK's 10.5 ps, so the estimator's control registers, mid-field
on the estimate, arrived first once routed.

A clock stage between detailed routing and the hold ECO therefore balances
the extracted routed tree again at SS, within a 40 ps window. It resizes
only buffers whose nets, routed again after the change, are at most 50 um
long, since a long clock net routed anew moved the registers below it by
up to 16 ps more than timing foresaw. A buffer resized among BUFx2, BUFx3
and BUFx4 in place keeps its input wire, as those sizes share the input
pin. The stage routes only the changed clock nets, with every other net
held, and stops if any other net's wires change.

In release 1.4 the stage held back the early end and left the late end
alone:

- The registers of 21 synthesis clock gates in the estimator and PV
  arrived before the window. Their root buffer became a BUFx8 in place of
  a BUFx6f, which at eight registers is the slower of the two.
- The estimator's three control leaves (``capture_valid``,
  ``score_active``, ``done``, ``ready``, ``busy_reg`` and their
  neighbours) arrived at 338.6 to 341.7 ps. No size of their own leaf
  buffer delays them, and their parent's input net runs 65 um, so each
  got a BUFx2 delay buffer between the leaf buffer and its registers. So
  did three PV leaves (``align_pair``, ``hold_low``) and one QK leaf
  (``u_exp1.product7``).
- The latest registers, QK's and gather's in the KV channel behind
  long trunk nets, moved by 0.5 ps only (386.5 to 386.0 ps), through a
  QK row leaf made a BUFx6f and a gather leaf made a BUFx3. They set the
  skew.

The sign-off holds every port register within 5% of the period (46.9 ps)
of the mean arrival of all port registers. Release 1.1 sized the result
port registers' leaves up, took a subtree root out above them and sized
their clock gate up, because the fences made PV's branch late. Without the
fences that made ``res_valid``'s register the earliest port register, so
the flow no longer does it.

Scan chains are stitched branch by branch and, within a branch, clock net
by clock net, so that neighbours in a chain share a clock gate or a leaf and
see little skew.

The 48 spare flops (section Spare cells) are sinks of the free-running
branch, which has 1,561 sinks in release 1.5. They stand all over the
core, where the branch otherwise serves control, ingest and the port
registers, so the tree builder gave 38 of them a leaf of their own, put the
other 10 on leaves of nearby registers, 7 to 9 buffers below ``clk``, and built 3,418 buffers where it built 3,117 on
release 1.4's placement. At SS the spare flops arrive at 366.5 to 392.2 ps,
inside the block's spread, so neither end of the skew is a spare. The tree
as a whole came out later: its mean arrival at SS rose from 365.1 to
376.8 ps, most of it in the gather branch (364.0 to 391.1 ps). The clock
stage balances the registers to a 40 ps window and does not pull the
branch means together, so the gather branch stayed late within it. The
clock network's power at TT rose from 12.8 to 13.3 mW.

The table gives the insertion delay (mean arrival at the register clock
pins, midway between early and late) and the skew of each branch, from run
signoff-15 (``make clock-report``'s script on that run's final layout and
parasitics). The branch means at SS lie within 22.3 ps of each other, from
PV's 368.8 ps to gather's 391.1 ps. The earliest registers are PV's
(361.3 ps) and the latest gather's (403.5 ps). The sign-off reads 42.1 ps
of skew at SS, against the 51 ps goal (release 1.4: 41.5 ps, release 1.3:
57.4 ps, release 1.1: 116 ps). The tree builder gives a largest register
clock slew of 43.0 ps at SS, and the routed tree 36.5 ps after the clock
stage (flow extraction).

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - SS mean (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF skew (ps)
   * - free-running ``clk``, with the spare flops
     - 1,561
     - 378
     - 30
     - 205
     - 31
   * - estimator
     - 776
     - 369
     - 24
     - 198
     - 12
   * - sorter
     - 1,440
     - 379
     - 28
     - 196
     - 16
   * - gather, with the KV banks
     - 4,060
     - 391
     - 24
     - 213
     - 18
   * - QK, with the query RAMs' read port
     - 5,111
     - 372
     - 33
     - 199
     - 20
   * - PV
     - 4,001
     - 369
     - 23
     - 190
     - 13
   * - ``pclk``
     - 87
     - 116
     - 11
     - 60
     - 6
   * - ``clk``, all branches
     - 16,949
     - 377
     - 42
     - 200
     - 38

The macro clock pins arrive at 367.7 to 427.0 ps at SS. The four KV banks
(406.9 to 427.0 ps) arrive after the latest register; the sign-off's skew
leaves macro pins out, and their paths are timed with these arrivals.

The clock network takes 35.1% (13.3 of 38.0 mW) of the standard-cell power
at TT in the workload's full-load window (signoff-15, own power check;
release 1.4: 12.8 mW, release 1.1: 14.0 mW).

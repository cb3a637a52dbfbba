Ulva-TKA interface
==================

This document says what you see at the ports and registers of ``ulva_tka``.
The arithmetic behind the results is in the Ulva-TKA specification. It
describes revision 3, which release 1.6 carries. Section Revisions lists
what differs in revisions 1 and 2.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.9375 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``q_valid``, ``q_ready``, ``q_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - query stream
   * - ``win_valid``, ``win_ready``, ``win_addr``, ``win_data``
     - in, out, in, in
     - 1, 1, 11, 256
     - ``clk``
     - window write stream
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_side``
     - out, in, out, out
     - 1, 1, 256, 64
     - ``clk``
     - result stream
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``pclk``
     - scan chains (chain 0 on ``pclk``)

Every stream port is registered next to its pin. A handshake transfers a beat
on a rising ``clk`` edge at which both valid and ready are high. ``q_ready``,
``win_ready`` and ``res_valid`` are driven by registers and change only on
rising ``clk`` edges. A valid may rise without waiting for ready, and must
stay high with stable data until the beat transfers.

Query stream
------------

A group is 18 beats of 128 bits:

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - header: bit 0 is set on the last group of its window, bits 127 to 1 are reserved (write 0, ignored)
   * - 1
     - head sketches: head ``h`` in bits ``32h+31:32h``, channel ``c`` in bits ``4c+3:4c`` of that word
   * - 2 + 4h + b
     - dimensions ``16b`` to ``16b+15`` of head ``h``, dimension ``16b+i`` in byte ``i`` (FP8 E4M3)

The engine has four group slots. A group takes a slot when its header is
taken, at once or, with all four slots in use, as soon as one is freed, and
the slot is free again once the group has been ranked and its last query row
has been read. ``q_ready`` is low only during a core reset and while a group
header waits for a free slot. With all four slots taken, the engine accepts
the next header and at most one beat after it, and then holds ``q_ready`` low
until a slot is free. Once the third beat of a group has been accepted,
``q_ready`` stays high until the group's last beat. Groups are computed and
their results leave in the order in which their headers arrived.

Window stream
-------------

A window load is 1,056 beats, one for each address from 0 to 1055, in any
order. ``win_addr`` 0 to 1023 is a KV row: key ``win_addr[9:2]``, part
``win_addr[1:0]`` (0 and 1 for K dimensions 0 to 31 and 32 to 63, 2 and 3
for V). 1024 to 1055 is sketch row ``win_addr - 1024``, holding keys ``8r``
to ``8r+7`` with key ``k`` in bits ``32(k mod 8)+31:32(k mod 8)``. KV row
dimension ``d`` is byte ``d mod 32``.

A load ends once its 1,024 KV rows and 32 sketch rows have been accepted,
and the next KV or sketch row starts the next load. Loads are numbered from
0 after reset. An address from 1056 to 2047 is accepted, discarded, not
counted, and sets ``EVENTS.bad_address``. So is a KV row after a load's
1,024th KV row, or a sketch row after its 32nd, which keeps a malformed load
from writing a bank that is still in use. If a load writes one address
twice and leaves another unwritten, the window's contents and the results of
its groups are undefined.

With the engine free, ``win_ready`` stays high and a load takes 1,056
cycles. Sketch rows that arrive while a group is ranked are taken at three
in every four cycles. That group belongs to an earlier window, so the KV
hold below then also applies, and it sets when the load ends.

Window binding
~~~~~~~~~~~~~~

Groups belong to windows in order: the groups up to and including the first
one whose header has bit 0 set belong to window 0, the next run to window 1,
and so on. Load ``n`` carries window ``n``. The binding is fixed by the query
stream alone, so the relative timing of the two streams never changes a
result.

* A group is ranked once its 18 beats and all 32 sketch rows of its window
  are in, and enters the full-precision path once all 1,024 KV rows of its
  window are in. A group that arrives before its window's load waits.
* A KV beat of load ``n+1`` is held until the last group of window ``n`` has
  finished its KV reads. The engine accepts the held beat and at most one
  beat after it, and then holds ``win_ready`` low until then.
* A sketch beat of load ``n`` is held until the last group of window ``n-2``
  has been ranked. Because the stream is in order, the KV beats of load
  ``n-1`` are already behind that point, so with complete loads this rule
  never holds a beat. It is kept as a safeguard.
* A held beat holds every beat behind it. Send a load's sketch rows first, so
  that its groups can be ranked while the previous window's groups finish.

Result stream
-------------

Each head gives four beats. Beat ``b`` carries output dimensions ``16b`` to
``16b+15``, dimension ``16b+i`` as BF16 in bits ``16i+15:16i`` of
``res_data``. ``res_side`` carries the head's FP32 sum in bits 63 to 32 and
its FP32 max in bits 31 to 0, the same on all four beats. Beats leave in
group order, then head order 0 to 3, then beat order. When ``res_ready`` is
low, the result buffer fills and then the engine stops without losing data.

On an idle engine whose window is loaded, with ``res_ready`` high, a group's
first result beat transfers 418 ``clk`` cycles after its last query beat at
``KEYS_PER_CYCLE`` = 4, the built configuration, and 291 cycles at 8 (run
``ports-1``).

Registers
---------

The registers are reached over APB3 on ``pclk``. Each access crosses to the
core clock and back, with ``apb_pready`` low until its last cycle. At the
nominal clocks an access takes five ``pclk`` cycles, setup phase included,
or six when its setup phase starts at the edge that ends the previous access
or at the first ``pclk`` edge after ``presetn`` rises. A core reset that
meets an access can end it sooner or add one cycle to it (runs ``ports-1``
and ``ports-2``). At any other ratio, with a ``pclk`` period P and a ``clk``
period C, an access ends within 8C + 9P of the start of its setup phase,
allowing each synchronizer to resolve a cycle late. Addresses are byte
addresses of 32-bit words, and bits that the table does not name read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x544B4103; the low byte is the revision
   * - 0x004
     - ``STATUS``
     - RO
     - bits 3:0 group slots taken (one bit a slot); bit 4 KV banks hold a complete window (set by a load's 1,024th KV row, cleared by the next load's first); bit 5 sketch slot 0 and bit 6 sketch slot 1 complete (set by the slot's 32nd sketch row, cleared by the next row for that slot); bit 7 the estimator, sorter, gather scheduler, QK or PV holds work (a group that has been ranked and waits for its window's KV rows sets it, while a group that waits for the sketch rows and a window load do not, so to see that no group is left, read bits 3:0 as well)
   * - 0x008
     - ``EVENTS``
     - W1C
     - bit 0 ``load_done`` (a load has ended), bit 1 ``group_done`` (a group's last result beat has left), bit 2 ``bad_address`` (a beat was discarded)
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 32 bits with no effect
   * - 0x010
     - ``GROUPS``
     - RO
     - groups whose last result beat has left, wrapping
   * - 0x014
     - ``LOADS``
     - RO
     - window loads completed, wrapping
   * - 0x018
     - ``CONFLICTS``
     - RO
     - cycles in which the K and V streams wanted the same bank
   * - 0x01C
     - ``STALLS``
     - RO
     - cycles in which QK or PV was ready for a row and none was offered (see below)
   * - 0x020
     - ``CTRL``
     - RW
     - bit 0 ``in_order``: the K and V streams read their keys strictly in rank order; bit 1 ``freeze``: ``GROUPS``, ``LOADS``, ``CONFLICTS`` and ``STALLS`` hold their values

All registers reset to 0 except ``ID``. An ``EVENTS`` bit is set by its event
and cleared by writing 1 to it. The clear takes effect before its access
ends, so an event after the access has ended leaves the bit set, and an event
in the same ``clk`` cycle as the clear also leaves it set.

``STALLS`` counts the cycles in which QK was ready for a K row, or PV for a
V row, and none was offered while that stream had a head to read. Cycles in
which QK or PV cannot take a row, such as under result back-pressure, are not
counted, and neither are cycles in which a group waits for its window's KV
rows. ``CONFLICTS`` counts the cycles in which both streams wanted the same
bank.

``CTRL`` is cleared by the core reset (``rst_n``) and kept through an APB
reset alone, both bits alike. A ``CTRL`` write cut off by ``presetn``
changes both bits or neither. With ``in_order`` clear, each stream takes the lowest-ranked
unread key of its head that lies in a free bank, as described in the
specification's section Full precision. With ``in_order`` set, each stream
takes only the lowest-ranked unread key of its head, and waits while that
key's bank is taken by the other stream. Results are the same bit for bit
either way, because every sum is exact. The bit changes only the order of
the bank reads, the ``CONFLICTS`` and ``STALLS`` counts and the throughput.
The bench measured 256 cycles a group on its conflict workload in both
modes (``in_order_group_cycles``), with ``CONFLICTS`` at 512 against 406,
and 256.05 cycles a group on the slowest rank mix that it found
(``in_order_worst``). The specification's section Full precision gives the
cases.

While ``freeze`` is set, the four event counters ``GROUPS``, ``LOADS``,
``CONFLICTS`` and ``STALLS`` keep their values, so that you can read all four
as one snapshot, and the events of that time are never counted later.
When you clear the bit, each counter goes on from the value that it held.
``EVENTS``, ``STATUS``, the streams and every result are the same whether
the bit is set or not, so a ``load_done`` or ``group_done`` event still
sets its ``EVENTS`` bit while the counters are held. A counter keeps wrapping from 0xFFFFFFFF to 0 at its
next counted event. Every write to ``CTRL`` loads both bits, so write back
``in_order`` with ``freeze``, and ``freeze`` with ``in_order``.

You can write ``CTRL`` at any time, with traffic running. The core serves
the access in one ``clk`` cycle, and both bits take their new values at the
edge that ends that cycle, so every read that the gather scheduler chooses
from the next cycle on follows ``in_order``. In that cycle the counters
still follow the old value of ``freeze``: an event in the cycle that serves
a write that sets ``freeze`` is counted, and an event in the cycle that
serves a write that clears it is not. That cycle lies inside the APB
access, so software can rely on this: every event before the access
starts is counted, and after a write that sets ``freeze`` no event after
the access ends is counted until a write clears it. The APB access ends
several ``pclk`` cycles later. A head that is read partly in each order still gives the same
results, because each stream keeps its own set of unread keys and every row
carries its key's position.

Register accesses work at any ratio of the ``clk`` and ``pclk`` frequencies,
including a ``clk`` slower than ``pclk``. The reset lengths and delays under
Resets assume the nominal clocks.

An access ends with ``apb_pslverr`` high, and has no effect, when the address
is not in the table or not word aligned, when it writes a read-only
register, or when the core is in reset. A read that ends in an error returns
0.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Releases
     - Registers
   * - 1
     - 0x544B4101
     - 1.0, 1.1
     - 0x000 to 0x01C; an access to 0x020 ends with ``apb_pslverr``
   * - 2
     - 0x544B4102
     - 1.2 to 1.5
     - adds ``CTRL`` at 0x020 with bit 0 ``in_order``; every other address behaves as in revision 1
   * - 3
     - 0x544B4103
     - 1.6
     - adds ``CTRL`` bit 1 ``freeze``; every other bit and address behaves as in revision 2

The ports, the streams, the reset behaviour and the results are the same in
every revision. Software that never writes ``CTRL`` sees no difference
except the value of ``ID``. In revision 2, bit 1 of ``CTRL`` read 0 and
ignored writes, so software written for revision 2 that writes ``CTRL``
with bit 1 set holds the counters in revision 3.

Resets
------

Each reset is synchronized in its own domain, on assertion and on release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 40 ns
     - the core, streams and core registers; APB accesses meanwhile end with ``apb_pslverr``
   * - ``presetn``
     - 40 ns
     - the APB slave only (``apb_pready`` low within four ``pclk`` edges); the streams go on

When ``rst_n`` falls, ``q_ready``, ``win_ready`` and ``res_valid`` go low on
a rising ``clk`` edge within four edges, and the rest of the core is reset on
the next edge. A beat that transferred before that is discarded with
everything else in the engine. The ports stay low while ``rst_n`` is low.
After ``rst_n`` rises, ``q_ready`` and ``win_ready`` rise within eight ``clk``
cycles. A valid raised in the first cycle after release and held is taken as
soon as the ready rises. Loads and windows count from 0 again, and the first
group after reset belongs to window 0.

APB accesses to core registers end with ``apb_pslverr`` while the core is in
reset, as the APB side sees it through its synchronizer, and for up to 40 ns
after ``rst_n`` rises. An access that starts 40 ns or more after ``rst_n``
rises completes normally, and so does one that reached the core before the
reset. A write that ends with ``apb_pslverr`` has not been performed, and a
write that ends without it has been performed exactly once.

When ``presetn`` falls, ``apb_pready`` goes low on a rising ``pclk`` edge
within four edges and stays low while ``presetn`` is low. An access in
progress may still complete before then, with a true response; otherwise it
ends without a response. The reset itself changes no core register or
stream. A write cut off this way may or may not have been performed, and is
never performed more than once or after ``presetn`` rises. An access in the
first ``pclk`` cycle after ``presetn`` rises completes normally.

Test mode
---------

In functional use ``scan_en`` and ``test_mode`` are 0. With ``test_mode``
high the resets come straight from the pins, and with ``scan_en`` high every
clock gate is open and the scan chains shift. Chain 0 holds the ``pclk``
registers and chains 1 to 15 the ``clk`` registers. The reset synchronizers'
first stages and the clock-crossing synchronizers are not on the chains.

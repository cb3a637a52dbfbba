Ulva-TKA design review
======================

The plan was read against the requirements alone, by readings that had no
part in writing it, and each finding below was worked as a concrete case. A
second reading of the revised plan added D11 and D12. The fix column gives
what the design now does, and the last column the bench run, assertion or
layout run that covers it. Bench runs are the ``+test=`` runs of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Unit clock gates opened only for a unit's own work, so window writes
       into an idle engine, query writes, result beats held by back-pressure
       and APB requests got no clock edge.
     - serious
     - Each gate's enable is the OR of all activity on its branch, including
       ingest writes into its memories and registers and a non-empty result
       buffer. Control, the register crossing, ingest and the enables are
       ungated, and the query macros' write clock is on the ungated branch.
     - ``workload`` (load into an idle engine, idle stretch), ``windows``
       (group sent while idle), ``backpressure`` (held across an idle
       period), ``apb`` (access while idle)
   * - D2
     - PV one head behind QK needed weights about 26 cycles before the
       softmax could produce them.
     - serious
     - Softmax takes at most 32 cycles, PV trails QK by one head slot plus
       that latency, and the weights, max and sum have two banks.
     - ``conflict_free`` prints 256 cycles a group; QK asserts that a full
       bank is never overwritten
   * - D3
     - At W = 4 the single-port sketch macro had no free cycle for window
       writes, and the slot rule let a new window overwrite one still in use.
     - serious
     - Each sketch read serves four cycles, which frees three port cycles in
       four. Load n writes sketch slot n mod 2, and its sketch rows wait for
       the last group of window n-2 to finish ranking.
     - ``workload`` (``window_load_cycles``), ``windows`` (three loads);
       assertions on the 14-cycle ranking limit and the four-cycle merge loop
   * - D4
     - A joint hand-off of four lists cost cycles at W = 4, and two list
       buffers were overwritten while still being gathered at W = 8.
     - serious
     - Each head's list leaves the merge ring as it completes, the next
       group enters with an empty list, and the gather scheduler has three
       list buffers reserved at the start of ranking.
     - ``conflict_free`` and ``workload`` back to back at the chosen W; the
       other W in the ranking unit's own simulation (run records)
   * - D5
     - The window binding raced between the two streams, and a group sent
       before any load hung.
     - serious
     - A header beat marks the last group of each window, groups bind to
       windows in order, KV rows of the next load wait for the last group of
       the resident window, and a group that arrives before its load waits.
     - ``windows``
   * - D6
     - Reordering around a bank conflict split a key's two K rows, so QK
       summed the wrong dimensions.
     - serious
     - The K stream reads both K rows of a key in consecutive cycles and
       changes keys only at a key boundary. The V stream reorders at row
       boundaries.
     - ``one_bank`` and ``workload``, bit-exact, with ``CONFLICTS`` read over
       APB; gather assertion on consecutive K rows
   * - D7
     - With toggle handshakes reset in different domains, a write pending at
       a core reset was reported as failed and then performed, and a pulse
       of either reset could repeat or invent an access.
     - serious
     - A four-phase handshake on levels. The core acts only on a request it
       sees high while its acknowledge is low, and the APB side drops its
       request and ends the access with an error once it sees the core in
       reset.
     - ``reset_access`` (each reset in each cycle of an access, W1C checked
       for exactly one effect), ``reset_both``
   * - D8
     - ``q_ready`` was reset synchronously, one edge after ``rst_n`` fell, and
       the upstream completed a beat that the cleared ingest dropped.
     - minor
     - Replaced by D12: the resets are synchronized on assertion, the
       handshake registers clear at one edge and the logic behind them at
       the next.
     - ``reset_core``
   * - D9
     - Static IR drop was planned at the typical corner.
     - minor
     - IR is judged at the slow corner (12.6 mV at 0.63 V).
     - sign-off ``ir`` at SS
   * - D10
     - Output budgets seemed to leave out about 270 ps of clock insertion
       delay.
     - none
     - No change: budgets count from the mean clock arrival at the port
       registers, so only skew remains. ``win_valid`` and ``win_ready`` sit
       over the channel with their registers beneath.
     - port paths at trial placement (run records), and sign-off's clocks
       check (port registers within 16.6 ps of the mean arrival, signoff-4)
   * - D11
     - A unit's root gate opened only for activity, so a synchronously reset
       unit got no clock edge during reset and kept random or stale state.
     - serious
     - Every root gate's enable is forced on from the first edge at which
       the synchronized reset is seen, so each branch is clocked throughout
       reset.
     - top-level assertion that all branch enables are high during reset;
       ``reset_core``, ``reset_both``; sign-off's gate-level runs from three
       random starts and from all ones; the own four-state reset check
   * - D12
     - The handshake outputs fell asynchronously when ``rst_n`` fell, inside
       the setup window of neighbours that share ``clk`` and are not in
       reset.
     - serious
     - Both resets are synchronized on assertion as well as release. The
       three handshake registers are ordinary scan registers cleared at one
       ``clk`` edge, and the logic behind them is reset at the next.
     - ``reset_core`` samples the three outputs after and before each edge
       and fails on a change away from an edge

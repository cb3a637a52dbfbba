Ulva-TKA design review
======================

The plan was read against the requirements alone, by readings that had no
part in writing it, and each finding below was worked as a concrete case. A
second reading of the revised plan added D11 and D12, and a third, of the
floorplan and clocking that moved the KV spine west of the centre, added D13
to D19. A fourth, of revision 2's ``CTRL.in_order`` (the specification's
gather scheduler and register sections and the planned change), added D20
to D23. A fifth, of release 1.3's layout plan (the fences taken away before
the clock tree is built, the tie cells removed in the scan swap and a stage
that moves the cells of sorter nets over the wirelength limit), added D24
to D28. A sixth, of the spare-cell plan for release 1.5 (specification,
section Spare cells, read with the rest of the specification only), added
D29 to D37. A seventh, of revision 3's ``CTRL.freeze`` and its planned
mapping onto release 1.5's spare cells (the requirements, the
specification's register and spare-cell sections, the planned change and
the mapping, read against release 1.5's final netlist), added D38 to D51.
The fix column gives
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
   * - D13
     - The PV fence started at the core's bottom edge and held the
       estimator's and PV's unit clock gates, which the flow fixes in the
       third row at the ``clk`` pin, so two trunks would start inside an
       exclusive fence where no tree buffer may stand.
     - moderate
     - The PV fence starts at y = 3.51 um, above the gate row, and 4 um east
       of bank 3's halo.
     - ``make check-floorplan`` (fences clear of the halos), the clock
       stage's legal placement, and ``make clock-report`` in signoff-10
   * - D14
     - Branch lengths now differ by 67 to 128 um (sorter and PV about 180 um
       from the gates, the estimator and the KV banks' clock pins about 280
       to 310 um). Balanced at SS with buffers, the short branches would run
       early at FF and take up to 20 ps from hold between branches.
     - moderate
     - None in the floorplan, since the sorter is compact and any central
       root is near it. The tree builder balances within each gate's net
       only, and the spread of branch means is measured at SS and FF; the
       ECO stage repairs hold on the routed layout against the extracted
       tree.
     - ``make clock-report`` (branch means at SS and FF) and the sign-off
       slack check in signoff-10 (branch means within 28.1 ps at SS)
   * - D15
     - The result pins could stand anywhere on the east edge below the
       sketch RAM, up to 107 um from PV's fenced registers, and above
       y = 118 um beside the estimator's fence, where no buffer can stand.
       With the 420 ps output budget that leaves about 54 ps for wire.
     - moderate
     - The result pins are spread from the core's bottom edge to the top of
       the PV fence (y = 58 um).
     - ``make check-floorplan`` (pin sides), the sign-off's port budget check
       in signoff-10
   * - D16
     - The specification placed the sorter fence "4 um east of the spine's
       halo, at the die's centre line"; it starts 2.34 um from the halo and
       lies east of the vertical centre line, spanning only the horizontal
       one.
     - minor
     - Reworded in the specification, section Floorplan.
     - none needed
   * - D17
     - The specification said the multiplexers take their inputs within a
       few microns; the upper and lower banks' ``rd_out[i]`` are 84.1 um
       apart in height, plus the channel.
     - minor
     - Reworded, with the 84 um given.
     - none needed
   * - D18
     - The channel derivation compared its 932 routes with the old channel's
       4,530 nets, which the router counted for the upper half and its own
       capacity, and deducted supply straps from M7, where only via stacks
       pass.
     - minor
     - Reworded, with the M7 deduction given as via stacks.
     - none needed
   * - D19
     - The review read ``DONT_USE_CELLS`` (which lists ``ICG*``) as ruling out
       the clock gates that synthesis adds below the unit gates.
     - none
     - The list binds the layout's repair only. Synthesis keeps its own
       list and adds 2,122 gates (trial synthesis netlist).
     - synthesis netlist of signoff-10
   * - D20
     - No planned test could tell whether ``in_order`` does anything. Results
       are bit-identical by design, and on random lists both modes ran at
       256 cycles a group with STALLS equal, so a mutant that ignores the
       bit in the candidate choice passed every planned test. Only the V
       stream's read order differed (1,077 rows out of rank order in mode 0
       against 0 in mode 1, in the review's unit model).
     - moderate
     - The RTL patch asserts in the gather scheduler that every head read
       with the bit held throughout takes its K keys and V rows in rank
       order, and the in-order workload run fails when CONFLICTS, STALLS and
       the group cycles all equal those of mode 0. A mutant that ignores the
       bit was seen failing both.
     - bench runs ``in_order_workload`` and ``in_order_toggle``, the mutant
       runs of revision 2's sign-off
   * - D21
     - The planned gate on each stream's candidate select sat in series on
       the late take path (V's take is K's exclude), which revision 1
       already treats as its late signal, and no timing run was named.
     - moderate
     - The mode selects on the early side:
       ``allowed = (in_order ? first_bank : cand_valid) & ~exclude``, the
       same function because ``first_bank`` lies within ``cand_valid``.
     - slack at SS and FF of revision 2's sign-off
   * - D22
     - The plan gave revision 2 no sign-off of its own, no equivalence run of
       the changed netlist and no scan shift run over the lengthened chain.
     - moderate
     - Revision 2 has its own sign-off configuration with the locked limits,
       a frozen table on release 1.1's routed layout and its own targets;
       ``make signoff`` runs it with the equivalence proof and the own
       checks.
     - revision 2's sign-off run, ``make eco1-equivalence``, own scan check
   * - D23
     - The plan said that throughput with conflicts falls, with no figure
       and no limit, while the specification allows at most 280 cycles a
       group with conflicts.
     - minor
     - The bench prints ``in_order_group_cycles`` and fails above 280; the
       specification states the measured figure and the worst case.
     - bench run ``in_order_workload``
   * - D24
     - The planned sorter-net stage assumed that each net over 1.3 joins
       cells in neighbouring rows and closes by moving one cell a few
       sites. In release 1.1 only 2 of the 6 nets matched. Two had both
       cells side by side in one row and still routed at 1.32, one spanned
       two rows and one three, three had only the padding free beside both
       cells, and one load was a scan register, whose move would route its
       clock leaf and a 25-pin scan enable net again.
     - serious
     - The stage tries, nearest first, places up to six sites along the
       cell's own row, in each row up to the other cell's and beside the
       other cell, over fill only. Registers, clock cells, taps and fixed
       cells never move. Each trial routes the moved pins' nets with every
       other net held, and is undone when the net stays above 1.3, another
       sorter net goes over or a pin loses access. The stage stops if any
       held net's wires change, on a router violation or on lost timing.
     - the release run's sorter stage and own wirelength check,
       ``make sorter-probe``
   * - D25
     - The planned check on outputs without a load failed on release 1.1
       for 502 outputs that the tie fix does not touch: 500 carry outputs
       (``CON``) of full adders whose sum synthesis uses alone, and two
       inverters that the placement repair left with no load.
     - moderate
     - The check fails on any cell with no output in use and lists the
       unused second outputs of cells in use, which serve the function
       through their other output. Dead logic is removed after the
       placement repair and after the clock tree's repair.
     - own loadless check on the release run, its probe
   * - D26
     - The plan offered a change to the clock gate wrapper as another fix
       for the ties. Synthesis infers 2,122 of the 2,127 gates without the
       wrapper, and the five wrapper gates take ``scan_en`` already, so the
       change would remove no tie. Release 1.1 holds 2,122 loadless ties,
       none shared.
     - minor
     - The scan swap removes each tie whose net it leaves without a load
       (2,122 in the release run).
     - own loadless check on the release run
   * - D27
     - With the fences gone, the sorter padding found cells by the sorter's
       box, which then also holds clock buffers and other units' cells. A
       tree built from release 1.1's placement without fences left 674
       clock buffers and 36 cells of other units in the box, and the
       clock tree stage padded 6,126 cells where the sorter has 5,378.
     - minor
     - Before the fences go, each member keeps its fence's name as a
       property. The padding and the pairing of short nets take the
       sorter's members and the cells that later stages add on their
       signal nets inside the box.
     - the clock tree stage's log (cells padded), own wirelength check
   * - D28
     - The result port clocking (leaves sized to BUFx12f, a subtree root
       removed, the gate sized to ICGx4) was made for a PV branch that the
       fences made late. Without fences it made ``res_valid``'s register
       the earliest port register, 22.3 ps before the mean at SS, where
       the sign-off read 18.7 ps more than the flow's estimate in release
       1.1.
     - moderate
     - The result port clocking is taken out, since its cause is gone.
     - port skew in the release run's sign-off
   * - D29
     - The spare flop has only QN, so the new ``CTRL`` bit needs one
       inverter for the bit and one for the write strobe's complement
       ahead of the AOI22. The plan's group had two inverters, which that
       change used up, and the other two changes each need one.
     - serious
     - A group holds four INVx2. To stay under 1% of the cells it holds
       one flop in place of two (48 groups of 16 cells, 0.97%).
     - own spares check (content) on the release run
   * - D30
     - The plan changed an ID bit by moving it from one tie to the other,
       but synthesis folds ``ID_VALUE`` into the read multiplexer, so no tie
       remains. A bit from 0 to 1 must OR the ID decode term into the bit,
       and a bit from 1 to 0 must gate the term off.
     - moderate
     - The mapping gives a NAND2 and an OAI21 (or an AOI21 and an inverter)
       for 0 to 1, and a NOR2 or an AOI21 and an inverter for 1 to 0.
     - the specification's mapping table; own spares check (content)
   * - D31
     - The plan's conflict-check example added a comparison of two bank
       bits with one XOR2. Taking the bank as a two-bit number, an
       equality term needs two XOR2 and a NOR2.
     - moderate
     - In the RTL the banks are one-hot vectors of four bits
       (``v_first & k_first``), so an added bank term is an AOI22 and a
       NAND2. The example now says so, and the XOR2 serves a single-bit
       comparison.
     - the specification's mapping table
   * - D32
     - The derivation divided the core's area by a diamond's area and
       ignored the strips along the core's and the macros' edges that no
       lattice point reaches, which release 1.4's placement needed 12 more
       groups for. The distance was measured to a group's mean position,
       while a given cell type of the group can stand 3.9 um further.
     - serious
     - The derivation counts the edge strips and the groups that cover
       them. The distance is defined to the group's position, with the
       4 um spread stated (34 um to a given cell type). The stage stops
       (FLW-0967) and the own check fails above 30 um.
     - own spares check (distance) on the release run
   * - D33
     - Flops without dont_touch and without a firm placement could be moved
       out of their group by the legalization after the tree, the hold
       ECO's or the clock stage's, or removed as dead logic.
     - moderate
     - Every spare, the flops included, is firmly placed. The flops stay
       free of dont_touch for the tree builder. A trial of the dead-logic
       removal on release 1.4's placement left an unloaded flop and an
       unloaded inverter in place.
     - own spares check (content and group spread) on the release run
   * - D34
     - The plan's 100 flops, 56 um apart, each need a leaf of their own on
       the free-running branch, which can arrive early and widen the skew
       that the sign-off reads, and cost clock power for sinks without a
       timing path.
     - moderate
     - One flop a group (48). They stay in the skew, since the sign-off
       times every register, and the release run gives their cost.
     - the sign-off's clock skew and the own power check on the release run
   * - D35
     - Spare outputs are open and their inputs constant, so the loadless
       check, the structure check and the equivalence proof can each flag
       them.
     - moderate
     - The loadless check takes spares out by name and prints why. The
       structure check and the equivalence proofs run on the final netlist
       with the spares in.
     - own loadless check and its probe, structure, equiv and rtl in the
       release run's sign-off, equivalence-final
   * - D36
     - A metal-only revision must reconnect tie nets that the flow made
       dont_touch.
     - minor
     - The plan says that such a revision lifts dont_touch from the tie
       nets that it changes.
     - revision 3's stage (``make eco2``) lifts dont_touch from the used
       spares and the tie nets that they leave while it joins them
   * - D37
     - The plan counted 79,258 logic cells without defining them, gave no
       bit for the new ``CTRL`` bit next to ``in_order``, left open which
       edge a lattice point moves to, and said the flop holds 0 where QN
       rests at 1.
     - minor
     - Logic cells are every standard cell but taps and fill. The new bit
       is bit 1. A point moves to the nearest edge of the macro's
       clearance that lies in the core. QN rests at 1.
     - the specification's text
   * - D38
     - ``in_order`` and ``freeze`` share one write strobe, so a write that
       sets or clears ``in_order`` alone also clears ``freeze``. Software
       written for revision 2, where bits 31:1 ignored writes, can freeze
       the counters by writing bit 1.
     - minor
     - The interface says that every ``CTRL`` write loads both bits and
       that bit 1 had no effect before revision 3.
     - bench run ``freeze_ctrl`` (all 16 transitions between the four
       values of bits 1 and 0, and writes of ones that read back bits
       31:2 as 0)
   * - D39
     - The cycle that serves a ``CTRL`` write, in which the counters still
       follow the old ``freeze``, lies inside the APB access and shows at
       no port, so software cannot see the exact rule and a bench that
       checks it needs the serve cycle.
     - serious
     - The interface gives the exact rule and the bound that software can
       rely on (every event before the access starts is counted, and no
       event after it ends while the bit is set). The bench finds the
       serve cycle from ``ack``.
     - bench run ``freeze_write_event``
   * - D40
     - A counter at 0xFFFFFFFF cannot be reached by counting, so the hold
       at the top and the wrap after the clear go unseen.
     - minor
     - The function is that of revision 2's counters with a gated enable,
       and the wrap is unchanged.
     - not covered: no run loads a counter near 0xFFFFFFFF
   * - D41
     - The resets and changes in mid-traffic need exact statements: a
       ``CTRL`` write cut off by ``presetn``, a load or group that
       completes while frozen, and results and status that must not depend
       on the bit.
     - minor
     - The interface states each case. A core reset clears both bits, an
       APB reset alone keeps both, and a cut-off write changes both or
       neither.
     - bench runs ``freeze_ctrl`` (core reset, APB reset alone) and
       ``freeze_random`` (results, ``EVENTS`` and ``STATUS`` under random
       writes); a ``CTRL`` write cut off by ``presetn`` is tested for bit 0
       only
   * - D42
     - The ``ID`` row, the ``CTRL`` row and the revisions table of the
       interface go stale.
     - minor
     - The tables give revision 3 (0x544B4103, release 1.6) and bit 1.
     - bench run ``freeze_ctrl`` (``ID`` and ``CTRL`` reads), on the RTL and
       on the final netlist (``make eco2-gate-runs``); the sign-off's
       gate-level runs of the design's list read the new ``ID``
   * - D43
     - The APB request register holds bit 1 of the write data only as its
       complement (QN), and no net carries the true bit, so the planned
       AOI22 would load the complement.
     - serious
     - The mapping names each input by its function, so the query found
       no net and stopped, and the plan gained an inverter for the bit.
     - the patch step's proofs, the equivalence proof of the final
       netlist, bench runs ``freeze_ctrl`` and ``freeze_write_event`` on
       the final netlist (``make eco2-gate-runs``)
   * - D44
     - The own spare check fails every layout in which a spare is used.
     - serious
     - The check reads the ECO's record of the used spares, checks each
       against it, checks every other spare as before, and fails on a used
       spare missing from the record.
     - own spares check and ``make spares-probe`` on revision 3's layout
   * - D45
     - The flop nearest the register block shares a clock leaf with seven
       scratch registers, and the new paths into it are short, so hold at
       FF may fail where no new buffer may be added. Ten of the 48 spare
       flops share a leaf, where the specification said one did.
     - serious
     - The flop is taken only among those with a leaf of their own (38),
       and the stage times the routed result at FF on its own extraction
       and stops on negative hold. The specification gives the leaf count.
     - the ECO stage's report, the sign-off's slack check at FF
   * - D46
     - Cutting a tie strap to free one pin can leave the pins beyond the
       cut floating, or a via left on a moved pin can short it to the tie.
     - serious
     - Every tie net that a used spare leaves is routed again as a whole,
       and the routing check, LVS and the proofs run on the result.
     - the ECO stage's routing check, the sign-off's routing and LVS
       checks, the equivalence proof of the final netlist
   * - D47
     - A spare flop that holds the complement of ``freeze`` can be paired
       with the RTL register neither by name nor by polarity, and a proof
       of the changed points alone misses a short on a held net.
     - serious
     - The flop holds ``freeze`` itself, with an inverter after QN, and the
       whole final netlist is proved against the patched RTL.
     - equiv and rtl in revision 3's sign-off, ``make
       eco2-equivalence-synth`` and ``make eco2-equivalence-netlists``;
       not covered by the direct proof of the final netlist (``make
       eco2-equivalence``), which ended with no answer in run signoff-16
   * - D48
     - The used flop is on no scan chain, so the counters' clock gate
       enables depend on a register that test patterns do not load, and
       the new path from ``req_wdata[1]`` is a ``pclk`` crossing.
     - minor
     - The specification lists the flop as revision 3's unscanned register
       and states the coverage cost. The crossing is qualified by the
       request, as for ``in_order``.
     - own scan check with the revision's list, crossings in revision 3's
       sign-off
   * - D49
     - Moving the OA211's A1 pin off ``net7328`` leaves its inverter
       without a load.
     - minor
     - Bit 0's new term is built from the old net (an OAI21 and an
       inverter), and the patch step stops if a net that loses a pin is
       left without a load.
     - the patch step, own loadless check on revision 3's layout
   * - D50
     - The flop's output reaches six pins over several groups, and the
       moved pins sit in the densest part of the register block, where the
       router may find no access with every other net held.
     - minor
     - An inverter after QN drives the gates that need ``freeze``, and the
       stage routed every changed net with no violation.
     - the ECO stage's report, the sign-off's electrical and routing checks
   * - D51
     - The plan leaves open the order in which spares are taken, though the
       flop, the AOI22 and the NOR2s join each other's pins.
     - minor
     - The flop is taken first, the nearest with a leaf of its own, and the
       gates then move and swap among free spares until the wire to their
       pins gains nothing. The record lists each choice.
     - the patch step's log and revision 3's run record

release-2: release 1.0 rebuilt from a clean clone of its commit
===============================================================

A fresh clone of commit acaff7c, the commit tagged ``release-1.0``, ran
``make signoff THREADS=8`` and then ``make handoff THREADS=8`` with an empty
home folder, followed by ``make clock-report picture``. The sign-off took
28.5 minutes (15:33 to 16:02 UTC) and the hand-off views 21 seconds.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 293 s
   PASS  ir           2 of 2 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1363 s
   PASS  clocks       16 of 16 items passed, 1439 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS ulva_tka: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  utilization: 48.9% of the core in cells and macros, from 46.0% at the floorplan
   PASS  SLVT share: 4454 of 81169 standard cells are SLVT, 5.5% (limit 28%)
   PASS  scan shift: 16 chains of 82, 1126, 1126, 1127, ... flops, every bit of 1327 shift cycles as expected
   PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both resets
   PASS  power ratio: standard-cell idle power 2.1845 mW is 5.7% of full-load 38.6433 mW at TT (limit 15%)
   FAIL  sorter wirelength: 39 of 5373 sorter nets above 1.3 times their Steiner length (worst 3.58);
         aggregate 31747 um routed against 30944 um Steiner, ratio 1.026

The sign-off command gave SIGNOFF PASS. Its record check compared the run's
figures with ``runs/signoff.csv`` (written by signoff-7) and found all 25
within their bounds. Five of the six own checks passed. The sorter
wirelength check failed on the same 39 nets as in signoff-7; the item is in
``signoff/pending``, so release 1.0 is not signed off. ``make signoff``
therefore ended with status 2, and ``make handoff`` ran after it.

Repeatability
-------------

The layout of release 1.0 is the layout of signoff-7:

* ``build/flow/final.def`` and ``build/flow/final.v`` are byte-identical to
  those of signoff-7 (commit bbf1e8d), and so to c1's DEF.
* ``build/flow/final.gds`` differs only in the date fields of its library
  and structure headers. A record-by-record comparison with those fields set
  aside found all 13,305,145 records equal.
* Of the hand-off views, the abstract LEF, the netlist, and the Liberty
  model and SDC of each of SS, TT and FF are byte-identical to signoff-7's.
  The three SPEF files differ only in their ``*DATE`` line, and the GDS as
  above.
* ``make clock-report`` wrote the same SS and FF reports byte for byte, and
  ``make picture`` the same image as ``doc/layout.png``.

Timing views, one corner a session
----------------------------------

``make handoff`` times each corner in a session of its own, with only that
corner's cell libraries loaded, because with several corners loaded the
fast model takes the slow clock-to-output and hides hold misses at the top.
The written models carry each corner's own delays. The clock-to-output
arc of ``apb_pready``, at the smallest input slew and load of its table:

.. list-table::
   :header-rows: 1

   * - Model
     - ``apb_pready`` rise, smallest index
   * - ``ulva_tka_SS.lib``
     - 213.1 ps
   * - ``ulva_tka_TT.lib``
     - 145.3 ps
   * - ``ulva_tka_FF.lib``
     - 108.9 ps

The timing sessions, without the port drive, read the same worst slacks as
in signoff-7: setup +37.3 ps at SS, and hold +3.6 ps at SS, -0.6 ps at TT
and -2.7 ps at FF. In signoff-7 the TT and FF hold misses were on
``scan_in`` into the first flop of its chain, and the integration notes give
them. Each session counted 1,668 port delays from the clock ports.

What the sign-off command left out
----------------------------------

The sign-off command's notes name what its checks estimated or left out.
Two of them bear on figures that the documents had given without their
extent:

* ``drc``: "the deck ran on 119 of the die's 594 windows; --seed draws
  others", and "117182 markers lie in 14 rules that stock blocks break too,
  and are not judged". The DRC figure of 0 markers is for the drawn windows
  and the judged rules only.
* ``equiv``: "not a full proof: 40 of 52942 compare points rest on 20000
  random cycles (u_estimator.set_scores[10], u_estimator.set_scores[12],
  u_estimator.set_scores[13] and 37 more)". These are the estimator's
  score registers, behind its INT4 dot products. The project's own proof
  of the final netlist, below, stands in for the points left to simulation.

Further DRC draws
-----------------

To check more of the die than one run draws, the DRC check alone ran six
more times on release-2's GDS, each with its own output folder, as
``signoff run signoff/ulva_tka.toml --only drc --seed N -j 7`` for seeds 1
to 6, two at a time:

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Judged markers
     - Markers in the 14 unjudged rules
   * - (default, in the sign-off run)
     - PASS
     - 0
     - 117,182
   * - 1
     - PASS
     - 0
     - 114,365
   * - 2
     - PASS
     - 0
     - 114,062
   * - 3
     - PASS
     - 0
     - 113,299
   * - 4
     - PASS
     - 0
     - 113,592
   * - 5
     - PASS
     - 0
     - 110,652
   * - 6
     - PASS
     - 0
     - 113,756

Each draw ran the deck on 119 of the 594 windows. Draws can overlap, so the
seven together cover fewer than 833 windows; the windows covered were not
counted, and the rest of the die has not been checked by the deck. The
unjudged rules are the ones that the sign-off command sets aside because
stock blocks break them too; their markers were not read.

Equivalence of the final netlist
--------------------------------

The project's own equivalence proof had covered the placed netlist only.
``make equivalence-final`` was added after this run, and ``make signoff`` now
runs it after the own checks. It compares ``build/flow/final.v`` (clock
tree, repairs and the 6,346 hold buffers included) with the RTL, as the
placed-netlist proof does. On release-2's final netlist it ran in 22 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
   replace, with registers free (not paired one to one), assuming inputs held at
   constants: scan_en=0; the golden powers up in whatever state serves;
   control_rule: off (glitches on clocks and resets are not looked for); cells
   ignored: TAPCELL_ASAP7_75t_L; boxes, compared at their pins alone: 7

Its report lists 1,993 compare points, all compared: the 357 outputs, 1,621
macro pins and 15 register inputs, with none open or skipped and no
instance dropped. It rests on no random simulation. The estimator's score
registers are not compare points of their own in this proof, since the
registers are left free, but every output and macro pin that they feed is
one. The proof of the placed netlist (``make equivalence``) reports 6,844
instances dropped from the candidate: they are the 6,844 tap cells that
``placed.v`` lists and the proof ignores. ``final.v`` lists no tap cells, so
its proof drops none.

The same proof, run on a copy of the final netlist with one gate changed
(``remap10378`` from AND2x2 to OR2x2), failed:

.. code-block:: text

   Found difference for PO: g_kv[1].u_kv_bank.u_macro.ce_in (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Release 1.0
===========

Release 1.0 is commit ab9b873, and it is **not signed off**.
Later commits change records and the hand-off views stage only (the netlist with supply pins).
``make signoff SIGNOFF_ARGS=--record`` ended with SIGNOFF OPEN: 27 checks pass, and two stay open under
their pending rows, routing (the command counts the 60 TopMetal2 bond pads as signal nets above
TopMetal1, a 'tool:' row) and electrical (6 slew misses and 1 capacitance miss at the slow corner).
``signoff run signoff/demod_chip.toml --release`` on the same build ended with SIGNOFF FAIL, since the
release bars fail every open item (see below).
Of the project's own scripts, check_clocks fails on clock insertion and skew, under its pending row;
the other seven pass.

How it was built
----------------

The run started from a clean clone of commit 12e91e1 with an empty build folder (a link to a new folder
under /var/cache), at 8 threads, with ``make signoff SIGNOFF_ARGS=--record``.
Its stages from synthesis to the ECO ran at 12e91e1; the ECO's database and reports equal, figure for
figure, those of a trial of the same ECO script on the third sign-off's routed database, which had the
same MD5 sum as this build's route.odb (runs/eco_rounds.rst).
During its sign-off run the checkout was moved to commit 27b4ff5, which adds the electrical stage
(flow/eco_electrical.tcl) between the ECO and the finishing stage, that run was stopped, and
``make signoff SIGNOFF_ARGS=--record`` was started again in the same build folder: the stages from
synthesis to the ECO kept their stamps, since none of their inputs changed, and the electrical stage and
every stage after it were built at 27b4ff5.
The sign-off command then reported the pending rows of slack and clocks as stale (nothing failed under
them any more), so its run was stopped, the checkout was moved to ab9b873, which changes only
signoff/pending, and ``make signoff SIGNOFF_ARGS=--record`` was run a third time; every stage kept its
stamp, and the sign-off command and the project's scripts ran on the layout built before.
At ab9b873 every input of every stage equals the one that built it, so ab9b873 is the release.
The records, the README, the integration notes and runs/signoff.csv were brought to the run afterwards.
After the sign-off, the views stage alone was built again on the same build at commit cbee52b, which adds
the netlist with supply pins (final_pg.v) to the views; the sign-off does not read the views.

Uninterrupted rebuild
---------------------

Since the release build was not one run at one commit, ``make signoff SIGNOFF_ARGS=--record`` was run
again from a clean clone of commit ee785f9 (the release's stage inputs, with the netlist with supply
pins in the views and records only besides) with an empty build folder, at 8 threads, without a stop
(23:32 to 02:25).
Its route.odb, eco.odb and electrical.odb have the MD5 sums of the release build's, the flow's stage
reports read the same figures, and the sign-off command ended with the same line,
``SIGNOFF OPEN demod_chip (not signed off): 27 passed; open: routing, electrical; not applicable: frozen,
rebuilt, levels, faults, record``, with the same figures (``setup_slack_ns`` 0.008706, ``hold_slack_ns``
0.100098, ``power_mw`` 78.31, ``ir_drop_pct`` 0.359, the same 6 slew and 1 capacitance misses);
``--record`` left runs/signoff.csv unchanged.
The project's scripts gave the same verdicts and figures (``ci: 8 passed, 2 failed``, failed steps
signoff and clocks).
Stage times: synthesis to global route 1,044 s, detailed route 2,438 s, ECO 3,502 s, electrical stage
594 s, finishing, GDS and views 211 s; layout 7,792 s in all.

Flow figures
------------

Timed by the flow as the sign-off times it (extraction per corner, one scene per mode and corner).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Other
   * - Global route (estimate)
     - -0.115
     - +0.051 (fast)
     - no overflow
   * - Detailed route
     - -0.518
     - -0.806 (shift, slow)
     - 0 router violations, 31 antenna violations, 30 slew and capacitance misses
   * - ECO (every mode and corner; 285 cells changed, 3 clock sink buffers, two antenna rounds)
     - +0.012
     - +0.082 (func, fast)
     - 0 router violations, 0 antenna violations, 33 slew and capacitance misses, no partial parasitics
   * - Electrical stage (45 cells changed, 17 load pins buffered)
     - +0.009
     - +0.100 (fast)
     - 0 router violations, 0 antenna violations, 6 slew and 1 capacitance miss, no partial parasitics

The worst path of each mode after the electrical stage is in runs/final_paths/.
Stage times at 8 threads: global route 494 s, detailed route 2,366 s, ECO 3,244 s, electrical stage
564 s, finishing, GDS and views 214 s.

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, size, structure, placement, grid, equiv, crossings, macros, corners, coverage,
       constrained, exceptions, sdc, rtl, goals
     - pass
     - die 5,143,824 um2 within the locked 5,144,000; coverage 94.8% of lines, 92.0% of branches
   * - bench, gatesim, mutants
     - pass
     - 17 of 17, 24 of 24 on the synthesized and final netlists, mutants 90% (27 of 30) and 80% (16 of
       20)
   * - routing (opens, shorts, rules), antenna, drc, lvs, parasitics
     - pass
     - no open, no short, no router marker, no antenna violation, DRC clean (863 rules and density),
       LVS 25 of 25 items
   * - slack
     - pass
     - setup +0.009 ns (``setup_slack_ns`` 0.008706), hold +0.100 ns, every mode and corner
   * - clocks
     - pass
     - clock pin slew at most 140.1 ps against 150 ps at the typical corner; port register skew within
       its bound in every mode and corner
   * - power, ir
     - pass
     - 78.31 mW at the typical corner; drop 0.347% on VDD and 0.359% on VSS against 1.6%
   * - routing top_layer
     - open ('tool:' row)
     - the 60 TopMetal2 bond pads counted as signal nets above TopMetal1
   * - electrical
     - open
     - 6 slew misses, worst ``u_core/u_eq/wire4467/A`` 2.601 ns against 2.507 ns; 1 capacitance miss,
       ``u_core/u_eq/_5520_/Y`` 328.6 fF against 300 fF; the same in every mode

The last line: ``SIGNOFF OPEN demod_chip (not signed off): 27 passed; open: routing, electrical; not
applicable: frozen, rebuilt, levels, faults, record``.

Release bars
------------

``signoff run signoff/demod_chip.toml --release -j 6 --out build/signoff/release`` ran on the same build
beside the recorded run, before that run had renewed runs/signoff.csv.
It ended with ``SIGNOFF FAIL demod_chip (not signed off): 27 passed; failed: routing, electrical,
record``: the release bars fail the two open items (routing top_layer and electrical), and the record
check compared setup and hold slack with the third sign-off's recorded -0.719 ns and -0.198 ns.
A second release run on the same build (``--out build/signoff/release2``), after runs/signoff.csv was
renewed, ended with ``SIGNOFF FAIL demod_chip (not signed off): 28 passed; failed: routing, electrical;
not applicable: frozen, rebuilt, levels, faults``.
It lists the two open items and nothing else: routing top_layer (the 60 TopMetal2 bond pads, a 'tool:'
row) and electrical (the same 6 slew misses and 1 capacitance miss in every mode); the record check
passes with 17 of 17 figures.

Project scripts
---------------

``make signoff`` ended with ``ci: 8 passed, 2 failed`` (failed steps: signoff, since only SIGNOFF PASS
passes the step, and clocks).

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figure
   * - layout (GDS, views, chain description)
     - pass
     - 
   * - bist-sim
     - pass
     - 9 of 9 macros, zero delay, 23,075 cycles from the first macro access to the last
   * - scan-sim
     - pass
     - 8 chains of 889 flops, 3 lockup latches, 1,842 shift cycles
   * - ir-shift
     - pass
     - VDD 1.89 mV (0.158%), VSS 2.08 mV (0.174%) at 50.2 mW
   * - clocks (check_clocks)
     - fail
     - at the slow corner, insertion up to 3.966 ns (rising groups, func) and 4.073 ns (rising groups,
       shift), 4.032 ns (falling groups, shift), and 3.544 ns on 6 adc capture pins; skew 0.958 ns
       (func) and 1.065 ns (shift); at the fast corner all within 3.5 ns and 0.6 ns (skew up to 0.527 ns)
   * - tm2
     - pass
     - 0 pairs
   * - hold-buffers
     - pass
     - 1,082 cells, 1.72% of standard-cell area
   * - utilization, reset-x
     - pass
     - utilization 0.5314; no unknown after reset

Differences from the README before this run
-------------------------------------------

- Setup went from -0.719 ns to +0.009 ns and hold from -0.198 ns to +0.100 ns; slack passes.
- The five clock nets that the ECO left open are whole: routing, DRC, LVS and parasitics pass.
- Clock pin slew went from 386 ps on 10 pins to at most 140 ps; the clocks check passes.
- Slew and capacitance misses went from 34 and 1 to 6 and 1.
- Clock insertion of clk_core went from up to 4.311 ns to up to 4.073 ns and skew from 1.281 ns to
  1.065 ns at the slow corner (the run before was timed with five trunk nets open), and clk_adc from
  3.607 ns to 3.544 ns, still over 3.5 ns on 6 pins.
- Power went from 78.30 mW to 78.31 mW, hold buffers from 1.69% to 1.72%, the functional drop on VDD
  from 0.358% to 0.347%; shift power and drop, scan and BIST are unchanged.

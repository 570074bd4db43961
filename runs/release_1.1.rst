Release 1.1
===========

Release 1.1 is commit a11a5b3, and it is **not signed off**.
Later commits change records only, and the wording of the check_clocks pending row (its figures, to this run).
``make signoff FLOW_THREADS=6 SIGNOFF_ARGS=--record``, run without a stop from a clean clone of a11a5b3
with an empty build folder, ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its
'tool:' pending row (the command counts the 60 TopMetal2 bond pads as signal nets above TopMetal1).
Of the project's own scripts, check_clocks fails on clock insertion and skew, under its pending row;
the other seven pass.

What changed from release 1.0
-----------------------------

Only the electrical stage (runs/eco_rounds.rst, "Driver buffers with last rounds on the new
extraction"): a sg13g2_buf_8 beside each driver that is still over its slew or capacitance limit, and two
last rounds on the extraction of the stage's own routed result, which repair hold and buffer load pins
over their slew limit; the electrical pending row is removed.
Every stage before the electrical stage has the inputs of release 1.0, and its databases came out equal
(eco.odb has the MD5 sum of the release 1.0 build's).

How it was built
----------------

A clean clone of a11a5b3, a build folder that started empty (a link to a new folder under /var/cache),
6 threads, started at 00:39 and ended at 04:12 with no stop and no change to the checkout.
Stage times: synthesis to global route 1,299 s, detailed route 2,964 s, ECO 4,004 s, electrical stage
1,718 s, finishing, GDS and views 225 s; layout 10,215 s in all; the sign-off command 2,211 s.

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
     - 0 router violations, 30 slew and capacitance misses
   * - ECO (every mode and corner)
     - +0.012
     - +0.082 (func, fast)
     - 0 router violations, 0 antenna violations, 33 slew and capacitance misses
   * - Electrical stage, after its route (49 cells changed: 17 load pin and 4 driver buffers, design
       repair and hold buffers; one antenna round)
     - +0.008
     - -0.010 (func, fast)
     - 0 router violations, 0 antenna violations, 1 slew miss
   * - First last round (1 load pin buffer, 1 hold buffer; 2 cells, 4 nets)
     - +0.008
     - +0.093 (func, fast)
     - 0 router violations, 0 antenna violations, no slew, capacitance or fanout miss, no partial
       parasitics
   * - Second last round
     - 
     - 
     - no miss: layout kept

The worst setup and hold path of each mode after the electrical stage is in runs/final_paths/.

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
     - no open, no short, no router marker, no antenna violation, DRC clean, LVS 25 of 25 items
   * - slack
     - pass
     - setup +0.008 ns (``setup_slack_ns`` 0.0084), hold +0.093 ns, every mode and corner
   * - clocks
     - pass
     - clock pin slew at most 140.5 ps against 150 ps at the typical corner; port register skew
       within its bound in every mode and corner
   * - electrical
     - pass
     - 37 of 37 items: no slew, capacitance or fanout miss in any mode or corner
   * - power, ir
     - pass
     - 78.31 mW at the typical corner; drop 0.347% on VDD and 0.359% on VSS against 1.6%
   * - routing top_layer
     - open ('tool:' row)
     - the 60 TopMetal2 bond pads counted as signal nets above TopMetal1

The last line: ``SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable:
frozen, rebuilt, levels, faults, record``.

Release bars
------------

``signoff run signoff/demod_chip.toml --release -j 8 --out build/signoff/release`` ran on the same build
after the recorded run had renewed runs/signoff.csv.
It ended with ``SIGNOFF FAIL demod_chip (not signed off): 29 passed; failed: routing; not applicable:
frozen, rebuilt, levels, faults``: the release bars fail the one open item, routing top_layer (the 60
TopMetal2 bond pads, a 'tool:' row), and the record check passes with 17 of 17 figures.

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
     - at the slow corner, insertion up to 3.968 ns (rising groups, func) and 4.073 ns (rising groups,
       shift), 4.032 ns (falling groups, shift), and 3.544 ns on 6 adc capture pins; skew 0.958 ns
       (func) and 1.063 ns (shift); at the fast corner all within 3.5 ns and 0.6 ns (skew up to 0.528 ns)
   * - tm2
     - pass
     - 0 pairs
   * - hold-buffers
     - pass
     - 1,083 cells, 1.72% of standard-cell area
   * - utilization, reset-x
     - pass
     - utilization 0.5314; no unknown after reset

Differences from release 1.0
----------------------------

- Slew and capacitance misses went from 6 and 1 to none; the electrical check passes.
- Setup went from +0.009 ns to +0.008 ns and hold from +0.100 ns to +0.093 ns.
- Clock pin slew went from 140.1 ps to 140.5 ps, cell area from 1,027,284 to 1,027,415 um2
  (``cell_area_um2``), hold buffers from 1,082 to 1,083; power (78.31 mW) and the functional drop
  (VDD 0.347%, VSS 0.359%) are unchanged to the figures given.
- check_clocks: func insertion from 3.966 ns to 3.968 ns and shift skew from 1.065 ns to 1.063 ns; the
  other figures are unchanged.
- The sign-off command's pending rows: the electrical row is gone; the routing 'tool:' row, the
  check_clocks row and the shift-workload 'tool:' row stand.

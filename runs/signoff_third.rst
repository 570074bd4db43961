Third sign-off (first attempt at release 1.0)
=============================================

This run was first recorded as release 1.0; the release was built again after the fixes of
runs/eco_rounds.rst (runs/release_1.0.rst).
``make signoff SIGNOFF_ARGS=--record`` ended with SIGNOFF FAIL: 22 checks pass, routing, DRC, LVS and
parasitics fail on five clock nets that the ECO stage left open, and slack, clocks and electrical stay
open under their pending rows.
``signoff run signoff/demod_chip.toml --release`` was not run on this build.

How it was built
----------------

The run started from a clean clone of commit 960e91f with an empty build folder, at 8 threads.
Its ECO stage stopped on ODB-0373 (the antenna repair connecting a diode to a net that the stage had
marked do-not-touch), and the checkout was moved to commit 532ead3, which clears those marks before the
antenna rounds, and ``make signoff`` was started again in the same build folder.
Between the two commits only the ECO stage script (flow/eco.tcl) and signoff/pending changed, so the
stages from synthesis to the detailed route kept their stamps, and every stage from the ECO on was built
at 532ead3.
The records, the README and signoff/pending were brought to the run afterwards.

Flow figures
------------

Timed by the flow as the sign-off times it (extraction per corner, one scene per mode and corner); the
ECO figures equal the command's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Other
   * - Global route (estimate)
     - -0.115
     - -0.16
     - +0.051 (fast)
     - no overflow
   * - Detailed route
     - -0.518
     - -1.45
     - -0.806 (shift, slow)
     - 0 router violations, 31 antenna violations, 30 slew and capacitance misses
   * - ECO (repair in func, shift and capture, incremental route, two antenna rounds)
     - -0.719
     - -1.96
     - -0.198 (func, fast)
     - 284 cells changed, 0 router violations, 0 antenna violations, 35 slew and capacitance misses

The worst path of each mode after the ECO is in runs/final_paths/ (``report_checks`` of the ECO stage).

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, size, placement, structure, grid, equiv, crossings, corners, coverage, constrained,
       exceptions, sdc, macros, power, ir, rtl, goals
     - pass
     - power 78.3 mW at the typical corner; die 5,143,800 um2 within the locked 5,144,000
   * - bench, gatesim, mutants
     - pass
     - 17 of 17, 24 of 24 on the final netlist, mutants 2 of 2 items
   * - antenna
     - pass
     - no violation after the ECO's rounds
   * - routing, lvs, parasitics
     - fail
     - 5 nets open: the group 2 trunk and four strip nets of the clock
   * - drc
     - fail
     - 4 Metal5 minimum area (M5.d) and 4 TopMetal1 minimum width (TM1.a), all on those five nets
   * - routing top_layer
     - fail (tool row)
     - the 60 TopMetal2 bond pads counted as signal nets
   * - slack
     - open
     - setup -0.719 ns (func, slow, 5 endpoints); hold -0.198 ns (func, fast, 97 endpoints), -0.087 ns
       (shift, fast, 6 endpoints)
   * - clocks
     - open
     - clock pin slew up to 386 ps against 150 ps at the typical corner on 10 pins
   * - electrical
     - open
     - 34 slew and 1 capacitance misses at the slow corner

Causes
------

The second sign-off, routed without the ECO, had no open net.
Both layouts that went through the ECO stage (the first ECO run in runs/README.rst and this one) came out
with the same five clock nets open, once with every clock net and driver marked do-not-touch during the
repair and once without, so the break comes from the stage's detailed route or its antenna rounds, which
try to connect diodes to clock nets too (ODB-0373 in the first attempt); the trunk guides that the routing stage restores before its
route are not restored in the ECO.
The same rounds moved the clock: group 1 read 3.855 to 4.002 ns after the detailed route and 3.784 to
4.311 ns after the ECO, which is where the func hold misses (engine 1 coefficient registers into tap
banks 2 and 3) come from, after the ECO's hold repair had cleared them on its estimate.

Project scripts
---------------

``make signoff`` ended with ``ci: 8 passed, 2 failed`` (failed steps: signoff, clocks).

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
     - 9 of 9 macros, zero delay
   * - scan-sim
     - pass
     - 8 chains of 889 flops, 3 lockup latches
   * - ir-shift
     - pass
     - VDD 0.160%, VSS 0.174% at 50.2 mW
   * - clocks (check_clocks)
     - fail
     - insertion up to 3.895 ns rising and 4.311 ns falling at the slow corner, skew 1.052 ns (func) and
       1.281 ns (shift), 0.617 ns at the fast corner
   * - tm2
     - pass
     - 0 pairs
   * - hold-buffers
     - pass
     - 1.69% of standard-cell area
   * - utilization, reset-x
     - pass
     - 

Against the README before this run every figure changed; the README gave this run's figures until the
release was built again.

First sign-off
==============

``make signoff`` ran once, on the build folder of fence run 3 (global_route_fences.rst), at commit
669d1e4 with the Liberty views fixed in the next commit.
Its stages up to the GDS were already built, so only the views were made again: the routed database
is fence run 3's, routed with the timing gate off and passed through the ECO stage with
``ECO_REPAIR=off``.
The command then ran every check, and the project's scripts ran on the final layout.
The run took 50 min 31 s and ended with ``ci: 7 passed, 2 failed`` (failed steps: signoff, clocks):

::

   layout pass, signoff FAIL, scan-sim pass, ir-shift pass, clocks FAIL, tm2 pass, hold-buffers pass,
   utilization pass, reset-x pass

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first miss
   * - lock, design, bench, coverage, mutants
     - pass
     - 17 of 17 bench items, coverage and mutants as in CI
   * - gatesim
     - pass
     - 24 of 24: every run, BIST included, on the synthesized and the final netlist from four starts
   * - size, structure, equiv, crossings
     - pass
     - 44,603 logic cells; the final netlist is proved equal to the synthesized one
   * - placement, macros, grid
     - pass
     -
   * - routing
     - 5 of 6
     - top_layer: the 60 signal ports are the TopMetal2 bond pads (listed as a tool row)
   * - antenna
     - fail
     - 55 nets, ratios up to 360 against 200
   * - power, ir
     - pass
     - functional workload: VDD 3.77 mV (0.31%), VSS 3.85 mV (0.32%) against 1.6%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - 62 of 84
     - setup -5.545 ns (func, slow, lane sum to combiner), recovery -4.139 ns (func) and -5.166 ns
       (shift, capture) on the datapath reset tree, hold -0.272 ns (func, fast) and -1.079 ns (shift)
   * - clocks
     - 26 of 32
     - clock pin slew 458.75 ps against 150 ps (typical), port skew 1.469 ns against 1.2 ns (shift)
   * - electrical
     - 13 of 37
     - 430 pins over their slew limit and 132 over their capacitance limit at the slow corner
   * - lvs
     - pass
     - 25 of 25 items
   * - drc
     - 3 of 8
     - M2Fil.h to M5Fil.h: 17 windows of 800 um under 25% metal density; NW.b1: 27 markers where cell
       rows meet the symbol buffer's east edge at x = 1,159.52 um
   * - goals
     - pass
     - bench_eq_cycles_per_chip 16 against 31.25
   * - record
     - error
     - runs/signoff.csv is not written yet
   * - levels, faults, frozen, rebuilt
     - not applicable
     -

The run ended with SIGNOFF FAIL (23 passed; failed: routing, antenna, drc, slack, clocks, electrical,
record) in about 45 minutes, the DRC decks alone taking 44.
Its figures line::

   bench_eq_cycles_per_chip=16 synth_cells=47975 die_area_um2=5.1438e+06 core_area_um2=2.3785e+06
   cell_area_um2=9.7622e+05 wire_length_um=3.8233e+06 power_mw=74.997 period_ns=8.333
   setup_slack_ns=-5.5448 hold_slack_ns=-1.0791

Project scripts on the final layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figure
   * - scan shift simulation (scripts/scan_shift_sim.py)
     - pass
     - 8 chains of 843 to 844 flops, 4 lockup latches, 1,752 shift cycles in 154 s
   * - shift-workload IR drop (scripts/check_ir_shift.tcl)
     - pass
     - 48.10 mW (9.53 mW in pads), VDD 1.80 mV (0.150%), VSS 1.70 mV (0.142%), 99.71% of pins annotated
   * - clock insertion and skew (scripts/check_clocks.tcl)
     - fail
     - insertion up to 5.030 ns, skew up to 2.057 ns at the slow corner; falling shift groups 3.679 to
       4.372 ns
   * - hold buffers (scripts/check_hold_buffers.tcl)
     - pass
     - 3.25% of the cell area against 8%
   * - TopMetal2 wide spacing (scripts/check_tm2_spacing.py)
     - pass
     - 0 violating pairs
   * - wire layers (check_floorplan routing_layers on the final database)
     - pass
     - no routed wire above TopMetal1

Causes and next steps
---------------------

The clock trees of G0 and G2 carry branch nets with 2 to 8 sinks on both sides of tap bank 0, which the
tree builder placed without regard to the bank and the router took round it.
That one fault gives the 2.06 ns of skew, most of the hold misses, the port skew and part of the setup
misses.
The next floorplan keeps the corner behind bank 0 free of any unit that also has cells north of the
bank, either with bank 0 on the south edge or with the front end fenced there with a mouth along the
whole row, and builds the tree after that.

The combiner adds the four lane sums, rounds and saturates in one cycle, and its inputs come from both
lane fences; it needs a pipeline stage (an RTL change after freeze, with this report as its reason).
The datapath reset tree was built by repair_design from buf_1 cells once the placer no longer rebuffered,
and misses recovery; it needs a buffered tree of its own.
The antenna rounds after the detailed route are left off because the first one stalled with shorts
against the tap banks' Metal4 supply pins, so 55 nets remain.
The metal fill of the kit's filler script leaves the windows over the dense logic under 25%, and the
2 um halo lets rows end 0.88 um from the symbol buffer's NWell, so that macro needs a wider halo on that
edge.
The shift hold misses (-1.079 ns) run from the ADC capture registers into the write-pointer synchronizer's
scan input, across the clock skew above.

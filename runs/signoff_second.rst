Second sign-off
===============

The first sign-off (signoff_first.rst) missed setup by 5.5 ns and recovery by up to 5.2 ns, with 2 ns of
clock skew, and these runs remove the causes that it named.
Every run below started from the flow synthesis of the RTL with the combiner stage (rtl_freeze.rst), at
8 threads, in one build folder whose stages are kept by content.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in the first sign-off
   * - Combiner adds the lanes in pairs in a register stage of its own
     - setup -5.5 ns from the lane sums through a four-input adder
   * - Buffer trees for the 55 nets of over 64 loads, before repair (flow/fanout_trees.tcl)
     - repair_design strung sg13g2_buf_1 chains on the datapath reset, which missed recovery by 4.1 ns
   * - Registers and hold muxes of every macro output moved beside their pins before legalizing
       (flow/macro_registers.tcl), 1,179 cells
     - a read-data register of input chip buffer A stood 1.3 mm from its pin, -0.7 ns at global route
   * - The tap update engine of each antenna fenced with its lanes and banks
     - engine 1 stood beside bank 1, across the bank pair from the banks that it writes, and one of its
       nets ran round the pair (-7.5 ns before repair)
   * - Group clock branches split by the strips between the east macros, each strip tree fed from the
       core centre over the macros (flow/cts.tcl)
     - branch nets of G0 and G2 ran up to 2.8 mm round tap bank 0 and the input chip buffers
   * - Rows stop 4 um from the side edges of every macro
     - NW.b1 at the east edge of the symbol buffer, whose NWell reaches 0.88 um past its edge
   * - Own metal fill on every metal (flow/fill.py)
     - the kit's filler left 17 windows under 25% on Metal2 to Metal5
   * - The ECO stage repairs slew and capacitance on the extracted wires as well as timing
     - 430 slew and 132 capacitance misses on the routed layout

Runs that were left
-------------------

Splitting only the sinks behind tap bank 0 took global route to -1.001 ns setup after repair, from
-4.572 ns, with 1.0 to 1.5 ns of skew in G0 to G2 from gated trees that still crossed the banks.
Stacking the two input chip buffers in the southwest corner, to widen the mouth behind bank 0, stopped
at the clock tree stage (DPL-0036), since the 40 um channel between their pin edges could not take the
registers and buffers of both.
A buffer for every clock load across a macro from its driver, routed like the trunk, put 19 cells of
Metal5 over banks 1 and 2 at one track over and raised the skew of G2 to 2.4 ns, so it was taken out.

The stage gate counted the cells of the router's congestion report, which also lists cells of its
two-dimensional stage that layer assignment resolves. Three runs stopped on one to four such cells
while the router's final report gave no overflow on any layer. The router's own verdict now decides.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - First sign-off (fence run 3)
     - This run
   * - Setup after repair
     - -4.572 ns, TNS -601.5 ns
     - -0.085 ns, TNS -0.207 ns
   * - Hold after repair, fast corner
     - -1.060 ns
     - -0.043 ns
   * - Overflow
     - 0
     - 0
   * - Clock skew G0, G1, G2, G3
     - 2.743, 0.269, 0.849, 0.556 ns
     - 0.301, 0.253, 1.015, 0.167 ns
   * - Latest clock arrival
     - 6.068 ns (G0)
     - 4.140 ns (G2)

G2 keeps a skew of 1.0 ns, from the gated trees of the descrambler and the correlator, whose registers lie
on both sides of despreading buffer 0 and tap bank 0.

Detailed route
--------------

The detailed route took 35 min at 8 threads and ended with no router violation.
With extracted parasitics it reads worse than the global-route estimate::

   stage route
   setup slow wns   -2.089 ns  tns   -111.555 ns
   hold  fast wns   -0.076 ns  tns     -0.207 ns
   router violations 0
   antenna violations 26, after 0 rounds of repair

The 221 setup misses lie in the pilot loops (98, worst -2.09 ns), the tap bank inputs (87, -1.22 ns), the
lanes and the combiner.
The worst paths carry single gates driving 0.2 to 0.36 pF of wire that the global route estimated
shorter, such as the path from a coefficient register of update engine 1 to the multiplier of the pilot
arithmetic.
No recovery path misses any more: the datapath reset reaches the engine registers with 2.35 ns to spare.

The ECO stage (repair of slew, capacitance, hold and setup, then an incremental route and antenna rounds)
was started on this database, but its antenna rounds did not end in the time left for this sign-off, so
the sign-off below ran on the routed database with ``ECO_REPAIR=off``, as the first one did.

Sign-off command
----------------

``make signoff SIGNOFF_ARGS=--record`` ran on that layout, built from commit 35ee78d with
``ECO_REPAIR=off`` in a clean build folder that took the routed database over.
The command wrote runs/signoff.csv and ended with SIGNOFF FAIL (23 passed; failed: drc, record; open:
routing, antenna, slack, clocks, electrical), the DRC decks taking 45 min.
Both failures are pending rows with nothing left under them: the DRC is clean, and the record was written
by this run.

.. list-table::
   :header-rows: 1

   * - Check
     - First sign-off
     - This run
   * - drc
     - 17 density windows under 25%, 27 NW.b1
     - clean
   * - slack, setup
     - -5.545 ns (func, slow), recovery -5.166 ns
     - -2.924 ns (func, slow), 379 endpoints; no recovery miss
   * - slack, hold
     - -0.272 ns (func), -1.079 ns (shift)
     - -0.026 ns (func, fast), -0.074 ns (shift, fast)
   * - clocks
     - 26 of 32: clock pin slew 458.75 ps, port skew 1.469 ns
     - 28 of 32: clock pin slew 341.31 ps on 23 of 6,888 pins, port skew passes
   * - electrical
     - 430 slew and 132 capacitance misses (slow)
     - 457 slew, 163 capacitance and 1 fanout miss (slow)
   * - antenna
     - 55 nets, ratio up to 360
     - 26 nets, ratio up to 518
   * - routing
     - 5 of 6, top_layer (the bond pads, a tool row)
     - the same
   * - power, ir
     - 75.0 mW, VDD 0.31%, VSS 0.32%
     - 75.5 mW, pass
   * - lvs, gatesim, equiv, crossings, sdc and the rest
     - pass
     - pass

The figures line::

   bench_eq_cycles_per_chip=16 synth_cells=48160 die_area_um2=5.1438e+06 core_area_um2=2.3785e+06
   cell_area_um2=9.8172e+05 wire_length_um=3.8946e+06 power_mw=75.505 period_ns=8.333
   setup_slack_ns=-2.924 hold_slack_ns=-0.074343

The setup misses follow the detailed route's wires, not the clock: the 379 endpoints are mostly in the
pilot loops, whose update engine 1 now sits in the lanes B strip while the pilot arithmetic stays west of
the banks, and the ECO stage, which buffers such wires, was not applied.
The electrical misses are the same wires, together with the test_mode pad, which drives its tree
directly.

The place-stage figure is -0.031 ns setup at the slow corner with ideal clocks (TNS -0.072 ns), after
the fanout trees (55 nets, 2,828 buffers) and the macro output registers (1,179 cells moved).

Project scripts on the final layout
-----------------------------------

``make signoff`` ended with ``ci: 7 passed, 2 failed`` (failed steps: signoff, clocks).

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figure
   * - scan shift simulation
     - pass
     - 8 chains of 860 to 861 flops, 3 lockup latches, 1,786 shift cycles in 114 s
   * - shift-workload IR drop
     - pass
     - 48.60 mW (9.60 mW in pads), VDD 1.84 mV (0.153%), VSS 1.82 mV (0.152%)
   * - clock insertion and skew
     - fail
     - insertion up to 3.765 ns (rising) and 3.793 ns (falling groups in shift), skew 0.951 ns at the
       slow and 0.674 ns at the fast corner; the latest sinks are the descrambler's gated registers
   * - hold buffers
     - pass
     - 820 cells, 1.36% of the cell area
   * - TopMetal2 wide spacing
     - pass
     - 0 violating pairs
   * - utilization
     - pass
     - 52.66% against 52%
   * - unknowns after reset
     - pass
     - 0 of 52 signals unknown

Next steps
----------

The ECO stage on this routed database buffers the long wires of the pilot loops and repairs slew and
hold; it reached an incremental route with no router violation here, and its antenna rounds need a bound
on their time. The gated trees of the descrambler and the correlator need the same split by strip as the
group branches, without the Metal5 crossings over the banks that the first attempt made.

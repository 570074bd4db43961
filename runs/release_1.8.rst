Release 1.8
===========

Release 1.8 is commit 4c46fc3, revision A with the RTL of release 1.7 and one flow change: the ECO stage
puts buffers ahead of the early branches of the rising edge of func on the routed database.
``make signoff SIGNOFF_ARGS=--record`` ran without a stop from a clean clone of 4c46fc3 with an empty
build folder (a link to a new folder under /var/cache), at the 12 threads that the Makefile pins, from
22:26 to 00:12.
The sign-off command ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its 'tool:'
pending row (the 60 TopMetal2 bond pads), as in releases 1.1 to 1.7.
The goals of release 1.5 pass: core power 35.178 mW against at most 43.44 mW, ``power_mw`` 55.379
against at most 71.312, and ``cell_area_um2`` 954,797 against at most 956,029.
Setup is +0.105 ns and hold +0.100 ns, at or above the 0.1 ns margins in every mode and corner.
Every script step after the sign-off command passes, the clock check included: the rising edge of
clk_core now spreads over 0.523 ns in func and bist at the slow corner, against 0.6 ns.
``make signoff`` ends with ``ci: 11 passed, 1 failed``, the one being the sign-off command, which only
SIGNOFF PASS passes.
The lock check passes.

The clock skew of release 1.7
-----------------------------

Release 1.7 (runs/release_1.7.rst) missed the clock check on one figure: 0.659 ns of skew on the rising
edge of clk_core in func and bist at the slow corner.
Its eight earliest sinks, ``u_core/u_crt/datapath_run`` and seven register file strobes, each hang alone
on a near-sink ``sg13g2_buf_8`` below ``clock_tree_g3_11618505`` and arrived at 2.303 to 2.312 ns, and
G2's latest sink, in update engine 0, at 2.962 ns.

Cause.
The balance on the global route aims every branch at its tree's latest sink, with buffers of about
0.12 ns, and leaves a branch that stands less than one buffer short alone.
G3 is aimed 0.15 ns under G0 and G2, since in shift it rises on the falling edge of the pad.
A G3 branch can thus stand the 0.15 ns lead and most of a buffer under G2's latest sink, on top of the
spread that the routed wires add.
On release 1.7 G2's latest sink came 0.246 ns later than on release 1.6 (2.962 against 2.716 ns), and
the earliest sink only 0.093 ns later (2.303 against 2.210 ns, from release 1.6's 0.506 ns of skew).

The fix is a step of the ECO stage on the routed database (flow/clock_skew.tcl and flow/eco.tcl;
specification, Clock structure and insertion budget).
A session times func at the slow corner on the routed extraction, one mode and corner as the clock check
does, and lists, from the top down, each branch whose earliest sink stands more than 0.56 ns under the
latest sink of the four groups, at the highest level where one sg13g2_buf_4 for each 0.12 ns that it is
short keeps its latest sink under its own group's latest.
The ECO puts those buffers ahead of the listed pins before its repairs, so its hold and setup repair
and its route take them in.

The clock check on the database of release 1.7's route, with its sorted arrivals written out, read the
routed extraction within -0.009 to +0.016 ns of the final one at every sink of func at the slow corner,
which the 0.04 ns between the 0.56 ns aim and the 0.6 ns limit covers.

The list of this release (build/flow/reports/eco_clock_skew.txt; the arrivals include the clk pad's
0.297 ns, as the sign-off's do):

.. code-block:: text

   func slow clk rise, routed extraction: sinks 2.600 to 3.259 ns, skew 0.660 ns, floor 2.699 ns
   group G0: sinks 2.779 to 3.012 ns, 0 early branches
   group G1: sinks 2.737 to 2.900 ns, 0 early branches
   group G2: sinks 2.930 to 3.259 ns, 0 early branches
   group G3: sinks 2.600 to 2.936 ns, 4 early branches
   pin clock_gate_copy_83 CLK buffers 1 below 2.686 2.691
   pin u_core/u_of/u_symbol_buffer.u_read_gate.u_gate CLK buffers 1 below 2.697 2.700
   pin u_core/u_mbist/clock_delay_g39645 A buffers 1 below 2.685 2.771
   pin clock_tree_g3_11618505 A buffers 1 below 2.600 2.720
   buffers 4

Four buffers, 58 um2, take the rising edge of func from 0.659 to 0.523 ns at the slow corner; the
falling edge of shift and capture, where G3 belongs, goes from 0.337 to 0.201 ns.

Before the release run, a trial of the same change (uncommitted then) ran the stages from the ECO on in
a copy of release 1.7's build folder, whose stages up to the route were kept since their inputs were
unchanged; its clock check passed with the figures below, and the release run reached the same list and
the same electrical stage figures.

The layout
----------

The RTL, constraints, outline, clock plan, spare pool and thread count are those of release 1.7, and the
stages up to the detailed route gave the same results (the route summary and the balanced clock tree
report of the global route are equal to release 1.7's).

.. list-table:: Flow figures
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Other
   * - Detailed route
     - -0.260
     - -0.006 (func, fast)
     - as release 1.7
   * - ECO (every mode and corner)
     - +0.087
     - +0.045 (func, fast)
     - 4 clock buffers ahead of early branches, 386 cells changed, 735 nets rerouted, 0 router
       violations, 0 antenna violations after 1 round
   * - Electrical stage
     - +0.105
     - +0.100 (every mode, fast)
     - 21 cells changed, 7 load pins buffered, 42 nets rerouted, 0 router violations, 0 antenna
       violations
   * - Last round 1
     - +0.105
     - +0.100
     - 1 slew miss, 1 load pin buffered, 2 nets rerouted, 0 router violations
   * - Last round 2
     -
     -
     - no setup, hold or slew miss, layout kept

Stage times: synthesis to placement 179 s, spares 21 s, clock tree 113 s, global route 491 s, detailed
route 912 s, ECO 592 s, electrical stage 755 s, finishing, GDS and views 197 s; layout 3,263 s in all.
The machine ran nothing else beside the layout; the pictures were drawn during the sign-off command.

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     lines 95.339 %, branches 93.34 %
   PASS  mutants      86.667 % (at least 85), 26 of 30 caught; control 75 % (at least 70), 15 of 20 caught
   PASS  gatesim      24 of 24 items passed, 956 s
   PASS  lvs          25 of 25 items passed, 1455 s
   PASS  drc          3 of 3 items passed, 2338 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=9.548e+05 wire_length_um=3.7848e+06 power_mw=55.379 period_ns=8.333
   setup_slack_ns=0.10491 hold_slack_ns=0.10019 ... core_power_mw=35.178
   SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt,
   levels, faults, record

The worst setup path, +0.105 ns, is release 1.7's: from ``u_core/u_eq/u_lane_1/sample[7]`` to the lane's
multiplier row register, where an ``sg13g2_xnor2_1``, the kit's only size, drives 55 fF at 0.73 ns of
slew.
The worst setup and hold path of each mode after the electrical stage is in runs/final_paths/.
Functional IR drop is 0.239% on VDD (2.86 mV) and 0.212% on VSS, clock pin slew at most 87.7 ps, and
the clock network draws 12.47 mW of the 55.38 mW (release 1.7: 12.45 mW).
The mutant survivors are release 1.7's: 10, 20, 29, 30, 92, 97, 99, 102 and 103.

Clocks on the final layout
--------------------------

The clocks step of ``make signoff`` (scripts/check_clocks.tcl):

.. code-block:: text

   mode     corner clock     pad       edge    pins   min ns   max ns skew ns driver ns   edge ns  verdict
   func     slow  clk_core  clk       rise    6826    2.439    2.962   0.523     0.297     3.259  PASS
   func     slow  clk_adc   adc_clk   fall     307    1.772    1.922   0.151     0.246     2.169  PASS
   func     slow  clk_spi   spi_sclk  rise      67    0.749    0.763   0.013     0.297     1.060  PASS
   shift    slow  clk_core  clk       fall    2396    3.198    3.399   0.201     0.246     3.646  PASS
   shift    slow  clk_core  clk       rise    4804    2.481    2.962   0.481     0.297     3.259  PASS
   bist     slow  clk_core  clk       rise    6826    2.439    2.962   0.523     0.297     3.259  PASS
   func     fast  clk_core  clk       rise    6826    1.032    1.302   0.270     0.121     1.424  PASS
   shift    fast  clk_core  clk       fall    2396    1.344    1.486   0.141     0.100     1.586  PASS
   shift    fast  clk_core  clk       rise    4804    1.063    1.303   0.240     0.121     1.424  PASS

   mode     corner   pins  worst ns   over   pad in ns   pad out ns   gate out ns  worst pin
   func     slow   10805     0.216      0       0.531        0.216         0.147  u_pad_clk/p2c (sg13g2_IOPadIn)
   func     fast   10805     0.140      0       0.219        0.091         0.065  clock_delay_g29582/A (sg13g2_buf_16)
   PASS check_clocks

Capture is as shift, and bist's clk_adc and clk_spi as func's.
The earliest sink of func is now a register file code entry flop at 2.439 ns, and the latest is still
update engine 0's gradient register at 2.962 ns.

Script steps
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Release 1.7
   * - BIST on the final netlist
     - 9 of 9 macros pass
     - 9 of 9
   * - Scan simulation on the final netlist
     - 8 chains of 893 to 894 flops, 6 lockup latches, 1,860 shift cycles, load, capture and unload
       pass
     - the same
   * - Shift-workload IR drop
     - VDD 0.124% (1.49 mV), VSS 0.121% (1.46 mV) at 42.2 mW
     - the same
   * - Clocks
     - pass, skew at most 0.523 ns, insertion at most 3.399 ns, clock-path transition at most 0.216 ns
     - failed, skew 0.659 ns in func and bist
   * - TopMetal2 spacing, utilization, reset check
     - pass (0 violating pairs, 0.5276, reset check passes)
     - pass
   * - Hold buffers
     - 1,146 cells, 1.96% of cell area
     - 1,138 cells, 1.95%
   * - Slip cases at 54 taps (``make bench-taps54``)
     - 6 of 6 pass, 172 s
     - 6 of 6

Against release 1.7, cell area grew by 189 um2 (the four clock buffers and the ECO's repairs around
them), power by 0.03 mW and core power by 0.03 mW.

Release 1.2
===========

Release 1.2 is commit 7386dcc.
``make signoff FLOW_THREADS=14 SIGNOFF_ARGS=--record`` ran without a stop from a clean clone of 7386dcc
with an empty build folder (a link to a new folder under /var/cache), from 16:48.
It ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its 'tool:' pending row (the
60 TopMetal2 bond pads), as in release 1.1.
Of the project's own scripts, check_clocks fails on one skew figure, under its pending row.

What changed from release 1.1
-----------------------------

- The group clock trees are built by level from their sinks up (flow/clock_tree.tcl), with no repeaters
  and the same number of stages below the trunk end for every sink of a group.
  Clock gates are copied per region (at most 64 registers a copy, 8 in the adc and spi trees), each gate
  drives one sg13g2_buf_16 beside it, the top buffers of the adc and spi trees stand beside their muxes,
  and the global route stage balances every tree net's branches from the leaves up on its routes
  (runs/clock_trials.rst, attempt 11).
- The clock check measures insertion from the pad input, and runs on the global-route database as well
  (``make check-clocks-gr``); the clock tree stage and global route write a by-part clock report in func
  and shift.
- The ECO repairs setup to a 0.1 ns margin, its shared procedures are in flow/eco_common.tcl, and it
  leaves the clock gates open to repair.

A first run of commit eae26b2 stopped in the ECO after 85 s: the design repair could not buffer an
enable net whose loads include a gate copy's enable pin, which the ECO had set do-not-touch with the
rest of the clock network (``RSZ-3006 Failed to insert buffer before loads``).
Commit 7386dcc leaves the gates open to repair, and on the routed database of that run the ECO then went
past its repair; the release run was started again from an empty build folder.

How it was built
----------------

A clean clone of 7386dcc, a build folder that started empty, 14 threads, started at 16:48 with no stop
and no change to the checkout.
Stage times: synthesis to global route 1,029 s, detailed route 2,556 s, ECO 1,360 s, electrical stage
1,344 s, finishing, GDS and views 302 s; layout 6,595 s in all; the sign-off command about 57 minutes, of which its DRC took 3,436 s.

Flow figures
------------

Timed by the flow as the sign-off times it (extraction per corner, one scene per mode and corner).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Other
   * - Clock tree
     - +0.123 (estimate)
     - +0.050 (fast, estimate)
     - group trees of 5 levels (G3 4, clk_adc 4, clk_spi 2), 100 clock gates of which 62 are copies,
       17 near-sink buffers for 36 sinks
   * - Global route (estimate)
     - -0.131
     - +0.042 (fast)
     - no overflow; 179 balance buffers
   * - Detailed route
     - -0.514
     - -0.363 (shift, slow)
     - 25 slew misses
   * - ECO (every mode and corner, setup repaired to 0.1 ns)
     - +0.085
     - +0.096 (func, fast)
     - 338 cells changed, 0 router violations, 0 antenna violations, no clock sink buffer, 23 slew and
       capacitance misses
   * - Electrical stage (28 cells changed)
     - +0.131
     - +0.020 (func, fast)
     - 0 router violations, 0 antenna violations, no slew, capacitance or fanout miss
   * - Last rounds 1 and 2
     - 
     - 
     - no miss: layout kept

The worst setup and hold path of each mode after the electrical stage is in runs/final_paths/.
The ECO's setup margin of 0.1 ns held at the sign-off (setup +0.131 ns in the sign-off, 0.031 ns above it), and hold ended at +0.020 ns after
the electrical stage, below the 0.1 ns margin of its repair; the last rounds act only on a negative hold
or a slew miss, so they kept the layout.
The cause of the lost hold margin was not traced in this run.

Clocks on the final layout
--------------------------

scripts/check_clocks.tcl on the release build (insertion from the pad input; the figure from the edge,
which includes the board driver, in the last column), slow corner:

.. code-block:: text

   mode     corner clock     pad       edge    pins   min ns   max ns skew ns driver ns   edge ns  verdict
   func     slow  clk_core  clk       rise    6761    2.091    2.518   0.427     0.297     2.815  PASS
   func     slow  clk_adc   adc_clk   fall     306    2.392    2.599   0.207     0.246     2.845  PASS
   func     slow  clk_spi   spi_sclk  rise      67    0.780    0.801   0.020     0.297     1.098  PASS
   shift    slow  clk_core  clk       fall    2374    2.850    3.059   0.209     0.246     3.306  PASS
   shift    slow  clk_core  clk       rise    4760    2.158    3.008   0.851     0.297     3.306  FAIL skew
   capture  slow  clk_core  clk       fall    2374    2.850    3.059   0.209     0.246     3.306  PASS
   capture  slow  clk_core  clk       rise    4760    2.158    3.008   0.851     0.297     3.306  FAIL skew
   bist     slow  clk_core  clk       rise    6761    2.091    2.518   0.427     0.297     2.815  PASS

At the fast corner every mode passes, with insertion up to 1.365 ns and skew up to 0.391 ns.
The one miss is the clk_adc branch in the test modes, as at global route (runs/clock_trials.rst).

Gated against ungated arrival on the final layout (flow/clock_tree.tcl ``report_gated_arrivals`` on the
slow extraction with the func constraints): the mean arrival of each gate's registers lies between
0.077 ns before and 0.170 ns after the mean of its group's ungated registers (G0 -0.077 to +0.095 over
18 gates, G1 -0.005 to +0.024 over 11, G2 -0.059 to +0.170 over 36, G3 +0.005 to +0.082 over 3, clk_adc
-0.056 to +0.079 over 32).
The clock tree stage still put 17 buffers beside 36 sinks whose clock pin slew was over its aim, where
a leaf cluster of sparse registers spans a few hundred microns; the ECO needed no clock sink buffer
(release 1.1's ECO had added them).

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
     - die 5,143,824 um2; coverage 94.8% of lines, 92.0% of branches; equiv 6 of 6 items with the clock
       gate copies
   * - bench, gatesim, mutants
     - pass
     - 17 of 17, 24 of 24, mutants 90% and 80%
   * - routing (opens, shorts, rules), antenna, drc, lvs, parasitics
     - pass
     - no router violation, no antenna violation, DRC 0 violations, LVS 25 of 25 items
   * - slack
     - pass
     - setup +0.131 ns (``setup_slack_ns`` 0.1305), hold +0.020 ns (``hold_slack_ns`` 0.0202, func and
       bist at the fast corner), 84 of 84 items
   * - clocks
     - pass
     - clock pin slew at most 80.7 ps against 150 ps; port register skew 0.453 ns within its bound
   * - electrical
     - pass
     - 37 of 37 items
   * - power, ir
     - pass
     - 59.60 mW at the typical corner (clock network 17.00 mW); drop 3.307 mV, 0.276%, against 1.6%
   * - routing top_layer
     - open ('tool:' row)
     - the 60 TopMetal2 bond pads counted as signal nets above TopMetal1

The last line: ``SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable:
frozen, rebuilt, levels, faults, record``.
``signoff run --release`` was not run on this build.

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
     - 9 of 9 macros
   * - scan-sim
     - pass
     - 8 chains of 889 flops, 3 lockup latches, 1,842 shift cycles
   * - ir-shift
     - pass
     - VDD 1.60 mV (0.133%), VSS 1.57 mV (0.131%) at 43.0 mW
   * - clocks (check_clocks)
     - fail
     - skew 0.851 ns on the rising edge of shift and capture at the slow corner; every other figure
       within 3.5 ns and 0.6 ns (table above)
   * - tm2
     - pass
     - 
   * - hold-buffers
     - pass
     - 1,078 cells, 1.84% of standard-cell area
   * - utilization, reset-x
     - pass
     - utilization 0.5314; no unknown after reset

Differences from release 1.1
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Clock insertion, slow corner, latest
     - 4.073 ns from the edge (shift)
     - 3.059 ns from the pad input, 3.306 ns from the edge (shift, falling)
   * - Clock skew, slow corner, func / shift rising / shift falling
     - 0.958 / 1.063 / not given
     - 0.427 / 0.851 / 0.209 ns
   * - Setup, hold (sign-off)
     - +0.008, +0.093 ns
     - +0.131, +0.020 ns
   * - Clock pin slew, typical corner
     - 140.5 ps
     - 80.7 ps
   * - Functional power, clock network
     - 78.31 mW, 35.5 mW
     - 59.60 mW, 17.00 mW
   * - Functional IR drop
     - VDD 0.347%, VSS 0.359%
     - 0.276% (the command now gives one figure)
   * - Cell area (``cell_area_um2``)
     - 1,027,415 um2
     - 956,642 um2
   * - ECO time
     - 4,004 s at 6 threads
     - 1,360 s at 14 threads

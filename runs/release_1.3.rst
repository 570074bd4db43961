Release 1.3
===========

Release 1.3 is commit 549770a.
``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` ran without a stop from a clean clone of 549770a
with an empty build folder (a link to a new folder under /var/cache), from 22:53.
It ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its 'tool:' pending row (the
60 TopMetal2 bond pads), as in releases 1.1 and 1.2.
Of the project's own scripts run by hand on the final database, check_clocks fails on the clock-path
transition of 4 pins only, under its pending row.

What changed from release 1.2
-----------------------------

- Clock structure (specification, clock section; runs/clock_trials.rst, attempt 17): each trunk ends at
  the centre of its group's sinks; the trunk and the clock nets above the leaves that span 400 um or
  more are routed again on Metal5 and TopMetal1 after the full global route; the adc and spi muxes hang
  on their group's trunk end net and their branches are balanced with ``test_mode`` at 1; the adc
  synchronizers stand a row above the adc mux; G1 and G3 end 0.15 to 0.25 ns ahead of G0 and G2; the
  adc mux drives buf_8 top buffers.
- Lockup latches at every same-edge and rising-to-falling crossing between clock trees (6 latches:
  3 same-edge into or out of the clk_adc and clk_spi trees, 3 rising to falling), none at a
  falling-to-rising crossing (runs/lockup_latches.rst).
- A clock-path transition limit of 0.30 ns in every mode's constraints, measured by check_clocks at every
  pin of the clock network (runs/clock_slew_limit.rst).
- The electrical stage's last rounds repair hold to the 0.1 ns margin, and the scene reports judge setup
  and hold against their margins (runs/electrical_hold_margin.rst).
- ``scan_en`` changes 25 to 35 ns after the rising edge of ``clk`` in the test protocol, and the scan
  simulation has a load, capture and unload case (runs/scan_capture.rst; merged after commit 549770a, and
  run on this build's final netlist by hand).

How it was built
----------------

A clean clone of 549770a, a build folder that started empty, 12 threads, started at 22:53 with no stop
and no change to the checkout.
Stage times: synthesis to global route 1,321 s, detailed route 2,421 s, ECO 3,628 s, electrical stage
1,777 s, finishing, GDS and views 308 s; layout 9,461 s in all.
The sign-off command took from 01:31 to 02:28, of which its DRC took 3,349 s and its LVS 1,963 s.
This record was written while ``make signoff`` went on with its script steps after the sign-off command;
the BIST, scan simulation and shift IR drop steps had ended.

Flow figures
------------

Timed by the flow as the sign-off times it (extraction per corner, one scene per mode and corner); the
routed stages judge setup and hold against the 0.1 ns margins of the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Other
   * - Clock tree
     - +0.198 (estimate)
     - +0.049 (fast, estimate)
     - group trees of 5 levels (G3 4, clk_adc 4, clk_spi 2), 100 clock gates, 21 near-sink buffers
   * - Global route (estimate)
     - -0.182
     - +0.041 (fast)
     - no overflow; 242 balance buffers; the trunk and 65 upper clock nets on Metal5 and TopMetal1
   * - Detailed route
     - -0.421
     - +0.012 (func, fast)
     - 0 router violations, 38 antenna violations, 32 slew misses
   * - ECO (every mode and corner)
     - -0.025
     - +0.086 (func, fast)
     - 267 cells changed, 533 nets rerouted, 57 router violations left over tap bank 0, 1 antenna
       violation, 30 slew misses
   * - Electrical stage
     - +0.082
     - +0.099 (func, fast)
     - 41 cells changed, 22 load pins buffered, 0 router violations, 0 antenna violations
   * - Last round 1
     - +0.082
     - +0.100
     - 1 cell changed, 0 router violations
   * - Last round 2
     -
     -
     - no hold or slew miss: layout kept

The ECO left 57 router violations, all where signal nets cross tap bank 0 from north to south near
x 1,220 to 1,265 um and short to the bank's Metal4 and Metal5 supply shapes; the electrical stage's route
cleared them.
The ECO ended with setup at -0.025 ns, and the electrical stage's repair brought it to +0.082 ns, under
the 0.1 ns margin that the ECO repairs to; the last rounds act on hold and slew only.
The worst setup and hold path of each mode after the electrical stage is in runs/final_paths/.

Clocks on the final layout
--------------------------

scripts/check_clocks.tcl on the final database and its extraction, run by hand beside the sign-off
command with the release commit's script (insertion from the pad input; the figure from the edge, which
includes the board driver, in the last column):

.. code-block:: text

   mode     corner clock     pad       edge    pins   min ns   max ns skew ns driver ns   edge ns  verdict
   func     slow  clk_core  clk       rise    6763    2.043    2.509   0.466     0.297     2.807  PASS
   func     slow  clk_adc   adc_clk   fall     307    1.814    1.947   0.134     0.246     2.194  PASS
   func     slow  clk_spi   spi_sclk  rise      67    0.753    0.786   0.033     0.297     1.083  PASS
   shift    slow  clk_core  clk       fall    2375    2.803    3.154   0.352     0.246     3.401  PASS
   shift    slow  clk_core  clk       rise    4762    2.253    2.509   0.256     0.297     2.807  PASS
   capture  slow  clk_core  clk       fall    2375    2.803    3.154   0.352     0.246     3.401  PASS
   capture  slow  clk_core  clk       rise    4762    2.253    2.509   0.256     0.297     2.807  PASS
   bist     slow  clk_core  clk       rise    6763    2.043    2.509   0.466     0.297     2.807  PASS
   func     fast  clk_core  clk       rise    6763    0.870    1.114   0.244     0.121     1.235  PASS
   shift    fast  clk_core  clk       fall    2375    1.182    1.412   0.230     0.100     1.513  PASS
   shift    fast  clk_core  clk       rise    4762    0.976    1.115   0.139     0.121     1.236  PASS

Insertion and skew pass in every mode at both corners.
The clock-path transition section fails at the slow corner in every mode on 4 pins, all inputs of
balance buffers on the top nets of G3 and G2:

.. code-block:: text

   mode     corner   pins  worst ns   over   pad in ns   pad out ns   gate out ns  worst pin                                    verdict
   func     slow   10127     0.385      4       0.531        0.261         0.158  clock_delay_g39639/A (sg13g2_buf_16)         FAIL
   shift    slow   10121     0.385      4       0.531        0.216         0.158  clock_delay_g39639/A (sg13g2_buf_16)         FAIL
   func     fast   10127     0.268      0       0.219        0.107         0.068  clock_delay_g39639/A (sg13g2_buf_16)         PASS
   shift    fast   10121     0.268      0       0.219        0.091         0.068  clock_delay_g39639/A (sg13g2_buf_16)         PASS

     func     slow    0.385 over 0.300  clock_delay_g39639/A (sg13g2_buf_16)
     func     slow    0.326 over 0.300  clock_delay_g29582/A (sg13g2_buf_16)
     func     slow    0.311 over 0.300  clock_delay_g29608/A (sg13g2_buf_16)
     func     slow    0.308 over 0.300  clock_delay_g29605/A (sg13g2_buf_16)

Capture and bist read as shift and func.
A balance buffer stands where the load that it delays stood, so its input sees the transition of the
long top net that feeds that load; G3's top net runs from its trunk end at (975, 1584) um to a load at
(1131, 578) um.
Pads and gates stay within the 0.25 ns that the limit is derived from (0.261 ns at the adc_clk pad output
in func is the one exception, 11 ps over, at the far end of its net in the wrapper).

From global route (attempt 17) to the final layout, insertion fell by 0.087 to 0.167 ns, and skew fell
by 0.029 to 0.050 ns except on clk_adc (0.122 to 0.134 ns) and on the falling edge of shift and capture
(0.292 to 0.352 ns), which grew by 0.012 and 0.060 ns, within the 0.1 ns that the skew aim of 0.50 ns
left.
The pins over the clock-path limit fell from 8 to 4, and the worst stayed at 0.385 ns (0.384 ns at
global route, on G2's top net).

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, size, structure, placement, grid, equiv, crossings, macros, corners, coverage,
       constrained, exceptions, sdc, rtl
     - pass
     - die 5,143,824 um2; coverage 94.8% of lines, 92.0% of branches; crossings 18 of 18 items with the
       6 lockup latches
   * - bench, gatesim, mutants
     - pass
     - 17 of 17, 24 of 24, mutants 90% and 80%
   * - routing (opens, shorts, rules), antenna, drc, lvs, parasitics
     - pass
     - no router violation, no antenna violation, DRC 0 violations, LVS 25 of 25 items
   * - slack
     - pass
     - setup +0.082 ns (``setup_slack_ns`` 0.0817, func and bist at the slow corner), hold +0.100 ns
       (``hold_slack_ns`` 0.1005, every mode at the fast corner), 84 of 84 items
   * - clocks
     - pass
     - clock pin slew at most 80.4 ps against 150 ps; port register skew 0.503 ns within its bound
   * - electrical
     - pass
     - 37 of 37 items
   * - power, ir
     - pass
     - 61.73 mW at the typical corner (clock network 19.18 mW); drop 3.521 mV, 0.293%, against 1.6%
   * - routing top_layer
     - open ('tool:' row)
     - the 60 TopMetal2 bond pads counted as signal nets above TopMetal1

The last line: ``SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable:
frozen, rebuilt, levels, faults, record``.
``signoff run --release`` was not run on this build.

Setup at the sign-off is +0.082 ns, 0.018 ns under the 0.1 ns margin that the ECO repairs to, and above
zero; hold is +0.100 ns, at the margin to which the electrical stage's last rounds now repair.

Project scripts
---------------

Run by hand on the final database of this build, beside the sign-off command, with the release commit's
scripts (the scan simulation with the later load, capture and unload case):

.. list-table::
   :header-rows: 1

   * - Script
     - Verdict
     - Figure
   * - scan simulation
     - pass
     - 8 chains of 889 flops, 6 lockup latches, every chain 889 shift cycles, 1,850 shift cycles; load,
       capture and unload with ``scan_en`` changed at 30 ns passes in every chain, 96 SRAM read registers
       unknown after the capture
   * - clocks (check_clocks)
     - fail
     - insertion and skew pass everywhere; clock-path transition 0.385 ns on 4 pins at the slow corner
   * - hold-buffers
     - pass
     - 1,015 cells, 1.74% of standard-cell area
   * - utilization
     - pass
     - 0.5314
   * - TopMetal2 wide-line spacing (check_tm2_spacing)
     - pass
     - 3,094 TopMetal2 shapes, 229 wide parts, 0 violating pairs
   * - reset check (check_reset_x)
     - pass
     - 0 of 52 signals unknown after the chip reset, on the RTL and on the netlist

Of the script steps of ``make signoff`` after the sign-off command, bist-sim passed (all 9 macros, 61 s)
the scan simulation (shift only, the release commit's script) passed on every chain at 889 cycles, and
the shift-workload IR drop passed with VDD 1.57 mV (0.131%) and VSS 1.43 mV (0.119%) at 42.3 mW.
``make signoff`` was then stopped during its clocks step, when the session that ran it ended, so its
clocks, TopMetal2 spacing, hold buffer, utilization and reset steps have no log of their own.
check_clocks had been run by hand on the same database (above).
The other four were run by hand on this build's final files with the release commit's scripts and make
targets afterwards, with the same results as the table above (hold buffers and utilization) and passes
for TopMetal2 spacing and the reset check.

Differences from release 1.2
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Clock insertion, slow corner, latest from the pad input
     - 3.059 ns (shift, falling)
     - 3.154 ns (shift, falling)
   * - Clock skew, slow corner, func / shift rising / shift falling / clk_adc
     - 0.427 / 0.851 / 0.209 / 0.207 ns
     - 0.466 / 0.256 / 0.352 / 0.134 ns
   * - Clock-path transition, slow corner
     - 0.469 ns, 25 pins over 0.30 ns
     - 0.385 ns, 4 pins over
   * - Lockup latches
     - 3
     - 6
   * - Setup, hold (sign-off)
     - +0.131, +0.020 ns
     - +0.082, +0.100 ns
   * - Clock pin slew, typical corner
     - 80.7 ps
     - 80.4 ps
   * - Functional power, clock network
     - 59.60 mW, 17.00 mW
     - 61.73 mW, 19.18 mW
   * - Functional IR drop
     - 0.276%
     - 0.293%
   * - Cell area (``cell_area_um2``)
     - 956,642 um2
     - 955,868 um2
   * - Hold buffers
     - 1,078 cells, 1.84%
     - 1,015 cells, 1.74%
   * - ECO time
     - 1,360 s at 14 threads
     - 3,628 s at 12 threads

The clock network takes 2.2 mW more, for the 242 balance buffers at global route against 179.

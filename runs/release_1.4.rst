Release 1.4
===========

Release 1.4 is commit 383223d.
``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` ran without a stop from a clean clone of 383223d
with an empty build folder (a link to a new folder under /var/cache), from 03:18 to 07:08.
The sign-off command ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its 'tool:'
pending row (the 60 TopMetal2 bond pads), as in releases 1.1 to 1.3.
Every script step of ``make signoff`` after the sign-off command passed, check_clocks included: clock
insertion, skew and clock-path transition pass in func, shift, capture and bist at the slow and fast
corners.
``make signoff`` itself ends with ``ci: 9 passed, 1 failed``, the failed step being the sign-off command,
since only SIGNOFF PASS passes it.

What changed from release 1.3
-----------------------------

One change, in the clock balance of the global route stage (specification, clock section; runs/clock_trials.rst,
attempt 19): the first buffer ahead of a load that stands 400 um or more from its net's driver is placed
halfway between the two instead of at the load's cell.
On release 1.3 the four pins over the clock-path transition limit were the inputs of such buffers on the
top nets of G2 and G3.
Placement and the clock tree stage are those of release 1.3: their databases are the same bytes.

How it was built
----------------

A clean clone of 383223d, a build folder that started empty, 12 threads, started at 03:18 with no stop
and no change to the checkout.
Stage times: synthesis to global route 1,366 s, detailed route 4,694 s, ECO 1,491 s, electrical stage
1,351 s, finishing, GDS and views 349 s; layout 9,257 s in all.
The sign-off command took 3,569 s; its DRC ran for 3,553 s and its LVS for 2,081 s beside the other checks.
The script steps took 115 s (BIST), 431 s (scan simulation), 353 s (shift IR drop), 79 s (clocks) and
17 s (TopMetal2 spacing, hold buffers, utilization and the reset check).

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
     - as release 1.3: group trees of 5 levels (G3 4, clk_adc 4, clk_spi 2), 100 clock gates, 21
       near-sink buffers
   * - Global route (estimate)
     - -0.086
     - +0.033 (fast)
     - no overflow; 242 balance buffers; the trunk and 65 upper clock nets on Metal5 and TopMetal1
   * - Detailed route
     - -0.384
     - -0.009 (func, fast)
     - 0 router violations after 30 iterations, 40 antenna violations, 38 slew misses
   * - ECO (every mode and corner)
     - +0.016
     - +0.079 (func, fast)
     - 300 cells changed, 593 nets rerouted, 14 router violations left, 0 antenna violations, 23 slew
       misses
   * - Electrical stage
     - +0.106
     - +0.100 (func, fast)
     - 39 cells changed, 21 load pins and 1 driver buffered, 77 nets rerouted, 0 router violations,
       0 antenna violations, no slew, capacitance or fanout miss
   * - Last rounds 1 and 2
     -
     -
     - no hold or slew miss: layout kept

The detailed route and the ECO met the same crowding as release 1.3, where the pilot loop's nets cross
tap bank 0 near x 1,260 to 1,300 um: the router went from 45 violations at its 15th iteration to none at
its 30th, and the ECO left 14 shorts to the Metal4 supply pins of tap banks 0 and 2, which the
electrical stage's route cleared.
The cause and its cure are in the clock trials record, attempt 20; the cure came after this release.
The worst setup and hold path of each mode after the electrical stage is in runs/final_paths/, and the
pictures of the units and of the clock tree over them in runs/pictures/ were drawn from this build's
final DEF by ``make unit-picture`` and ``make unit-picture CLOCK=1``.

Clocks on the final layout
--------------------------

The clocks step of ``make signoff`` (scripts/check_clocks.tcl on the final database and its extraction;
insertion from the pad input, and the figure from the edge, which includes the board driver, in the last
column):

.. code-block:: text

   mode     corner clock     pad       edge    pins   min ns   max ns skew ns driver ns   edge ns  verdict
   func     slow  clk_core  clk       rise    6763    2.012    2.483   0.471     0.297     2.781  PASS
   func     slow  clk_adc   adc_clk   fall     307    1.809    1.944   0.136     0.246     2.191  PASS
   func     slow  clk_spi   spi_sclk  rise      67    0.754    0.787   0.032     0.297     1.084  PASS
   shift    slow  clk_core  clk       fall    2375    2.772    3.100   0.328     0.246     3.346  PASS
   shift    slow  clk_core  clk       rise    4762    2.225    2.483   0.258     0.297     2.781  PASS
   capture  slow  clk_core  clk       fall    2375    2.772    3.100   0.328     0.246     3.346  PASS
   capture  slow  clk_core  clk       rise    4762    2.225    2.483   0.258     0.297     2.781  PASS
   bist     slow  clk_core  clk       rise    6763    2.012    2.483   0.471     0.297     2.781  PASS
   bist     slow  clk_adc   adc_clk   fall     307    1.809    1.944   0.136     0.246     2.191  PASS
   bist     slow  clk_spi   spi_sclk  rise      67    0.754    0.787   0.032     0.297     1.084  PASS
   func     fast  clk_core  clk       rise    6763    0.861    1.123   0.262     0.121     1.244  PASS
   func     fast  clk_adc   adc_clk   fall     307    0.745    0.797   0.053     0.100     0.898  PASS
   func     fast  clk_spi   spi_sclk  rise      67    0.318    0.341   0.024     0.121     0.463  PASS
   shift    fast  clk_core  clk       fall    2375    1.173    1.327   0.154     0.100     1.427  PASS
   shift    fast  clk_core  clk       rise    4762    0.963    1.123   0.160     0.121     1.244  PASS
   capture  fast  clk_core  clk       fall    2375    1.173    1.327   0.154     0.100     1.427  PASS
   capture  fast  clk_core  clk       rise    4762    0.963    1.123   0.160     0.121     1.244  PASS
   bist     fast  clk_core  clk       rise    6763    0.861    1.123   0.262     0.121     1.244  PASS
   bist     fast  clk_adc   adc_clk   fall     307    0.745    0.797   0.053     0.100     0.898  PASS
   bist     fast  clk_spi   spi_sclk  rise      67    0.318    0.341   0.024     0.121     0.463  PASS

   mode     corner   pins  worst ns   over   pad in ns   pad out ns   gate out ns  worst pin                                    verdict
   func     slow   10127     0.257      0       0.531        0.257         0.158  u_pad_adc_clk/p2c (sg13g2_IOPadIn)           PASS
   shift    slow   10121     0.245      0       0.531        0.216         0.158  clock_delay_g29587/A (sg13g2_buf_16)         PASS
   capture  slow   10121     0.245      0       0.531        0.216         0.158  clock_delay_g29587/A (sg13g2_buf_16)         PASS
   bist     slow   10127     0.257      0       0.531        0.257         0.158  u_pad_adc_clk/p2c (sg13g2_IOPadIn)           PASS
   func     fast   10127     0.165      0       0.219        0.105         0.068  clock_delay_g29587/A (sg13g2_buf_16)         PASS
   shift    fast   10121     0.165      0       0.219        0.091         0.068  clock_delay_g29587/A (sg13g2_buf_16)         PASS
   capture  fast   10121     0.165      0       0.219        0.091         0.068  clock_delay_g29587/A (sg13g2_buf_16)         PASS
   bist     fast   10127     0.165      0       0.219        0.105         0.068  clock_delay_g29587/A (sg13g2_buf_16)         PASS
   PASS check_clocks

The worst clock-path transition is 0.257 ns at the slow corner, at the adc_clk pad output (7 ps over the
0.25 ns from which the limit is derived, at the far end of its net in the wrapper), and 0.245 ns at a tree
pin; the four balance buffer inputs that were over the limit on release 1.3 (0.308 to 0.385 ns) are
under it.
From global route (attempt 19) to the final layout, insertion fell by 0.061 to 0.109 ns, and skew grew by
0.017 ns in func, by 0.073 ns on the falling edge of shift and capture and by 0.014 ns on clk_adc,
within the 0.1 ns that the skew aim of 0.50 ns left; the rising edge of shift and capture grew by 0.020 ns.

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
     - setup +0.106 ns (``setup_slack_ns`` 0.1059, func and bist at the slow corner), hold +0.100 ns
       (``hold_slack_ns`` 0.1001, func and bist at the fast corner; shift and capture +0.101 ns), 84 of
       84 items
   * - clocks
     - pass
     - clock pin slew at most 78.8 ps against 150 ps; port register skew 0.499 ns within its bound
   * - electrical
     - pass
     - 37 of 37 items
   * - power, ir
     - pass
     - 61.75 mW at the typical corner (clock network 19.18 mW); drop 3.318 mV, 0.276%, against 1.6%
   * - routing top_layer
     - open ('tool:' row)
     - the 60 TopMetal2 bond pads counted as signal nets above TopMetal1

The last line: ``SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable:
frozen, rebuilt, levels, faults, record``.
``signoff run --release`` was not run on this build.

Setup at the sign-off is +0.106 ns and hold +0.100 ns, both at or above the 0.1 ns margins to which the
ECO and the electrical stage repair.
The worst hold path in func runs from the equalizer's read index register to A_ADDR[2] of tap bank 0,
against the macro's hold time.

Script steps of make signoff
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Figure
   * - bist-sim
     - pass
     - all 9 macros, 23,075 cycles
   * - scan-sim
     - pass
     - 8 chains of 889 flops, 6 lockup latches, every chain 889 shift cycles as in the chain description;
       load, capture and unload with ``scan_en`` changed at 30 ns passes in every chain
   * - ir-shift
     - pass
     - VDD 1.52 mV (0.127%), VSS 1.41 mV (0.117%) at 42.30 mW
   * - clocks
     - pass
     - above
   * - tm2
     - pass
     - 3,094 TopMetal2 shapes, 229 wide parts, 0 violating pairs
   * - hold-buffers
     - pass
     - 1,009 cells, 1.72% of standard-cell area
   * - utilization
     - pass
     - 0.5314 (placement as release 1.3)
   * - reset-x
     - pass
     - 0 of 52 signals unknown after the chip reset, on the RTL and on the netlist

Differences from release 1.3
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Clock insertion, slow corner, latest from the pad input
     - 3.154 ns (shift, falling)
     - 3.100 ns (shift, falling)
   * - Clock skew, slow corner, func / shift rising / shift falling / clk_adc
     - 0.466 / 0.256 / 0.352 / 0.134 ns
     - 0.471 / 0.258 / 0.328 / 0.136 ns
   * - Clock-path transition, slow corner
     - 0.385 ns, 4 pins over 0.30 ns
     - 0.257 ns, none over
   * - Setup, hold (sign-off)
     - +0.082, +0.100 ns
     - +0.106, +0.100 ns
   * - Clock pin slew, typical corner
     - 80.4 ps
     - 78.8 ps
   * - Functional power, clock network
     - 61.73 mW, 19.18 mW
     - 61.75 mW, 19.18 mW
   * - Functional IR drop
     - 0.293%
     - 0.276%
   * - Cell area (``cell_area_um2``)
     - 955,868 um2
     - 956,029 um2
   * - Detailed route, iterations to a clean route
     - 53
     - 30
   * - ECO router violations left
     - 57
     - 14
   * - Hold buffers
     - 1,015 cells, 1.74%
     - 1,009 cells, 1.72%
   * - Shift-workload IR drop, VDD and VSS
     - 0.131%, 0.119%
     - 0.127%, 0.117%

Release 1.5
===========

Release 1.5 is commit 43a3ea8.
``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` ran without a stop from a clean clone of 43a3ea8
with an empty build folder (a link to a new folder under /var/cache), from 17:25 to 18:58.
The sign-off command ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its 'tool:'
pending row (the 60 TopMetal2 bond pads), as in releases 1.1 to 1.4.
The work's goals pass: core power 34.886 mW against at most 43.44 mW (68.2% of trial 0's 51.115 mW),
``power_mw`` 55.087 against at most 71.312, and ``cell_area_um2`` 945,413 against at most 956,029.
Setup is +0.130 ns and hold +0.101 ns, at or above the 0.1 ns margins in every mode and corner.
Every script step of ``make signoff`` after the sign-off command passed: check_clocks (insertion, skew
and clock-path transition in func, shift, capture and bist at both corners), the BIST and scan
simulations on the final netlist, the shift-workload IR drop at 40.7 mW (release 1.4: 42.3 mW), TopMetal2
spacing, hold buffers, utilization and the reset check.
``make signoff`` itself ends with ``ci: 9 passed, 1 failed``, the failed step being the sign-off
command, since only SIGNOFF PASS passes it.

A first build of the same work, from a clean clone of 0e734f6 (15:48 to 17:27), ended with SIGNOFF FAIL
on the crossing check alone and is recorded below; 43a3ea8 adds the scan stitching fix for it, and
otherwise only the power recovery record.

What changed from release 1.4
-----------------------------

The work order of this release recovers functional power at the same function, clock and outline; the
trials and their figures are in runs/power_recovery.rst.

- The power check counts the data phase of the workload run, from 383,113 to 1,169,490 ns
  (``power.from_ns`` and ``power.to_ns``; ``workload_ns`` 786,377), and the sign-off configuration has the
  work's goals: core power (``power_mw - macro_power_mw - pad_power_mw``) at most 43.44 mW, 85% of trial
  0's 51.115 mW; ``power_mw`` at most trial 0's 71.312 mW; ``cell_area_um2`` at most 956,029 um2.
- The global route gives TopMetal1 half its tracks, less 10% (commit 03d08c2, clock trials record,
  attempt 20), which came after release 1.4 and is in trial 0.
- Clock gates on the registers that load only under a condition: 2,080 register bits behind 27 gate
  instances in 16 modules (commit 4d1f85c; specification, clock structure section; design review GC-1 to
  GC-5).
- Clock balance buffers ahead of a branch are sg13g2_buf_4, the first one ahead of a far load a buf_16
  (trial 1).
- The ECO buffers the drivers of slow nets on paths within 0.05 ns of the setup margin (trials 4 and 14)
  and sets sg13g2_buf_1 and buf_2 on paths within 0.2 ns of it to buf_4 (trial 15), ahead of its setup
  repair.
- The trunk rule keeps TopMetal1 at default width and spacing, and the global route routes the trunks
  again before the upper clock nets (trials 8 and 9).
- The adc clock wrapper stands in the nearest free rows to the adc_clk pad (trial 10).
- The global route lifts each clock tree's early branches from the top down to the tree's latest sink,
  and balances the groups at their trunk ends after that, on a full timing (trials 11 and 12).
- Scan stitching: no lockup latch follows a synchronizer's first stage (commit 43a3ea8), after the first
  build below.

How it was built
----------------

A clean clone of 43a3ea8, a build folder that started empty, 12 threads, started at 17:25 with no stop
and no change to the checkout.
Stage times: synthesis to global route 697 s, detailed route 737 s, ECO 713 s, electrical stage 709 s,
finishing, GDS and views 195 s; layout 3,053 s in all.
The sign-off command took 2,053 s; its DRC ran for 2,046 s and its LVS for 1,029 s beside the other checks.
The script steps took 27 s (BIST), 166 s (scan simulation), 175 s (shift IR drop), 42 s (clocks) and
10 s (TopMetal2 spacing, hold buffers, utilization and the reset check).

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
     - +0.078 (estimate)
     - +0.050 (fast, estimate)
     - G2 six levels tall with its clock gates; 148 clock gates after the cut into parts of 64
   * - Global route (estimate)
     - -0.059
     - +0.042 (fast)
     - no overflow; 391 balance and lift buffers; the 4 trunks and 92 upper clock nets on Metal5 and
       TopMetal1, every trunk with a TopMetal1 guide
   * - Detailed route
     - -0.111
     - -0.055 (func, fast)
     - 0 router violations after 12 iterations, 30 antenna violations, 3 slew misses
   * - ECO (every mode and corner)
     - +0.040
     - +0.079 (func, fast)
     - 312 cells changed (3 slow drivers buffered, 77 small buffers set to buf_4), 579 nets rerouted,
       0 router violations, 0 antenna violations after 2 rounds, 3 slew misses
   * - Electrical stage
     - +0.130
     - +0.101 (func, fast)
     - 16 cells changed, 2 load pins and 1 driver buffered, 32 nets rerouted, 0 router violations,
       0 antenna violations, no slew, capacitance or fanout miss
   * - Last rounds 1 and 2
     -
     -
     - round 1 repaired hold from -0.038 ns (3 cells, 6 nets rerouted, 0 router violations); round 2
       found no hold or slew miss and kept the layout

The ECO left the worst func path at +0.040 ns: lane 2's sample register into its multiplier, whose last
gate, an sg13g2_xnor2_1 with no larger size in the kit, drove 60 fF of wire to the capture flop at
0.796 ns of transition, just under the 0.8 ns bar of the slow-driver step, and the flop's setup time
rose to 0.526 ns with it.
The electrical stage buffered that load pin for its slew, and the path ended at +0.130 ns.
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
   func     slow  clk_core  clk       rise    6775    2.128    2.670   0.542     0.297     2.967  PASS
   func     slow  clk_adc   adc_clk   fall     307    1.794    1.961   0.167     0.246     2.207  PASS
   func     slow  clk_spi   spi_sclk  rise      67    0.739    0.753   0.014     0.297     1.050  PASS
   shift    slow  clk_core  clk       fall    2375    2.887    3.191   0.304     0.246     3.438  PASS
   shift    slow  clk_core  clk       rise    4774    2.276    2.670   0.394     0.297     2.967  PASS
   capture  slow  clk_core  clk       fall    2375    2.887    3.191   0.304     0.246     3.438  PASS
   capture  slow  clk_core  clk       rise    4774    2.276    2.670   0.394     0.297     2.967  PASS
   bist     slow  clk_core  clk       rise    6775    2.128    2.670   0.542     0.297     2.967  PASS
   bist     slow  clk_adc   adc_clk   fall     307    1.794    1.961   0.167     0.246     2.207  PASS
   bist     slow  clk_spi   spi_sclk  rise      67    0.739    0.753   0.014     0.297     1.050  PASS
   func     fast  clk_core  clk       rise    6775    0.903    1.137   0.234     0.121     1.258  PASS
   func     fast  clk_adc   adc_clk   fall     307    0.742    0.808   0.067     0.100     0.909  PASS
   func     fast  clk_spi   spi_sclk  rise      67    0.312    0.322   0.009     0.121     0.443  PASS
   shift    fast  clk_core  clk       fall    2375    1.215    1.401   0.187     0.100     1.502  PASS
   shift    fast  clk_core  clk       rise    4774    1.004    1.137   0.133     0.121     1.258  PASS
   capture  fast  clk_core  clk       fall    2375    1.215    1.401   0.187     0.100     1.502  PASS
   capture  fast  clk_core  clk       rise    4774    1.004    1.137   0.133     0.121     1.258  PASS
   bist     fast  clk_core  clk       rise    6775    0.903    1.137   0.234     0.121     1.258  PASS
   bist     fast  clk_adc   adc_clk   fall     307    0.742    0.808   0.067     0.100     0.909  PASS
   bist     fast  clk_spi   spi_sclk  rise      67    0.312    0.322   0.009     0.121     0.443  PASS

   mode     corner   pins  worst ns   over   pad in ns   pad out ns   gate out ns  worst pin                                    verdict
   func     slow   10683     0.217      0       0.531        0.217         0.147  u_pad_clk/p2c (sg13g2_IOPadIn)               PASS
   shift    slow   10677     0.217      0       0.531        0.217         0.147  u_pad_clk/p2c (sg13g2_IOPadIn)               PASS
   capture  slow   10677     0.217      0       0.531        0.217         0.147  u_pad_clk/p2c (sg13g2_IOPadIn)               PASS
   bist     slow   10683     0.217      0       0.531        0.217         0.147  u_pad_clk/p2c (sg13g2_IOPadIn)               PASS
   func     fast   10683     0.156      0       0.219        0.091         0.065  u_core/u_crt/clock_trunk_end_g07315/A (sg13g2_buf_16) PASS
   shift    fast   10677     0.156      0       0.219        0.091         0.065  u_core/u_crt/clock_trunk_end_g07315/A (sg13g2_buf_16) PASS
   capture  fast   10677     0.156      0       0.219        0.091         0.065  u_core/u_crt/clock_trunk_end_g07315/A (sg13g2_buf_16) PASS
   bist     fast   10683     0.156      0       0.219        0.091         0.065  u_core/u_crt/clock_trunk_end_g07315/A (sg13g2_buf_16) PASS
   PASS check_clocks

The worst clock-path transition is 0.217 ns at the slow corner, at the clk pad output; G0's trunk end,
0.525 ns on trial 3, is now under it, and the adc_clk pad output (0.257 ns on release 1.4, 0.299 ns on
trial 3) no longer leads the column.
From global route to the final layout insertion fell by 0.07 to 0.17 ns, func skew grew from 0.476 to
0.542 ns and the rising edge of shift and capture from 0.333 to 0.394 ns, and the falling edge from 0.229
to 0.304 ns: within the 0.6 ns limit, and within the 0.1 ns of growth that the global route's aim of
0.50 ns leaves below it.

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
     - die 5,143,824 um2; crossings 18 of 18 items with the 6 lockup latches; goals 5 of 5 (core power
       34.886 mW, power 55.087 mW, cell area 945,413 um2, die area, 16 equalizer cycles per chip)
   * - bench, gatesim, mutants
     - pass
     - 17 of 17, 24 of 24, mutants 90% and 80%
   * - routing (opens, shorts, rules), antenna, drc, lvs, parasitics
     - pass
     - no router violation, no antenna violation, DRC 3 of 3 items, LVS 25 of 25 items
   * - slack
     - pass
     - setup +0.130 ns (``setup_slack_ns`` 0.1303, func and bist at the slow corner), hold +0.101 ns
       (``hold_slack_ns`` 0.1007, func, shift and capture at the fast corner), 84 of 84 items
   * - clocks
     - pass
     - clock pin slew at most 79.7 ps against 150 ps; port register skew 0.488 ns within its bound
   * - electrical
     - pass
     - 37 of 37 items
   * - power, ir
     - pass
     - 55.09 mW at the typical corner in the window (clock network 12.26 mW); drop 3.195 mV, 0.266%
       (VSS; VDD 0.229%), against 1.6%
   * - routing top_layer
     - open ('tool:' row)
     - the 60 TopMetal2 bond pads counted as signal nets above TopMetal1

The command's own lines, without its notes (the build folder's path shortened to ``build``):

.. code-block:: text

   signoff 1.6d: demod_chip (block, ihp-sg13g2); logs in build/signoff/demod_chip
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  bench        17 of 17 items passed, 74 s
   PASS  grid         11 of 11 items passed, 79 s
   PASS  crossings    18 of 18 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  electrical   37 of 37 items passed, 92 s
   PASS  corners      18 of 18 items passed, 95 s
   PASS  slack        84 of 84 items passed, 101 s
   PASS  constrained  33 of 33 items passed, 151 s
   PASS  clocks       32 of 32 items passed, 151 s
   PASS  sdc          44 of 44 items passed, 151 s
   PASS  exceptions   3 of 3 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  power        5 of 5 items passed, 486 s
   OPEN  routing      5 of 6 items passed, 500 s
   PASS  macros       19 of 19 items passed, 505 s
   PASS  ir           2 of 2 items passed, 577 s
   PASS  gatesim      24 of 24 items passed, 583 s
   PASS  rtl          6 of 6 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 665 s
   PASS  lvs          25 of 25 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 2046 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_eq_cycles_per_chip=16 synth_cells=46986 die_area_um2=5.1438e+06 core_area_um2=2.3785e+06 cell_area_um2=9.4541e+05 wire_length_um=3.772e+06 power_mw=55.087 period_ns=8.333 setup_slack_ns=0.13033 hold_slack_ns=0.10065 timed_endpoints=86392 exceptions=21 excepted_endpoints=27532 max_delays_ns=8 multicycles=9 core_power_mw=34.886
   SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The last line: ``SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable:
frozen, rebuilt, levels, faults, record``.
``signoff run signoff/demod_chip.toml --release``, run afterwards on the same build in its own
``--out`` folder, ended ``SIGNOFF FAIL demod_chip (not signed off): 29 passed; failed: routing; not
applicable: frozen, rebuilt, levels, faults``: the release bars fail every open item, and the routing
'tool:' row is the only one; its record check passed 18 of 18 items.

.. list-table:: Worst setup and hold of each mode at the sign-off (slack check)
   :header-rows: 1

   * - Mode
     - Setup, slow corner
     - Hold, fast corner
   * - func
     - +0.130 ns, lane 2's sample[5] into its multiplier's rows_q[14]
     - +0.101 ns, the correlator's result_i[3] into A_DIN[51] of tap bank 0
   * - shift
     - +5.618 ns, spi_mosi into the SPI frame address
     - +0.101 ns, the code start's start_frame_x[2] into the correlator's base_state[27] (scan input)
   * - capture
     - +5.618 ns, as shift
     - +0.101 ns, as shift
   * - bist
     - +0.130 ns, as func
     - +0.101 ns, as func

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
     - 8 chains of 890 to 891 flops, 6 lockup latches, every chain shifts as many cycles as it has flops,
       1,854 shift cycles; load, capture and unload with ``scan_en`` changed at 30 ns passes in every
       chain
   * - ir-shift
     - pass
     - VDD 1.45 mV (0.121%), VSS 1.79 mV (0.149%) at 40.7 mW
   * - clocks
     - pass
     - above
   * - tm2
     - pass
     - 229 wide parts, 0 violating pairs
   * - hold-buffers
     - pass
     - 1,047 cells, 1.81% of standard-cell area
   * - utilization
     - pass
     - 0.5266 against 0.52 within 0.015
   * - reset-x
     - pass
     - 0 of 52 signals unknown after the chip reset, on the RTL and on the netlist

Figures against release 1.4 and trial 0
---------------------------------------

Power is the power check's in the data window (383,113 to 1,169,490 ns of the workload run) at the
typical corner; release 1.4 and trial 0 are the window runs of the power recovery record on their
databases, in their own ``--out`` folders.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Trial 0
     - Release 1.5
   * - ``power_mw`` (goal at most 71.312)
     - 71.046
     - 71.312
     - 55.087
   * - core power (goal at most 43.44)
     - 50.849
     - 51.115
     - 34.886 (68.2% of trial 0)
   * - clock, sequential, combinational (mW)
     - 19.292, 22.207, 9.350
     - 19.434, 22.208, 9.473
     - 12.265, 14.071, 8.550
   * - macro, pad (mW)
     - 14.804, 5.393
     - 14.804, 5.393
     - 14.809, 5.391
   * - ``ir_drop_pct``, functional, in the window
     - 0.304
     - 0.309
     - 0.266
   * - ``cell_area_um2`` (goal at most 956,029)
     - 956,029
     - 957,340 (``--only placement`` on its final database, five digits)
     - 945,413
   * - setup, hold at the sign-off
     - +0.106, +0.100 ns
     - +0.075, +0.100 ns (flow, electrical stage)
     - +0.130, +0.101 ns
   * - detailed route, iterations to a clean route; ECO router violations left
     - 30; 14
     - 13; 0
     - 12; 0
   * - clock insertion, skew (func) and worst clock-path transition, slow corner
     - 3.100, 0.471, 0.257 ns
     - not run on the final layout
     - 3.191, 0.542, 0.217 ns
   * - hold buffers
     - 1,009 cells, 1.72%
     - 978 cells
     - 1,047 cells, 1.81%
   * - shift-workload power and IR drop (VDD, VSS)
     - 42.3 mW; 0.127%, 0.117%
     - not run
     - 40.7 mW; 0.121%, 0.149%

.. list-table:: Power by class in the window (mW; scripts/power_breakdown.py on each power/instances.tsv)
   :header-rows: 1

   * - Class
     - Release 1.4
     - Trial 0
     - Release 1.5
   * - SRAM macros
     - 14.804
     - 14.804
     - 14.809
   * - Pads
     - 5.393
     - 5.393
     - 5.391
   * - Clock tree buffers
     - 13.901 (1,138)
     - 13.933
     - 9.405 (1,211)
   * - Clock balance, delay and lift buffers
     - 5.185 (244)
     - 5.295 (249)
     - 2.523 (395)
   * - Clock gates and muxes
     - 0.203 (106)
     - 0.203
     - 0.335 (154)
   * - Flop and latch clock pins behind a gate
     - 2.007 (3,250)
     - 2.008
     - 4.583 (5,332)
   * - Flop and latch clock pins with no gate
     - 20.199 (3,869)
     - 20.200
     - 9.489 (1,799)
   * - Flow buffers (repair and fanout)
     - 3.691 (7,026)
     - 3.811 (7,099)
     - 3.293 (6,862)
   * - Hold buffers
     - 0.072 (1,009)
     - 0.074 (978)
     - 0.066 (1,047)
   * - Other logic
     - 5.587
     - 5.589
     - 5.191
   * - Total
     - 71.046
     - 71.312
     - 55.087

Cell counts are in brackets where the breakdown of that run gave them; two buffers on clock nets that
are neither tree nor balance buffers (0.002 mW) are in no row.

.. list-table:: Power by unit in the window (mW)
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Trial 0
     - Release 1.5
   * - Equalizer (about 9.0 mW of it SRAM)
     - 30.688
     - 30.758
     - 27.835
   * - Pilot loops (2.63 mW SRAM)
     - 15.389
     - 15.459
     - 9.755
   * - Despreader (3.17 mW SRAM)
     - 6.407
     - 6.470
     - 5.529
   * - Front end
     - 5.726
     - 5.781
     - 3.788
   * - Register file
     - 4.655
     - 4.650
     - 0.409
   * - Formatter
     - 1.320
     - 1.318
     - 1.375
   * - Clock and reset, BIST
     - 1.468
     - 1.482
     - 1.005
   * - Pad ring
     - 5.393
     - 5.393
     - 5.391

The saving of 16.2 mW against trial 0 is in the clock network: the flops with no gate fell from 20.2 to
9.5 mW and the clock tree and balance buffers from 19.2 to 11.9 mW, while the gated flops rose from 2.0 to
4.6 mW. The SRAMs and pads are as before, since no macro pin was changed.

First build (0e734f6)
---------------------

``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` ran without a stop from a clean clone of 0e734f6
with an empty build folder from 15:48 to 17:27.
Its global route had the figures of trial 12 of the power recovery to the last digit.
The sign-off command ended ``SIGNOFF FAIL demod_chip (not signed off): 27 passed; failed: crossings;
open: routing``, with 17 of 18 crossing items:

.. code-block:: text

   fail reset/rst_n: rst_n to u_core.u_crt.u_core_reset.stage1: stage 1 of 2 (u_core.u_crt.u_core_reset.stage1)
   must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_1, u_core.u_crt.u_core_reset.stage2

The scan stitching had put the core reset synchronizer's first stage last in chain 3's run of G3, ahead
of the lockup latch into clk_spi, since the adc clock wrapper's new place had moved the placement.
Everything else passed: setup +0.240 ns, hold +0.100 ns, power 55.327 mW with 35.127 mW of core power,
cell area 947,445 um2, IR drop 0.243%, and every script step of ``make signoff`` (check_clocks with func
skew 0.531 ns and a worst clock-path transition of 0.217 ns).
The stitching now swaps such a first stage with the nearest flop before it of its own run outside a
synchronizer (commit 43a3ea8), which on the placement of the first build gives chain 3 the order
..., stage1, stage2, tap_coef_i[12], latch, and the release build above is that commit.
The change moves the placement, so the two builds differ after global placement.

Open items and weaknesses
-------------------------

- Routing top_layer stays open under its 'tool:' row, and the shift-workload IR drop under its own
  'tool:' row with scripts/check_ir_shift.tcl standing in; both were run again in this release run with
  the same result.
- The ECO alone ended at +0.040 ns of setup, under its 0.1 ns margin, and the electrical stage's load-pin
  buffer brought the one path to +0.130 ns (Flow figures above).
- Func skew grew to 0.542 ns from 0.476 ns at global route, within the 0.6 ns limit.
- Mutant survivors of this run: 10, 20 and 30 (all draws) and 92, 97, 102 and 103 (control draws); the
  90% and 80% figures pass. Survivor 20 holds the enable of the symbol buffer's read gate at 1, which
  changes power and not function, so the locked bench cannot catch it.
- The guard that the scan stitching fix adds (a stitch error if a lockup latch still follows a first
  stage) has not been seen to fail; the sign-off's crossing check, which failed the first build, is what
  covers the rule.

Release 1.7
===========

Release 1.7 is commit 1a94eb9, revision A with two functional repairs in the RTL and the spare pool of
release 1.6.
``make signoff SIGNOFF_ARGS=--record`` ran without a stop from a clean clone of 1a94eb9 with an empty
build folder (a link to a new folder under /var/cache), at the 12 threads that the Makefile pins, from
19:03 to 21:09.
The sign-off command ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its 'tool:'
pending row (the 60 TopMetal2 bond pads), as in releases 1.1 to 1.6.
The goals of release 1.5 pass: core power 35.149 mW against at most 43.44 mW, ``power_mw`` 55.350
against at most 71.312, and ``cell_area_um2`` 954,608 against at most 956,029.
Setup is +0.106 ns and hold +0.100 ns, at or above the 0.1 ns margins in every mode and corner.
Of the script steps after the sign-off command, the clock check fails: the rising edge of clk_core has
0.659 ns of skew in func and bist at the slow corner, against 0.6 ns.
The BIST and scan simulations on the final netlist, the shift-workload IR drop, TopMetal2 spacing, hold
buffers, utilization, the reset check and the new slip cases at 54 taps pass.
``make signoff`` ends with ``ci: 10 passed, 2 failed``, the sign-off command, which only SIGNOFF PASS
passes, and the clocks step.
The lock check passes.

The defects
-----------

A large negative CHIP_SLIP lost a block.
Each chip of a negative slip took a label two above the previous one, so the 256 labels of a block could
pass in 128 chips, about 4,000 cycles, while the transform and read-out take about 4,700 and the
correlation pass at 54 taps about 7,200.
The transform starts only from idle and the pass only when the previous one has ended, so a block that
ended during the previous block's work was never transformed or correlated, and its buffer was written
while the transform still held it.
With CHIP_SLIP -128 written about five chips before block 2 ends, at 32 taps, block 3 had no packet, the
next packet carried block 4's chips under number 3, and the correlator, ``buffer_overrun`` and
``transform_overlap`` assertions fired.
At 54 taps a slip of -30 was enough to lose block 3's pass.

Now a chip skips a label only when none of the 31 labelled chips before it skipped (specification,
Chips, labels and slip), so a block spans at least 248 chips, 7,598 cycles with ``adc_clk`` 2% fast.
In the pl unit bench at 54 taps the pass ends 231 chip periods after the block's end and the last
write-back of an update 234, against the 243 chip periods of the shortest block (specification,
Derived limits).
A slip of -128 now takes about 4,100 chips, 16 blocks, to be used up.
The counter takes five flops in ``fe_control``.

A CARRIER_GAIN write just after a pilot applied the previous block's step.
The carrier loop compared its shift count with the live KP_SHIFT and KI_SHIFT in each of the 32 cycles
after the pilot, so a write that lowered a shift below the count already reached matched no cycle.
The loop now holds both fields from the pilot (ten flops).
The update's block modulo divided by the live UPDATE_CTRL.INTERVAL over eight cycles, the same exposure;
the interval and UPDATE_ENABLE are now held from the pass start (six flops).
No other unit reads a register field over a multi-cycle computation: the timing loop takes SHIFT and the
correlator CURSOR once, the update takes MU_SHIFT and AVG_SHIFT once, and a write to SCR_CODE or SCR_PHASE
restarts the code start computation.

Tests before and after
----------------------

The new tests were run on the RTL of release 1.6 (commit ad2db9d) and on the repaired RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.6 RTL
     - Repaired RTL
   * - ``max_slip`` case in the ``overflow`` run, 32 taps (-128 written with ``adc_clk`` held before
       sample 1526, loops and an update every block)
     - ``pl_correlator.sv:472`` assertion; run on past it, ``transform_overlap`` once and
       ``buffer_overrun`` 7 times, 22 of 23 packets, 2,619 of 3,168 checks failed
     - 23 packets numbered 0 to 22, 2,967 bytes equal to the model, 336 signs, UPDATE_LATE 0
   * - ``make bench-taps54`` (slip, long_slip and max_slip at 54 taps, ``adc_clk`` nominal and 2% fast)
     - slip passes, long_slip and max_slip stop on the ``pl_correlator.sv:472`` assertion at both rates
     - 6 of 6 pass
   * - ``test_controls`` in the ``pilot`` run, CARRIER_GAIN written in each cycle from 4 before to 33
       after a pilot, INTERVAL in each cycle from 5 before to 12 after the decision
     - 10 of 180 checks failed, for example ``block 28, gain written at pilot +14: frequency step -13,
       expected -1 (KI_SHIFT 18) or -8 (KI_SHIFT 13), block 27's step being -13``, and ``block 21:
       INTERVAL 2 to 6 at decision +0, no update though both call one``
     - 180 checks pass, new gain up to the landing at -1 and old gain from 0 on
       (``nnnnoooooooooooooooooooooooooooooooooo``), the update run at each landing where both intervals
       call one and at none where neither does

The model's self-test gains a check of the skip spacing, which fails with ``--fault skip_spacing`` (the
old rule).
Every case was generated again; only long_slip (now 20 blocks, its muted gap covering the spread slip),
slip and the new max_slip changed in content.
The front end unit bench's checker follows the new rule.

The layout
----------

The flow, constraints, outline, clock plan, spare pool and thread count are those of release 1.6.
The new RTL changes the synthesis, so every stage from placement on differs from release 1.6, and the
clusters of the pool stand where the spares stage found free sites on the new placement:

.. code-block:: text

   cluster         x_um      y_um group cells  area_um2
   grid_0_0       693.0     829.1 G0       34     471.7
   grid_0_1       702.8    1491.3 G3       34     471.7
   grid_1_0      1135.7     793.5 G0       34     471.7
   grid_1_1      1133.2    1452.2 G3       34     471.7
   grid_2_0      1612.0     753.7 G2       34     471.7
   grid_2_1      1634.4    1415.3 G1       34     471.7
   rf_1           773.7    1657.7 G3       34     471.7
   rf_2          1094.6    1473.1 G3       34     471.7
   spi_1          930.0    1649.2 G3       34     471.7
   reset_1       1224.6     426.5 G3       34     471.7
   pool: 10 clusters, 340 cells, 4717.4 um2 before the tree's gate buffers
   farthest standard cell from a cluster: u_core/u_crt/u_group_clock.u_inv at (364.8, 1903.2) um, 654 um

The mix and the count by type are those of release 1.6.
Revision B's plan (specification, Revision B and the metal-only ECO) binds its change to the spares of
release 1.6, so its patches and digests stay at commit ad2db9d.

.. list-table:: Flow figures
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Other
   * - Clock tree
     - -0.048 (estimate)
     - +0.049 (fast, estimate)
     -
   * - Global route (estimate)
     - -0.069
     - +0.004 (fast)
     - no overflow
   * - Detailed route
     - -0.260
     - -0.006 (func, fast)
     - 0 router violations after 9 iterations, 26 antenna violations before the ECO
   * - ECO (every mode and corner)
     - +0.126
     - +0.100 (func, fast)
     - 379 cells changed, 723 nets rerouted, 0 router violations, 0 antenna violations after 1 round
   * - Electrical stage
     - +0.106
     - +0.100 (func, fast)
     - 17 cells changed, 8 load pins buffered, 34 nets rerouted, 0 router violations, 0 antenna
       violations
   * - Last rounds 1 and 2
     -
     -
     - no setup, hold or slew miss, layout kept

Stage times: synthesis to placement 549 s, spares 48 s, clock tree 191 s, global route 548 s, detailed
route 916 s, ECO 668 s, electrical stage 686 s, finishing, GDS and views 229 s; layout 3,839 s in all,
with a CI run and a gate-level bench run of the trial beside it for the first 25 minutes.

A trial of the same flow on the uncommitted repair, in its own build folder, reached the same figures at
every stage from the global route on (setup +0.106 ns and hold +0.100 ns after the electrical stage), and
its partial sign-off read ``cell_area_um2`` 954,610, ``power_mw`` 55.35 and ``core_power_mw`` 35.149 before
the release run started.

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     lines 95.339 %, branches 93.34 %
   PASS  mutants      86.667 % (at least 85), 26 of 30 caught; control 75 % (at least 70), 15 of 20 caught
   PASS  gatesim      24 of 24 items passed, 852 s
   PASS  lvs          25 of 25 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 2943 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=9.5461e+05 wire_length_um=3.7848e+06 power_mw=55.35 period_ns=8.333
   setup_slack_ns=0.10558 hold_slack_ns=0.10043 ... core_power_mw=35.149
   SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt,
   levels, faults, record

The worst setup path, +0.106 ns, runs from ``u_core/u_eq/u_lane_1/sample[7]`` to the lane's multiplier row
register, where an ``sg13g2_xnor2_1``, the kit's only size, drives 55 fF at 0.73 ns of slew.
The worst setup and hold path of each mode after the electrical stage is in runs/final_paths/.
Functional IR drop is 0.239% on VDD (2.87 mV) and 0.212% on VSS, and clock pin slew at most 87.7 ps.

The mutant draw has two new survivors, 29 (``read_waiting`` inverted in ``of_top``) and 99
(``read_ready`` stuck at 1).
Both sit in the output formatter's wait for the symbol buffer port, which a packet needs only where its
reads meet the next block's write bursts.
With blocks of at least 248 chips a packet of 2,060 cycles ends long before the next block's read-out
writes, so no run from the pins reaches that wait, and the bench's runs show no idle slot.
The output formatter's unit bench drives the wait (701 reads delayed by writes).
The other survivors, 10, 20, 30, 92, 97, 102 and 103, are those of release 1.6.

Clocks on the final layout
--------------------------

The clocks step of ``make signoff`` (scripts/check_clocks.tcl, ``spare clock gates timed as enabled: 10``):

.. code-block:: text

   mode     corner clock     pad       edge    pins   min ns   max ns skew ns driver ns   edge ns  verdict
   func     slow  clk_core  clk       rise    6826    2.303    2.962   0.659     0.297     3.260  FAIL skew
   func     slow  clk_adc   adc_clk   fall     307    1.772    1.922   0.151     0.246     2.169  PASS
   func     slow  clk_spi   spi_sclk  rise      67    0.749    0.763   0.013     0.297     1.060  PASS
   shift    slow  clk_core  clk       fall    2396    3.063    3.400   0.337     0.246     3.646  PASS
   shift    slow  clk_core  clk       rise    4804    2.480    2.962   0.482     0.297     3.260  PASS
   bist     slow  clk_core  clk       rise    6826    2.303    2.962   0.659     0.297     3.260  FAIL skew
   func     fast  clk_core  clk       rise    6826    0.972    1.302   0.331     0.121     1.424  PASS
   shift    fast  clk_core  clk       fall    2396    1.284    1.486   0.202     0.100     1.587  PASS
   shift    fast  clk_core  clk       rise    4804    1.062    1.303   0.240     0.121     1.424  PASS

   mode     corner   pins  worst ns   over   pad in ns   pad out ns   gate out ns  worst pin
   func     slow   10797     0.216      0       0.531        0.216         0.147  u_pad_clk/p2c (sg13g2_IOPadIn)
   func     fast   10797     0.140      0       0.219        0.091         0.065  clock_delay_g29582/A (sg13g2_buf_16)
     func slow clk_core rise: skew 0.659 ns over 0.6 ns
     bist slow clk_core rise: skew 0.659 ns over 0.6 ns
   FAIL check_clocks: 2 findings, see build/checks/clocks/report.txt

The arrivals of every clk_core sink in func at the slow corner, listed from the same check with its
sorted list written out, show eight early sinks and a plain distribution above them:

.. code-block:: text

   2.3031 u_core/u_crt/datapath_run$_DFF_PN0_/CLK
   2.3040 u_core/u_rf/nco_write$_DFF_PN0_/CLK
   2.3046 u_core/u_rf/status_update_late$_DFF_PN0_/CLK
   2.3048 u_core/u_rf/status_eq_overrun$_DFF_PN0_/CLK
   2.3086 u_core/u_rf/scr_write$_DFF_PN0_/CLK
   2.3089 u_core/u_rf/bist_start$_DFF_PN0_/CLK
   2.3103 u_core/u_rf/tap_request$_DFF_PN0_/CLK
   2.3124 u_core/u_rf/slip_write$_DFF_PN0_/CLK
   2.3591 u_core/u_of/u_port.queued_block[2]$_DFFE_PN0P_/CLK
   ...
   2.9468 u_core/u_pl/u_arithmetic.staged_r_q[6]$_DFF_PN0_/CLK
   2.9599 u_core/u_pl/g_engine[0].u_engine.gradient_i[7]$_DFF_PN0_/CLK
   2.9623 u_core/u_pl/g_engine[0].u_engine.gradient_i[5]$_DFF_PN0_/CLK

Each of the eight early flops hangs alone on a near-sink ``sg13g2_buf_8`` of the tree
(``u_core/u_crt/datapath_run`` on ``clock_near_g38547``, ``u_core/u_rf/nco_write`` on ``clock_near_g38546``).
The latest sinks are 0.246 ns later than in release 1.6 (2.962 against 2.716 ns), and the eight lie
about 0.06 ns below the 0.6 ns window under them.
The 14 symbol port flops at 2.359 to 2.361 ns lie 1 to 3 ps below it as well.
In shift the eight belong to the falling tree, whose skew is 0.337 ns, so only func and bist miss.
The step was not run on the trial before the release, which is how the miss reached the release run.
The miss stands in signoff/pending under ``check_clocks``; the fix, a delay on those branches on the
routed database or a tree build that balances single-sink near buffers against the latest sink, is not
built.
Release 1.8 fixes it by a step of the ECO stage on the routed database (runs/release_1.8.rst).

Script steps
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Release 1.6
   * - BIST on the final netlist
     - 9 of 9 macros pass
     - 9 of 9
   * - Scan simulation on the final netlist
     - 8 chains of 893 to 894 flops (7,145), 6 lockup latches, 1,860 shift cycles, load, capture and
       unload pass
     - 890 to 891 flops (7,124)
   * - Shift-workload IR drop
     - VDD 0.124% (1.49 mV), VSS 0.121% (1.46 mV) at 42.2 mW
     - 0.128% and 0.133% at 41.0 mW
   * - Clocks
     - fails, skew 0.659 ns in func and bist, slow corner
     - passes, skew 0.506 ns
   * - TopMetal2 spacing, utilization, reset check
     - pass (0 violating pairs, 0.5276, 0 of 52 signals unknown)
     - pass
   * - Hold buffers
     - 1,138 cells, 1.95% of cell area
     - 1,095 cells, 1.88%
   * - Slip cases at 54 taps (``make bench-taps54``)
     - 6 of 6 pass, 190 s
     - not run

The flop count grew by 21: five for the skip spacing, ten for the held carrier gains and six for the
held interval and enable.
Cell area grew by 909 um2 against release 1.6, power fell by 0.50 mW (55.35 against 55.85 mW) and core
power by 0.51 mW.

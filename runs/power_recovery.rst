Power recovery
==============

Release 1.4 (commit 383223d) draws 61.75 mW at the typical corner over the whole workload run, 19.18 mW of
it in the clock network.
This record takes the functional power of the core down at the same function, clock and outline, and
gives the window, the baseline, the trial estimate and each trial with its cause and result.

Power window
------------

The power check counted the whole workload run, of which the first 316 us is register set-up over SPI
with the datapath held in reset and the clock running.
It now counts the data phase alone (``power.from_ns`` and ``power.to_ns`` in the sign-off configuration).
The times come from a run of the testbench on the RTL with a bound monitor, outside the repository, that
printed the release of the ADC reset and the last symbol byte.

.. list-table::
   :header-rows: 1

   * - Event
     - Time (ns)
   * - ADC reset released (CTRL write)
     - 316,446.147
   * - Window start, one block (8,000 cycles) later
     - 383,113
   * - Last symbol byte (``sym_valid`` at the rising edge of ``sym_clk``)
     - 1,169,489.385
   * - Window end
     - 1,169,490
   * - Run end
     - 1,181,692.944

``workload_ns`` is 786,377 in the window.
On the release 1.4 database the window raises the figure from 61.75 to 71.05 mW, and the functional IR
drop from 0.276% to 0.304% (``signoff run --only power,ir``, run on the release 1.4 build folder with the
window added to its configuration).

Baseline
--------

Trial 0 is commit 6c6c2b6, the main branch as it stood, built through the electrical stage at 12 threads
from the clock tree database of release 1.4 (the stages before the global route have the same inputs, so
their databases are those of release 1.4).
It differs from release 1.4 only in the global route's TopMetal1 capacity (half its tracks, less 10%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Trial 0
   * - Detailed route, iterations to a clean route
     - 30 (4,694 s)
     - 13 (1,930 s)
   * - ECO, router violations left
     - 14
     - 0
   * - Setup at the slow corner after the electrical stage
     - +0.106 ns
     - +0.075 ns (func)
   * - Hold after the electrical stage
     - +0.100 ns
     - +0.100 ns (func and shift, fast)
   * - ``power_mw`` in the window
     - 71.046
     - 71.312
   * - core power (``power_mw - macro_power_mw - pad_power_mw``)
     - 50.849
     - 51.115
   * - clock, sequential, combinational (mW)
     - 19.292, 22.207, 9.350
     - 19.434, 22.208, 9.473
   * - ``ir_drop_pct``
     - 0.304
     - 0.309

The core power goal is 85% of trial 0's 51.115 mW, 43.44 mW, with ``power_mw`` at most 71.312 and cell
area at most 956,029 um2 (goals in the sign-off configuration).

The breakdown sums the power check's ``power/instances.tsv`` by class and unit
(``scripts/power_breakdown.py``, which traces each flop's clock pin back to a clock gate or to its group's
clock mux in the final netlist).

.. list-table:: Trial 0 in the window, by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Release 1.4
     - Trial 0
   * - SRAM macros (four tap banks, two input chip buffers, two despreading buffers, symbol buffer)
     - 9
     - 14.804
     - 14.804
   * - Pads
     - 74
     - 5.393
     - 5.393
   * - Clock tree buffers
     - 1,138
     - 13.901
     - 13.933
   * - Clock balance buffers
     - 244 and 249
     - 5.185
     - 5.295
   * - Clock gates and muxes
     - 106
     - 0.203
     - 0.203
   * - Flops and latches behind a clock gate
     - 3,250
     - 2.007
     - 2.008
   * - Flops and latches with no clock gate
     - 3,869
     - 20.199
     - 20.200
   * - Flow buffers (repair and fanout)
     - 7,026 and 7,099
     - 3.691
     - 3.811
   * - Hold buffers
     - 1,009 and 978
     - 0.072
     - 0.074
   * - Other logic
     - 39,216
     - 5.587
     - 5.589

.. list-table:: Trial 0 in the window, by unit (mW)
   :header-rows: 1

   * - Unit
     - Total
     - Flops with no gate
     - Clock tree and balance buffers
   * - Equalizer
     - 30.758 (8.988 of it SRAM)
     - 8.708
     - 5.895
   * - Pilot loops
     - 15.459 (2.633 SRAM)
     - 5.067
     - 5.988
   * - Despreader
     - 6.470 (3.170 SRAM)
     - 0.969
     - 1.564
   * - Front end
     - 5.781
     - 2.028
     - 1.895
   * - Register file
     - 4.650
     - 2.428
     - 2.222
   * - Formatter
     - 1.318 (0.012 SRAM)
     - 0.672
     - 0.546
   * - Clock and reset, BIST
     - 1.482
     - 0.327
     - 1.120
   * - Pad ring
     - 5.393
     - 
     - 

An ungated flop draws about 5.2 uW in the window, most of it the internal power of its clock pin, and its
leaf clock net about 1.2 uW more, while a flop behind a closed gate draws 0.2 to 0.6 uW.
A balance buffer (sg13g2_buf_16, fanout 1) draws about 21 uW, of which 17.5 uW is its own internal
power at 120 MHz.
These two lines are 25.5 of the 51.1 mW of core power and are where the trials start.

Trial estimate
--------------

The power check needs detailed routes and the final netlist, so each trial is judged by an estimate of
its own, ``scripts/power_estimate.py`` (``make power-estimate``), and by its difference from the same
estimate on trial 0.
The estimate writes the netlist of a stage database, runs the locked testbench's workload on it in
Verilator with cell models written from the typical Liberty and no delays, and keeps the activity of the
window as SAIF.
OpenROAD then reads the database, the typical Liberty and the func constraints, estimates parasitics
from the global route's guides, reads the SAIF and reports power at the typical corner.
The run must end with BENCH PASS and annotate at least 95% of the pins.
Glitches are not counted, as in the power check.

On trial 0 the estimate reads 72.414 mW at global route against 71.312 mW from the power check on the
final layout, and 72.136 mW on the global route of release 1.4 against 71.046 mW.
A build takes about 21 minutes and the rest about 3.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Expected, written before the build
     - Estimate at global route (mW)
     - Clocks at global route, slow corner
     - Kept
   * - 0
     - none (main as it stood)
     - 
     - 72.414
     - func skew 0.397 ns, worst tree pin 0.294 ns
     - baseline
   * - 1a
     - leaf buffers sg13g2_buf_4 in place of buf_8, and balance buffers ahead of a branch buf_4 in place
       of buf_16
     - about 2.4 mW from 477 ungated leaves and about 3.7 mW from 245 balance buffers
     - not run
     - func skew 0.541 ns (aim 0.50), 593 balance buffers
     - no
   * - 1
     - balance buffers ahead of a branch buf_4, the first one ahead of a far load a buf_16
     - about 3.7 mW
     - 68.797 (-3.617)
     - func skew 0.388 ns, worst tree pin 0.227 ns, 36 buf_16 and 154 buf_4 for 249 buf_16
     - yes
   * - 2
     - ``repair_timing -recover_power 100`` in the ECO after the setup repair, on trial 0's route
     - under 1 mW from the 9.4 mW of flow buffers and other logic
     - not run
     - ECO estimate: setup TNS -16.67 ns for -0.142 ns, 117 slew misses for 31
     - no, stopped before its route
   * - 3
     - clock gates on the registers that load only under a condition (specification, clock structure
       section), with trial 1
     - about 10.6 mW from about 2,070 flops behind new gates, with trial 1's 3.7 mW
     - 55.807 (-16.607)
     - func skew 0.456 ns, shift rising skew 0.557 ns (aim 0.50), insertion 3.427 ns (aim 3.45)
     - yes
   * - 4
     - a buffer beside each driver over 0.8 ns of transition on a path under the setup margin, in the
       ECO, on trial 0's route
     - setup from -0.040 ns to the 0.1 ns margin after the ECO
     - not run (13 buffers)
     - ECO: setup +0.118 ns, hold +0.079 ns (fast), no router or antenna violation
     - yes
   * - 5
     - balance buffers ahead of a branch to the nearest whole buffer rather than truncated, on trial 3's
       clock tree
     - within-group skew of G2 from 0.37 ns towards 0.25 ns
     - not run
     - func skew 0.597 ns, insertion 3.533 ns (over 3.5), 352 balance buffers
     - no
   * - 6
     - a second balance pass on the routes of the first, on trial 3's clock tree
     - the rest of the within-group skew of G2 (0.37 ns)
     - not run
     - no buffer added: every branch was within one buffer of its latest sibling
     - no
   * - 7
     - trial 4's slow-driver buffers again in the electrical stage, on trial 3's ECO
     - trial 3's func setup from +0.085 ns to the 0.1 ns margin
     - not run
     - 2 buffers; setup +0.074 ns on the same lane 2 multiplier path
     - no
   * - 8
     - the trunks routed again with the upper clock nets taken off, before those go back, on trial 3's
       clock tree
     - G0's trunk back on TopMetal1, its end input under 0.30 ns
     - not run
     - G0's trunk end input 0.618 ns (trial 3: 0.968 ns), still off TopMetal1; three gaps over
     - no
   * - 9
     - the trunk rule at default width and spacing on TopMetal1, and trial 8's order, on trial 3's
       placement
     - G0's trunk on TopMetal1, its end input under 0.30 ns
     - not run
     - G0's trunk end input 0.284 ns; adc_clk pad output 0.328 ns (over 0.30); func skew 0.486 ns
     - yes
   * - 10
     - the adc clock wrapper in the nearest free rows to its pad, with trial 9, placed again at 8 threads
     - adc_clk pad output under 0.25 ns
     - not run
     - pad output under the limit; G2 spread 0.434 ns; shift rising skew 0.624 ns (over 0.6); setup
       -0.140 ns
     - yes
   * - 11
     - every branch lifted from the top down to its tree's latest sink, after the group balance, on
       trial 10's clock tree
     - G2's spread from 0.43 ns towards one buffer (0.12 ns) and the leaf net's own spread
     - not run
     - 145 buffers; G2 spread 0.299 ns, setup +0.018 ns, func skew 0.593 ns (G1 and G3 0.41 ns below G0
       and G2), check_clocks passes
     - in trial 12
   * - 12
     - the lift of trial 11 ahead of the group balance, and the group balance on a full timing
     - G1 and G3 0.15 to 0.25 ns below G0 and G2, func skew under 0.50 ns
     - 56.142 (-16.272)
     - func skew 0.477 ns, shift rising 0.425 ns and falling 0.264 ns, insertion at most 3.468 ns,
       clock-path transition at most 0.287 ns, setup +0.019 ns; check_clocks passes
     - yes
   * - 13
     - sg13g2_buf_1 and buf_2 on paths within 0.05 ns of the setup margin set to buf_4 in the ECO, ahead
       of its setup repair, on trial 3's route
     - trial 3's setup after the ECO (+0.082 ns) to the 0.1 ns margin
     - not run
     - 33 buffers; ECO setup +0.090 ns, on a pilot arithmetic path through a nand2_1 and an a22oi_1 at
       1.2 to 1.3 ns of transition
     - in trial 15
   * - 14
     - trial 13 with trial 4's slow-driver step also taking paths within 0.05 ns of the margin
     - the paths of trial 13
     - not run
     - 4 drivers, 32 buffers; ECO setup +0.083 ns, on a lane 1 multiplier path through five buf_1
     - in trial 15
   * - 15
     - trial 14 with the sizing taking paths within 0.2 ns of the margin
     - the paths of trial 14
     - not run
     - 73 buffers; ECO setup +0.092 ns, on a lane 1 multiplier path whose capture clock is 0.228 ns
       early (0.203 ns of it returned as reconvergence pessimism); hold 0.089 ns (fast) before the
       electrical stage
     - yes

Trial 1a.
A buf_4 leaf is more sensitive to its cluster's wire than a buf_8, so the leaves spread further apart and
the global route balanced them with 593 buffers.
Func skew reached 0.541 ns against the 0.50 ns aim at global route, and setup -0.177 ns against
-0.031 ns, so the leaves stay buf_8.

Trial 1.
A balance buffer drives one input over a short wire, and a buf_16 draws 17.5 uW of internal power at
120 MHz there against 4.3 uW for a buf_4, while its 17 fF input loads the buffer ahead of it.
The estimate fell by 3.617 mW, 3.433 mW of it in the balance buffers (5.375 to 1.942 mW) and 0.176 mW in
the tree buffers that drove them.
Setup at global route read -0.133 ns against -0.031 ns, which the ECO repairs.
Confirmed on a routed build: see trial 3.

Trial 2.
``repair_timing -recover_power 100 -setup_margin 0.1`` resized 2,169 cells of trial 0's routed layout.
On the ECO's own estimate the worst setup stayed at -0.142 ns but the total went from -0.142 to
-16.67 ns, with 117 slew misses against 31, so it sized paths down past the margin in the modes loaded
together.
The stage was stopped before its route, and no power was measured.

Trial 3.
The breakdown of trial 0 gives 20.2 mW to 3,869 flops whose clock no gate covers, 3,747 of them on the
core clock.
The registers of each group that loads only under a condition were found in the RTL, and the duty of
each enable in the window was counted in a run of the locked testbench with a bound monitor, which also
flagged any change of a register while its enable was low, in all 12 bench runs.
Rows with a saving of 0.05 to 2.4 mW each were built, 2,080 register bits behind 27 gate instances in 16
modules (50 gate copies after the clock tree stage's cut into parts of 64), and
five rows worth 0.82 mW in all were left out (specification, clock structure section).
The estimate fell by 16.607 mW against trial 0: the ungated flops from 20.224 to 9.514 mW, the clock
tree buffers from 14.540 to 10.216 mW and the balance buffers from 5.375 to 2.112 mW, while the gated
flops rose from 2.022 to 4.385 mW and the gates from 0.177 to 0.315 mW.
Core power on the estimate is 35.63 mW against 52.24 mW for trial 0, or 68%.
G2 is now six levels tall, so the other groups get a balance buffer at their trunk ends, and insertion
rose by about 0.2 ns.
Setup at global route read -0.059 ns and hold -0.011 ns (fast).
The layout went on through the detailed route (8 iterations, 1,615 s, setup -0.221 ns) to the ECO with
trial 4 and the electrical stage, and ``signoff run --only power,ir``, ``--only placement`` and
``make check-clocks`` ran on its final database.

.. list-table:: Trial 3 on its routed layout, against trial 0
   :header-rows: 1

   * - Figure
     - Trial 0
     - Trial 3
   * - ``power_mw`` in the window
     - 71.312
     - 55.008
   * - core power (goal at most 43.44)
     - 51.115
     - 34.807 (68.1%)
   * - clock, sequential, combinational (mW)
     - 19.434, 22.208, 9.473
     - 12.083, 14.055, 8.668
   * - ungated flops, gated flops (mW)
     - 20.200, 2.008
     - 9.481, 4.573
   * - clock tree buffers, balance buffers (mW)
     - 13.933, 5.295
     - 9.694, 2.048
   * - ``ir_drop_pct``
     - 0.309
     - 0.231
   * - cell area (goal at most 956,029 um2)
     - 
     - 947,819 um2
   * - setup after the ECO, after the electrical stage
     - -0.040, +0.075 ns
     - +0.082, +0.085 ns
   * - hold after the electrical stage
     - +0.100 ns
     - +0.100 ns
   * - check_clocks, slow corner
     - not run on the final layout
     - insertion at most 3.306 ns, skew at most 0.577 ns, clock-path transition 0.525 ns (fails)

The power figures confirm the estimate: 16.304 mW less on the routed layout against 16.607 mW less at
global route.
Two figures miss, so trial 3 is not released.
The input of G0's trunk end has 0.525 ns of transition at the slow corner against the 0.30 ns limit
(0.968 ns at global route, where ``make check-clocks-gr`` fails on it as well).
G0's trunk runs from the northwest corner to the group's centre, and its north-south run takes a
TopMetal1 gap between two straps.
The new gate copies add long clock nets that the global route also keeps on Metal5 and TopMetal1, and
the strap gap report counts three gaps with more clock nets than fit, one of them holding the trunk and
nine default-width clock nets where six fit, so the trunk left TopMetal1.
In the global route's guides G0's trunk runs east on Metal5 along the north edge to that gap at 687 to
721 um and then zigzags south on Metal4 for about 300 um, where on trial 1 it ran south on TopMetal1 in
the gap at 359 to 381 um, which on trial 3 another trunk took.
Func setup ends at +0.085 ns, under the 0.1 ns margin, on a path from lane 2's sample register into its
multiplier, whose capture clock arrives 0.317 ns before its launch clock.
After the ECO the worst path (+0.082 ns) ran from the arithmetic's job slot to its multiplier, whose
gated capture clock arrived 0.475 ns before the ungated launch clock, through a nand2_1 and an a22oi_1
with 1.2 to 1.3 ns of transition.

Trial 4.
The worst func path of trial 0 after the electrical stage (+0.075 ns) runs from the BIST's expected word
to tap bank 0's error flop through a nand4_1, an a221oi_1 and a nand4_1 that drive long wires with 1.0
to 2.5 ns of transition, and the kit has no larger size of those cells.
The ECO's setup repair left them, so 13 drivers over 0.8 ns on paths under the margin got an
sg13g2_buf_8 beside them ahead of it.
Setup after the ECO rose from -0.040 to +0.118 ns, with no router violation and no antenna violation.

Trial 5.
Rounding the number of buffers to the nearest added up to half a buffer of delay at each level, and the
latest sink of each net is what the level above balances to, so the overshoot grew towards the top:
352 balance buffers for 260, func skew 0.597 ns and insertion 3.533 ns.

Trial 6.
The second pass, timed on the routes of the first, added no buffer, since every branch was already
within one buffer of its latest sibling.
G2's spread of 0.37 ns therefore builds up over its six levels, each within a buffer, and a balance by
branch cannot take it out.

Trial 7.
The slow-driver step in the electrical stage buffered two drivers, and the worst path, from lane 2's
sample register into its multiplier, ended at +0.074 ns against +0.085 ns without it, so setup under the
margin is not a matter of slow nets on trial 3.
Both of trial 3's paths under the margin have their capture clock 0.3 to 0.5 ns before their launch
clock, which is the within-group spread of trial 6.

Trial 8.
With the upper clock nets off, the rerouted G0 trunk still took no TopMetal1 guide and ran on Metal4
and Metal5, so the gaps' other nets are not the whole cause: the trunk's rule at twice the width and
spacing may not fit the TopMetal1 capacity that the global route now gives (half the tracks, less 10%)
in the gaps on its way, while on trial 1 it fitted the west gap.
Its end input fell from 0.968 to 0.618 ns at global route, still over the limit, so the change was not
kept.

Trials 9 to 15 mend the two misses of trial 3 and change no power line of the breakdown on purpose;
their aims were set before each build and are written here after them.
Trials 9 to 12 ran the clock tree and global route stages at 8 threads, trials 13 to 15 the ECO stage
at 6 threads on trial 3's routed database.

Trial 9.
The global route costs a wire under a rule by its width and spacing in tracks, so the trunk rule at
twice the width and spacing took three TopMetal1 tracks of 2.28 um, while a gcell column of TopMetal1
keeps one or two once the global route holds back half the tracks for the spacing.
TopMetal1 at default width has a thirtieth of Metal5's resistance, so the rule now keeps TopMetal1 at
default width and spacing and doubles only Metal2 to Metal5.
With trial 8's order (trunks first, with the upper clock nets off) every trunk took a TopMetal1 guide
and G0's trunk end input fell from 0.968 to 0.284 ns at global route.
Three strap gaps, none of them a trunk's, hold one default-width clock net more than the report counts
as fitting (two on trial 12), where the global route itself had no overflow.
The check then failed on the adc_clk pad output, 0.328 ns at global route, which was 0.299 ns on trial
3's routed layout against the 0.30 ns limit.

Trial 10.
The adc clock wrapper stood at 70% of the core width, about 430 um of wire from its pad, which lies
under the input chip buffers on the south edge.
It now stands in the first free rows east of those buffers, about 150 um away, and the pad output read
0.234 ns at global route on trial 12.
Moving it changes the placement, which ran again at 8 threads.
On that layout G2's sinks spread over 0.434 ns (tree 1.462 to 1.896 ns at the slow corner), and the
rising edge of shift and capture reached 0.624 ns of skew, over the 0.6 ns limit.
The earliest G2 sinks were six correlator and chip buffer flops under one leaf buffer, 0.10 ns before
their siblings' latest and so less than one balance buffer early at their own level.

Trial 11.
Each tree is lifted from the top down: every branch whose latest sink is 0.12 ns or more before the
tree's latest sink gets buffers ahead of it at the highest level where it is early.
A first version read the arrivals again between insertions and put 2,398 buffers into G0 before it was
stopped; the arrivals are now read once on a full timing, and each buffer counts 0.12 ns for every sink
below it.
145 buffers lifted the six trees (68 in G2); setup at global route rose from -0.140 to +0.018 ns and
check_clocks passed, but func skew was 0.593 ns, since G1 and G3 ended 0.41 ns below G0 and G2.
Their group balance had read the latest sinks after the branch balance with no full timing between.

Trial 12.
The lift now comes before the group balance, which reads the latest sinks on a full timing.
G1 and G3 end 0.19 to 0.27 ns below G0 and G2, func skew is 0.477 ns, and the clock figures at global
route are in the table below, from ``make check-clocks-gr``.
The estimate at global route reads 56.142 mW, 0.335 mW over trial 3's 55.807 mW (clock 13.067 against
12.675 mW, with 413 balance and lift buffers against 260), and 35.967 mW of core power.
The release build's global route has the same figures to the last digit as trial 12's, whose placement
ran at 8 threads where the release ran at 12.

.. list-table:: Clocks at global route, slow corner (check_clocks on the global route)
   :header-rows: 1

   * - Figure
     - Trial 3
     - Trial 12
   * - func skew (clk_core)
     - 0.456 ns
     - 0.477 ns
   * - shift and capture skew, rising and falling edge
     - 0.557 and 0.257 ns
     - 0.425 and 0.264 ns
   * - largest insertion from the pad input
     - 3.427 ns
     - 3.468 ns
   * - worst clock-path transition
     - 0.968 ns (G0's trunk end)
     - 0.287 ns (an adc balance buffer)
   * - adc_clk pad output
     - 
     - 0.234 ns
   * - setup, hold (fast) at the end of the stage
     - -0.059, -0.011 ns
     - +0.019, +0.051 ns

Trials 13 to 15.
Setup after the ECO stayed under the 0.1 ns margin on trial 3's route because the worst paths pass
trees of buf_1 and buf_2 behind single registers (five buf_1 in series on one lane 1 path) that the
setup repair leaves, and because their capture clocks are early.
Setting buf_1 and buf_2 on the paths within 0.2 ns of the margin to buf_4 took the ECO from +0.082 to
+0.092 ns; the rest is the capture clock, which trial 12 lifts.
The slow-driver step of trial 4 also takes the paths within 0.05 ns of the margin now.

Release
-------

Trials 9, 10, 12 and 15 went onto the main branch with trial 3 (commit 0e734f6).
A first ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that commit failed the sign-off's
crossing check on the core reset synchronizer, whose first stage the scan stitching had put ahead of a
lockup latch; with the stitching fixed (commit 43a3ea8) the second ended with SIGNOFF OPEN and only the
routing 'tool:' row open, and is release 1.5 (runs/release_1.5.rst): 55.087 mW in the window, 34.886 mW
of core power (68.2% of trial 0's 51.115 mW), 945,413 um2 of cells, setup +0.130 ns and hold +0.101 ns,
and check_clocks passes.

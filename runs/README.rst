Runs
====

One line for each run that decided something.
WNS and TNS are setup at the slow corner, hold the worst hold slack over the corners that the run timed,
overflow the global-route overflow, and area the standard-cell area.
The records below give the cause, the fix and the figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 663,318
     - first_synthesis.rst
   * - first placement
     - detailed placement
     - +0.398
     - 0
     - not timed
     - 20
     - not run
     - 694,413 synthesized, 57.4% placed utilization
     - placement_first.rst
   * - first clock tree
     - clock tree, func mode
     - +0.333
     - 0
     - +0.048 (fast)
     - 
     - not run
     - 
     - clock_tree_first.rst
   * - first global route
     - global route, stopped by GRT-0116
     - 
     - 
     - 
     - one column over by a track
     - not run
     - 
     - clock_tree_first.rst
   * - fence run 1, global route
     - global route, stopped by the timing gate
     - -2.386
     - -78.1
     - -0.324 (fast)
     - 0
     - not run
     - 
     - global_route_fences.rst
   * - fence run 2, front end fenced
     - global route
     - 
     - 
     - 
     - 3,010
     - not run
     - 
     - global_route_fences.rst
   * - fence run 3, global route
     - global route
     - -4.572
     - -601.5
     - -1.060 (fast)
     - 0
     - not run
     - 
     - global_route_fences.rst
   * - fence run 3, detailed route
     - detailed route, antenna rounds off
     - -4.689
     - -1,850.4
     - -0.362 (fast)
     - 0
     - 0 router violations, 54 antenna
     - 
     - global_route_fences.rst
   * - first sign-off
     - GDS, make signoff
     - -5.545
     - -678.6
     - -1.079 (shift)
     - 0
     - see record
     - 
     - signoff_first.rst
   * - pocket split, global route
     - global route, stopped by the timing gate
     - -1.001
     - -5.8
     - -0.021 (fast)
     - 0
     - not run
     - 
     - signoff_second.rst
   * - stacked input chip buffers
     - clock tree, DPL-0036
     - 
     - 
     - 
     - 
     - not run
     - 
     - signoff_second.rst
   * - crossing buffers
     - global route, left out
     - -7.608 before repair
     - 
     - -1.440 (slow)
     - 19 cells, two-dimensional
     - not run
     - 
     - signoff_second.rst
   * - strip split, global route
     - global route
     - -0.085
     - -0.2
     - -0.043 (fast)
     - 0
     - not run
     - 
     - signoff_second.rst
   * - strip split, detailed route
     - detailed route, antenna rounds off
     - -2.089
     - -111.6
     - -0.076 (fast)
     - 0
     - 0 router violations, 26 antenna
     - 
     - signoff_second.rst
   * - second sign-off
     - GDS, make signoff, ECO left off
     - -2.924
     - -302.2 (func, slow)
     - -0.074 (shift)
     - 0
     - clean
     - 981,720 (cell_area_um2 of the command)
     - signoff_second.rst
   * - first ECO in every mode, global route (pilot register stage, platform wire values)
     - global route
     - -0.332
     - -1.3
     - -0.051 (fast)
     - 0
     - not run
     - 
     - estimate_correlation.rst
   * - same run, detailed route
     - detailed route, extraction per corner
     - -1.777
     - -21.2
     - -1.401 (shift, slow)
     - 0
     - 0 router violations, 26 antenna
     - 
     - estimate_correlation.rst
   * - same run, ECO
     - ECO with hold and setup repair in func, shift and capture
     - -0.934
     - -2.7
     - -0.067 (fast)
     - 0
     - 0 router violations, 0 antenna; the command found 5 clock nets open, 12 DRC markers on them
     - 1,024,100 (cell_area_um2 of the command)
     - estimate_correlation.rst
   * - fitted wire values, global route
     - global route
     - -0.115
     - -0.2
     - +0.051 (fast)
     - 0
     - not run
     - 
     - estimate_correlation.rst
   * - despreader fence, clock tree with fitted values and 250 um spacing
     - global route, one overflow
     - -7.324 before repair
     - 
     - -0.599 (fast)
     - 1
     - not run
     - 
     - clock_trials.rst
   * - clock tree without latency balancing
     - clock tree, stopped
     - 
     - 
     - 
     - 
     - not run
     - 
     - clock_trials.rst
   * - third sign-off, make signoff (first attempt at release 1.0)
     - GDS, ECO applied, sign-off command
     - -0.719
     - -2.0 (func, slow)
     - -0.198 (func, fast)
     - 0
     - 8 markers on 5 open clock nets
     - 1,026,400 (cell_area_um2 of the command)
     - signoff_third.rst
   * - ECO with the clock feeds routed anew, sized repair buffers and clock sink buffers, on the third
       sign-off's routed database
     - ECO
     - +0.012
     - 0
     - +0.082 (func, fast)
     - 0
     - 0 router violations, 0 antenna; 33 slew and capacitance misses
     - 
     - eco_rounds.rst
   * - electrical stage on that ECO, load pin buffers
     - second ECO round
     - +0.009
     - 0
     - +0.100 (fast)
     - 0
     - 0 router violations, 0 antenna; 7 slew and capacitance misses
     - 
     - eco_rounds.rst
   * - electrical stage with driver buffers as well, first left out
     - second ECO round
     - +0.008
     - 0
     - -0.020 (func, fast)
     - 0
     - 0 router violations, 0 antenna; 2 slew misses
     - 
     - eco_rounds.rst
   * - electrical stage with driver buffers and last rounds on the new extraction, on the release
       build's ECO database (trial)
     - second ECO round, sign-off electrical and slack checks
     - +0.008
     - 0
     - +0.093 (func, fast)
     - 0
     - 0 router violations, 0 antenna; no slew, capacitance or fanout miss
     - 
     - eco_rounds.rst
   * - release 1.0, make signoff
     - GDS, ECO and electrical stage applied, sign-off command
     - +0.009
     - 0
     - +0.100 (fast)
     - 0
     - clean, LVS clean
     - 1,027,284 (cell_area_um2 of the command)
     - release_1.0.rst
   * - release 1.0, uninterrupted make signoff at ee785f9
     - GDS, ECO and electrical stage applied, sign-off command
     - +0.009
     - 0
     - +0.100 (fast)
     - 0
     - clean, LVS clean
     - 1,027,284 (cell_area_um2 of the command)
     - release_1.0.rst
   * - release 1.1, make signoff without a stop
     - GDS, ECO, electrical stage and its last rounds applied, sign-off command
     - +0.008
     - 0
     - +0.093 (fast)
     - 0
     - clean, LVS clean; no slew, capacitance or fanout miss
     - 1,027,415 (cell_area_um2 of the command)
     - release_1.1.rst
   * - clock trees by level, attempts 1 to 13, on the placement of a rebuild of release 1.1
     - clock tree and global route, 4 threads
     - -0.131 (attempt 11)
     - -0.689
     - +0.042 (fast)
     - 0
     - not routed
     - 
     - clock_trials.rst
   * - release 1.2, make signoff without a stop (group trees by level)
     - GDS, ECO, electrical stage and its last rounds applied, sign-off command
     - +0.131
     - 0
     - +0.020 (fast)
     - 0
     - clean, LVS clean; no slew, capacitance or fanout miss
     - 956,642 (cell_area_um2 of the command)
     - release_1.2.rst
   * - lockup latches at every tree crossing, on the pdn database of release 1.2
     - detailed placement and scan shift simulation, 2 threads
     - -0.022 (func, ideal clocks)
     - -0.028
     - not timed
     - not routed
     - not run
     - 1,423,189 design area with macros (report_design_area)
     - lockup_latches.rst
   * - release 1.2 databases, clock check with the 0.30 ns clock-path limit
     - final layout and global route, check only
     - 
     - 
     - 
     - 
     - not run
     - 
     - clock_slew_limit.rst
   * - electrical stage with its last rounds repairing hold to the 0.1 ns margin, on the release 1.2
       ECO database (trial, 4 threads)
     - second ECO round and its last rounds
     - +0.131
     - 0
     - +0.101 (fast)
     - 0
     - 0 router violations, 0 antenna; no slew, capacitance or fanout miss
     - 2 hold buffers more than release 1.2
     - electrical_hold_margin.rst
   * - clock trees with upper nets on Metal5 and TopMetal1 and mux feeds, attempts 14 to 17
     - clock tree and global route, 4 and 8 threads
     - -0.182 (attempt 17)
     - -0.354
     - +0.041 (fast)
     - 0 (attempt 14 after 150 extra iterations)
     - not routed
     - 
     - clock_trials.rst
   * - scan load, capture and unload with scan_en changed 30 ns and 10 ns after the rising edge, on the
       placement of the clock trial build
     - scan simulation only
     - 
     - 
     - 
     - 
     - not run
     - 
     - scan_capture.rst
   * - release 1.3, make signoff without a stop (clock structure of attempt 17, lockup latches at every
       tree crossing, clock-path limit, hold to its margin)
     - GDS, ECO, electrical stage and its last rounds, sign-off command
     - +0.082
     - 0
     - +0.100 (fast)
     - 0
     - clean, LVS clean; no slew, capacitance or fanout miss
     - 955,868 (cell_area_um2 of the command)
     - release_1.3.rst
   * - first balance buffer of a far load halfway to it, attempt 19
     - global route, 8 threads
     - -0.086
     - -0.118
     - +0.033 (fast)
     - 0
     - not routed
     - 
     - clock_trials.rst
   * - release 1.4, make signoff without a stop (release 1.3 with the balance buffers of attempt 19)
     - GDS, ECO, electrical stage and its last rounds, sign-off command, every script step
     - +0.106
     - 0
     - +0.100 (fast)
     - 0
     - clean, LVS clean; no slew, capacitance or fanout miss
     - 956,029 (cell_area_um2 of the command)
     - release_1.4.rst
   * - global route with TopMetal1 at half its tracks, attempt 20, on the release 1.4 placement
     - detailed route, 3 threads
     - -0.425 (detailed route)
     - -1.012
     - -0.033 (fast)
     - 0 (21 extra iterations)
     - 0 router violations after 13 iterations
     - 
     - clock_trials.rst
   * - power recovery trial 0: main before the work (TopMetal1 at half its tracks), from the release 1.4
       clock tree
     - electrical stage and finishing, 12 threads; power and ir checks in the data window
     - +0.075
     - 0
     - +0.100 (fast)
     - 0
     - 0 router violations after 13 iterations and after the ECO
     - 
     - power_recovery.rst
   * - power recovery trial 1: buf_4 balance buffers, on trial 0's clock tree
     - global route, 4 threads, power estimate
     - -0.133
     - -0.150
     - +0.050 (fast)
     - 0
     - not routed
     - 
     - power_recovery.rst
   * - power recovery trial 3: clock gates on 2,080 register bits with trial 1, from synthesis
     - electrical stage and finishing, 12 threads; power, ir, placement and check_clocks on the final layout
     - +0.085
     - 0
     - +0.100 (fast)
     - 0
     - 0 router violations after 8 iterations and after the ECO
     - 947,819 (cell_area_um2 of the command)
     - power_recovery.rst
   * - power recovery trial 4: slow drivers buffered in the ECO, on trial 0's route
     - ECO, 4 threads
     - +0.118
     - 0
     - +0.079 (fast)
     - 0
     - 0 router violations
     - 
     - power_recovery.rst
   * - power recovery trial 12: trunk rule on TopMetal1 at default width, adc clock wrapper beside its
       pad, top-down lift of early clock branches, with trial 3
     - global route, 8 threads, check_clocks on the global route, power estimate
     - +0.019
     - 0
     - +0.051 (fast)
     - 0
     - not routed
     - 
     - power_recovery.rst
   * - power recovery trial 15: small buffers on near-critical paths set to buf_4 in the ECO, on trial 3's
       route
     - ECO, 6 threads
     - +0.092
     - 0
     - +0.089 (fast)
     - 0
     - 0 router violations
     - 
     - power_recovery.rst
   * - release 1.5 first build, make signoff without a stop at 0e734f6
     - GDS, sign-off command (SIGNOFF FAIL on crossings), every script step
     - +0.240
     - 0
     - +0.100 (fast)
     - 0
     - clean, LVS clean; crossings failed on the core reset synchronizer ahead of a lockup latch
     - 947,445 (cell_area_um2 of the command)
     - release_1.5.rst
   * - release 1.5, make signoff without a stop at 43a3ea8 (the first build with the scan stitching fix)
     - GDS, ECO, electrical stage and its last rounds, sign-off command, every script step
     - +0.130
     - 0
     - +0.101 (fast)
     - 0
     - clean, LVS clean; no slew, capacitance or fanout miss; power 55.09 mW, core 34.89 mW
     - 945,413 (cell_area_um2 of the command)
     - release_1.5.rst
   * - spare pool trial 1, nine clusters of the first mix on release 1.5's placement, 8 and 12 threads
     - GDS, sign-off command (SIGNOFF FAIL: a tie cell and its net shared a name; setup)
     - -0.147
     - -1.107
     - +0.100 (fast)
     - 0
     - not reached (the netlist checks stopped on the name); with the nets renamed, structure, equiv, crossings and parasitics passed
     - 
     - spare_pool.rst
   * - spare pool trial 2, ten clusters of the sized mix, 3 and 12 threads
     - final database, project clock check (pass)
     - +0.294
     - 0
     - +0.100 (fast)
     - 0
     - not run
     - 
     - spare_pool.rst
   * - release 1.6, make signoff without a stop at ed6d2f0 (revision A with the spare pool)
     - GDS, ECO, electrical stage and its last rounds, base digest, sign-off command, every script step
     - +0.294
     - 0
     - +0.100 (fast)
     - 0
     - clean, LVS clean; no slew, capacitance or fanout miss; power 55.85 mW, core 35.65 mW
     - 953,699 (cell_area_um2 of the command)
     - release_1.6.rst
   * - repaired RTL trial, make gds on the uncommitted repair of the slip spacing and the held controls, 12
       threads, with the sign-off's timing, layout and goal checks (the bench not run)
     - final database, sign-off command in part
     - +0.106
     - 0
     - +0.100 (fast)
     - 0
     - not run; power 55.35 mW, core 35.15 mW
     - 954,610 (cell_area_um2 of the command)
     - release_1.7.rst
   * - release 1.7, make signoff without a stop at 1a94eb9 (revision A with the repaired RTL and the spare
       pool)
     - GDS, ECO, electrical stage and its last rounds, base digest, sign-off command, every script step;
       the clock check fails on func skew (0.659 ns)
     - +0.106
     - 0
     - +0.100 (fast)
     - 0
     - clean, LVS clean; no slew, capacitance or fanout miss; power 55.35 mW, core 35.15 mW
     - 954,608 (cell_area_um2 of the command)
     - release_1.7.rst
   * - clock skew trial, the ECO stage's buffers ahead of early func branches (uncommitted), stages from
       the ECO on in a copy of release 1.7's build folder, 12 threads
     - final database, GDS, views, project clock check (pass, func skew 0.523 ns)
     - +0.105
     - 0
     - +0.100 (fast)
     - 0
     - not run
     - 
     - release_1.8.rst
   * - release 1.8, make signoff without a stop at 4c46fc3 (revision A, release 1.7's RTL, the ECO stage's
       buffers ahead of early func branches)
     - GDS, ECO, electrical stage and its last rounds, base digest, sign-off command, every script step
     - +0.105
     - 0
     - +0.100 (fast)
     - 0
     - clean, LVS clean; no slew, capacitance or fanout miss; power 55.38 mW, core 35.18 mW
     - 954,797 (cell_area_um2 of the command)
     - release_1.8.rst

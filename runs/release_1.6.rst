Release 1.6
===========

Release 1.6 is commit ed6d2f0, revision A with a pool of spare cells in its base layers.
``make signoff SIGNOFF_ARGS=--record`` ran without a stop from a clean clone of ed6d2f0 with an empty
build folder (a link to a new folder under /var/cache), at the 12 threads that the Makefile now pins,
from 22:00 to 00:13.
The sign-off command ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its
'tool:' pending row (the 60 TopMetal2 bond pads), as in releases 1.1 to 1.5.
The goals of release 1.5 pass: core power 35.654 mW against at most 43.44 mW, ``power_mw`` 55.854
against at most 71.312, and ``cell_area_um2`` 953,699 against at most 956,029.
Setup is +0.294 ns and hold +0.100 ns, at or above the 0.1 ns margins in every mode and corner.
Every script step of ``make signoff`` after the sign-off command passed: check_clocks (insertion, skew
and clock-path transition in func, shift, capture and bist at both corners, with the 10 spare gates timed
as enabled), the BIST and scan simulations on the final netlist, the shift-workload IR drop at 41.0 mW,
TopMetal2 spacing, hold buffers, utilization and the reset check.
``make signoff`` itself ends with ``ci: 10 passed, 1 failed``, the failed step being the sign-off
command, since only SIGNOFF PASS passes it; the base digest is the new step.
The lock check passes, and the bench is unchanged.

What changed from release 1.5
-----------------------------

The RTL, bench, constraints, outline and clock plan are those of release 1.5, and the flow is the same up
to detailed placement, whose database is equal to release 1.5's (the DEF components of both have the same
digest).

- A spares stage between detailed placement and the clock tree puts ten clusters of spare cells on the
  placement (specification, Spare cells), found by query: six on a grid of 3 by 2 tiles, two in the
  register file, one in the SPI slave and one at the reset synchronizers.
- The tree builds each spare gate as every clock gate, with a buffer beside it, and never splits one.
- The flow, its clock reports and the project's clock check time the spare gates with a case of 1 on
  GATE, so that the clock balance and the skew figures include the spare flops.
- Spares but the flops and gates stay dont_touch through the ECO rounds, which lift every dont_touch for
  their antenna repair.
- The electrical stage's last rounds repair setup under the 0.1 ns margin as well as hold and slew.
- The Makefile pins the thread count at 12, and make signoff writes digests of the base
  (scripts/base_digest.py) after the layout.

The trials that set the mix, the groups, the case on the spare gates and the names of the tie nets are in
runs/spare_pool.rst.

The pool
--------

The spares report of the stage (build/flow/reports/spares.txt):

.. code-block:: text

   cluster         x_um      y_um group cells  area_um2
   grid_0_0       671.5     850.0 G0       34     471.7
   grid_0_1       702.6    1459.1 G0       34     471.7
   grid_1_0      1134.1     794.2 G0       34     471.7
   grid_1_1      1134.3    1454.2 G3       34     471.7
   grid_2_0      1609.4     751.8 G2       34     471.7
   grid_2_1      1635.1    1414.3 G1       34     471.7
   rf_1          1003.3    1460.8 G3       34     471.7
   rf_2           819.5    1654.2 G3       34     471.7
   spi_1          915.3    1653.5 G3       34     471.7
   reset_1       1223.6     390.6 G3       34     471.7
   pool: 10 clusters, 340 cells, 4717.4 um2 before the tree's gate buffers
   farthest standard cell from a cluster: u_core/u_crt/u_group_clock.u_inv at (364.8, 1903.2) um, 704 um

.. list-table:: Spare cells by type
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_sdfrbpq_1``
     - 30
   * - ``sg13g2_slgcp_1``
     - 10
   * - ``sg13g2_inv_1``
     - 60
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 20 and 30
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 30 and 10
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 20 and 10
   * - ``sg13g2_mux2_1``, ``sg13g2_buf_4``
     - 10 each
   * - ``sg13g2_antennanp``
     - 20
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 70 and 10
   * - Gate buffers of the tree
     - 9 ``sg13g2_buf_8`` beside 9 gates; ``spare_grid_1_1_gate`` drives a ``sg13g2_buf_16`` and two
       ``sg13g2_buf_8``, since its flops stand on both sides of a macro strip's west edge

The pool takes 4,717.4 um2 and its gate buffers 305 um2, 5,022 um2 in all.
On the final database 300 spare cells are dont_touch, every spare but the 30 flops and 10 gates.
The picture of the units (runs/pictures/units.png, drawn by ``make unit-picture`` from this build's final
DEF) rings each cluster in the colour of the spare cells.

The pool's own power in the power check, summed over the instances named ``spare_*`` in
power/instances.tsv, is 0.0181 mW, all of it the internal power of the 10 gates' clock pins, with
0.05 uW of leakage; the buffers below the gates draw under 0.1 uW, since the gates are shut.
The estimate before the build was 1.75 uW a gate at the clock pin and about 3.5 uW for its branch,
about 0.05 mW in all; the clock pins read 1.81 uW a gate, and the branch is counted with the tree
buffers that drive it.
Core power rose by 0.768 mW against release 1.5, of which the clock balance and lift buffers are
0.662 mW (484 cells against 395): the tree on the changed placement put G2's latest sink 0.1 ns later at
global route (3.143 ns against 3.047 ns on the pool's first trial, runs/spare_pool.rst), and the lift
brings every early branch up to it.

Digests of the base
-------------------

``make base-digest`` wrote build/flow/results/demod_chip/base_digests.txt: one digest of the DEF
components with their places, and one for each GDS layer and datatype over its shapes and the placements
of every cell that reaches it.
Its 59 lines are kept as eco/base_digests.txt, which make signoff of the metal-only ECO compares the
rebuilt base with before the ECO starts. The first lines:

.. code-block:: text

   components 142294 6b63800a55fa8422a4d02f78d3a55c4653bd41a2eb038a0d540ce018d9d7f627
   layer 1/0 144066 9148c3c2cdf1b72e202a10451c1d40cb949ca0957e2d1e0e8ec5771b28f3fe85
   layer 1/22 18296 83cd607d1967368df37e8b8ccbe0add8bac54f19a8e6ac0266184ace0e52c56b

How it was built
----------------

A clean clone of ed6d2f0, a build folder that started empty, 12 threads, started at 22:00 with no stop
and no change to the checkout.
Stage times: synthesis to placement 219 s, spares 21 s, clock tree 105 s, global route 497 s, detailed
route 1,011 s, ECO 1,188 s, electrical stage 723 s, finishing, GDS and views 240 s; layout 4,008 s in all.
The base digest took 96 s.
The sign-off command took 3,206 s; its DRC ran for 3,194 s and its LVS for 1,798 s beside the other checks.
The script steps took 42 s (BIST), 255 s (scan simulation), 305 s (shift IR drop), 73 s (clocks) and
17 s (TopMetal2 spacing, hold buffers, utilization and the reset check).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS (ns)
     - Other
   * - Clock tree
     - +0.049 (estimate)
     - +0.050 (fast, estimate)
     -
   * - Global route (estimate)
     - -0.305
     - +0.048 (fast)
     - no overflow; 478 balance and lift buffers; the 4 trunks and 96 upper clock nets on Metal5 and
       TopMetal1
   * - Detailed route
     - -0.220
     - -0.042 (func, fast)
     - 0 router violations after 12 iterations, 18 slew, capacitance and fanout misses
   * - ECO (every mode and corner)
     - +0.293
     - +0.084 (func, fast)
     - 390 cells changed, 741 nets rerouted, 0 router violations, 0 antenna violations after 2 rounds
   * - Electrical stage
     - +0.294
     - +0.100 (func, fast)
     - 11 cells changed, 4 load pins buffered, 21 nets rerouted, 0 router violations, 0 antenna
       violations
   * - Last rounds 1 and 2
     -
     -
     - round 1 repaired hold from +0.099 ns (1 cell, 2 nets rerouted, 0 router violations); round 2 found
       no setup, hold or slew miss and kept the layout

The global route's -0.305 ns was a 7 ns carry chain of the pilot loop's update arithmetic whose launch
clock rose with G2's latest sink; the ECO stage repaired it, and the layout's figures equal those of the
pool's second trial to the last digit from the global route on.

Clocks on the final layout
--------------------------

The clocks step of ``make signoff`` (scripts/check_clocks.tcl on the final database and its extraction,
``spare clock gates timed as enabled: 10``):

.. code-block:: text

   mode     corner clock     pad       edge    pins   min ns   max ns skew ns driver ns   edge ns  verdict
   func     slow  clk_core  clk       rise    6805    2.210    2.716   0.506     0.297     3.014  PASS
   func     slow  clk_adc   adc_clk   fall     307    1.792    1.952   0.160     0.246     2.199  PASS
   func     slow  clk_spi   spi_sclk  rise      67    0.744    0.756   0.011     0.297     1.053  PASS
   shift    slow  clk_core  clk       fall    2393    2.970    3.357   0.388     0.246     3.604  PASS
   shift    slow  clk_core  clk       rise    4786    2.259    2.716   0.457     0.297     3.014  PASS
   func     fast  clk_core  clk       rise    6805    0.931    1.187   0.256     0.121     1.308  PASS
   shift    fast  clk_core  clk       fall    2393    1.243    1.469   0.226     0.100     1.569  PASS
   shift    fast  clk_core  clk       rise    4786    0.988    1.188   0.199     0.121     1.309  PASS

   mode     corner   pins  worst ns   over   pad in ns   pad out ns   gate out ns  worst pin                                    verdict
   func     slow   10934     0.217      0       0.531        0.217         0.149  u_pad_clk/p2c (sg13g2_IOPadIn)               PASS
   func     fast   10934     0.137      0       0.219        0.091         0.065  u_core/u_crt/clock_trunk_end_g07315/A (sg13g2_buf_16) PASS
   PASS check_clocks

Capture and bist read as shift and func; the rows left out are in the step's report.
The clk_core counts are 30 sinks more than in release 1.5 (6,805 against 6,775 in func), the spare flops.
Insertion rose from 3.191 to 3.357 ns on the falling groups of shift and capture, under the 3.5 ns limit,
and func skew fell from 0.542 to 0.506 ns.

Sign-off command
----------------

The command's own lines, without its notes (the build folder's path shortened to ``build``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 73 s
   PASS  placement    3 of 3 items passed, 73 s
   PASS  bench        17 of 17 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  grid         11 of 11 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   37 of 37 items passed, 153 s
   PASS  corners      18 of 18 items passed, 161 s
   PASS  slack        84 of 84 items passed, 162 s
   PASS  crossings    18 of 18 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  exceptions   3 of 3 items passed, 250 s
   PASS  constrained  33 of 33 items passed, 251 s
   PASS  clocks       32 of 32 items passed, 251 s
   PASS  sdc          44 of 44 items passed, 252 s
   PASS  macros       19 of 19 items passed, 333 s
   OPEN  routing      5 of 6 items passed, 557 s
   PASS  power        5 of 5 items passed, 834 s
   PASS  gatesim      24 of 24 items passed, 952 s
   PASS  ir           2 of 2 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  rtl          6 of 6 items passed, 1077 s
   PASS  lvs          25 of 25 items passed, 1798 s
   PASS  drc          3 of 3 items passed, 3194 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_eq_cycles_per_chip=16 synth_cells=46986 die_area_um2=5.1438e+06 core_area_um2=2.3785e+06 cell_area_um2=9.537e+05 wire_length_um=3.7892e+06 power_mw=55.854 period_ns=8.333 setup_slack_ns=0.29384 hold_slack_ns=0.10003 timed_endpoints=86394 exceptions=21 excepted_endpoints=27536 max_delays_ns=8 multicycles=9 core_power_mw=35.654
   SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The equivalence proved 7,125 of 7,125 registers, as in release 1.5, so the tied spare flops, whose
outputs are open, take no part in it; structure, crossings, electrical (no tie net over 8 loads) and
constrained pass with them.
The worst setup path is now the BIST's expected-data register into tap bank 2's error flop (+0.294 ns
in func and bist), and the worst hold +0.100 ns (func, shift and capture at the fast corner).
The routing row is the bond pads' 'tool:' row, unchanged.
The mutants check caught 27 of 30 and 16 of 20; its survivors are those of release 1.5, numbers 10, 20,
30, 92, 97, 102 and 103 of the command's draw (mutants/mutants.csv), since the RTL and bench are its.

Script steps of make signoff
----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Figure
   * - base-digest
     - pass
     - 59 digests written (above)
   * - bist-sim
     - pass
     - all 9 macros
   * - scan-sim
     - pass
     - 8 chains of 890 to 891 flops, each shifting as many cycles as it has flops; load, one capture and
       unload with ``scan_en`` changed at 30 ns pass in every chain; the 30 spare flops are on no chain
   * - ir-shift
     - pass
     - VDD 1.54 mV (0.128%), VSS 1.60 mV (0.133%) at 41.0 mW
   * - clocks
     - pass
     - above
   * - tm2
     - pass
     - 229 wide parts, 0 violating pairs
   * - hold-buffers
     - pass
     - 1,095 cells, 1.88% of standard-cell area
   * - utilization
     - pass
     - 0.5266 against 0.52 within 0.015 (placement, before the pool)
   * - reset-x
     - pass
     - 0 of 52 signals unknown after the chip reset, on the RTL and on the netlist

Figures against release 1.5
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - ``power_mw`` (goal at most 71.312)
     - 55.087
     - 55.854
   * - core power (goal at most 43.44)
     - 34.886
     - 35.654
   * - clock, sequential, combinational (mW)
     - 12.265, 14.071, 8.550
     - 12.970, 14.073, 8.610
   * - ``cell_area_um2`` (goal at most 956,029)
     - 945,413
     - 953,699
   * - setup, hold at the sign-off
     - +0.130, +0.101 ns
     - +0.294, +0.100 ns
   * - ``ir_drop_pct``, functional, in the window
     - 0.266 (VSS)
     - 0.249 (VDD; VSS 0.224)
   * - clock insertion, skew (func) and worst clock-path transition, slow corner
     - 3.191, 0.542, 0.217 ns
     - 3.357, 0.506, 0.217 ns
   * - clock pin slew at the typical corner
     - 79.7 ps
     - 77.9 ps
   * - hold buffers
     - 1,047 cells, 1.81%
     - 1,095 cells, 1.88%
   * - shift-workload power and IR drop (VDD, VSS)
     - 40.7 mW; 0.121%, 0.149%
     - 41.0 mW; 0.128%, 0.133%
   * - detailed route, iterations to a clean route; ECO router violations left
     - 12; 0
     - 12; 0

.. list-table:: Power by class in the window (mW; scripts/power_breakdown.py on each power/instances.tsv)
   :header-rows: 1

   * - Class
     - Release 1.5
     - Release 1.6
   * - SRAM macros, pads
     - 14.809, 5.391
     - 14.809, 5.391
   * - Clock tree buffers
     - 9.405 (1,211)
     - 9.448 (1,223)
   * - Clock balance, delay and lift buffers
     - 2.523 (395)
     - 3.185 (484)
   * - Clock gates and muxes
     - 0.335 (154)
     - 0.353 (164), 0.018 of it the 10 spare gates
   * - Flop and latch clock pins behind a gate
     - 4.583 (5,332)
     - 4.584 (5,362), the 30 spare flops drawing nothing
   * - Flop and latch clock pins with no gate
     - 9.489 (1,799)
     - 9.489 (1,799)
   * - Flow buffers (repair and fanout)
     - 3.293 (6,862)
     - 3.307 (6,888)
   * - Hold buffers
     - 0.066 (1,047)
     - 0.066 (1,095)
   * - Other logic
     - 5.191
     - 5.219
   * - Total
     - 55.087
     - 55.854

The cell area grew by 8,286 um2: 5,022 um2 of it the pool with its gate buffers, about 1,300 um2 the 89
more balance and lift buffers, and the rest the 48 more hold buffers and the repairs of the new layout.

The release bars
----------------

``signoff run signoff/demod_chip.toml --release``, run afterwards on the same build in its own ``--out``
folder, ended ``SIGNOFF FAIL demod_chip (not signed off): 29 passed; failed: routing; not applicable:
frozen, rebuilt, levels, faults``: the release bars fail every open item, and the routing 'tool:' row is
the only one; its record check passed 18 of 18 items against the runs/signoff.csv of this run.

Not run
-------

The metal-only ECO of revision B on this base is not built.

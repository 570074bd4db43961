# Hassaleh-DEMOD

Hassaleh-DEMOD is a two-antenna receiver for the satellite broadcast profile of the 3.84 Mcps W-CDMA
downlink, in IHP SG13G2 at a 120 MHz core clock.
It derotates and interpolates both antennas onto the chip grid, combines them in a pilot-trained half-chip
equalizer, descrambles and transforms each 256-chip block with a Walsh-Hadamard transform, and sends up to
16 selected codes as 8-bit soft symbols on a byte-wide port.
The chip is one flat level, `demod_chip`, with nine SRAM macros and a ring of 74 pads.

![units and macros of the final layout](runs/pictures/units_small.png)

Release 1.5 is commit 43a3ea8 (runs/release_1.5.rst), and it is **not signed off**.
`make signoff`, run without a stop from a clean checkout and an empty build folder, ran every stage and
the sign-off command, which ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its
'tool:' pending row (the 60 TopMetal2 bond pads).
Setup (+0.130 ns), hold (+0.101 ns), slew, capacitance, fanout, DRC, LVS, antennas, clock pin slew, power
and IR drop pass, and so does every script step of `make signoff` after the sign-off command: the
project's clock check (insertion, skew and clock-path transition in every mode at both corners), the
BIST and scan simulations on the final netlist, the shift-workload IR drop, TopMetal2 spacing, hold
buffers, utilization and the reset check.
The sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

Release 1.5 recovers functional power at the same function, clock and outline (runs/power_recovery.rst).
The power check counts the data phase of the workload run (383,113 to 1,169,490 ns), where trial 0, the
main branch before the work, reads 71.31 mW, 51.12 mW of it in the core.
Release 1.5 reads 55.09 mW with 34.89 mW in the core (68.2% of trial 0, against the goal of at most 85%)
and 945,413 um2 of cells (goal at most 956,029 um2), through clock gates on 2,080 register bits that
load only under a condition, smaller clock balance buffers, and clock and ECO changes that kept the
clock-path transition and the setup margin.
Release 1.4 (commit 383223d, runs/release_1.4.rst) drew 71.05 mW in the same window.

![clock tree over the units of the final layout](runs/pictures/clock_tree_small.png)

## Targets and results

Each figure names its run; "release run" is runs/release_1.5.rst (`make signoff` without a stop from an
empty build folder at commit 43a3ea8, 12 threads).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Equalizer cycles per combined chip | at most 31.25 | 16 | release run (bench, `test=workload`) |
| Bench runs, RTL | all pass | 17 of 17 items | release run |
| Coverage, lines and branches | 90% | 94.8%, 92.0% | release run |
| Mutants caught, all and control draws | 85% and 70% | 90% and 80% | release run, runs/mutants.rst |
| Die area | at most 5,144,000 um2 (locked goal) | 5,143,824 um2 | release run |
| Setup, every mode, extracted | no negative slack | +0.130 ns (func and bist, slow), above the 0.1 ns margin of the ECO | release run |
| Hold, every mode and corner, extracted | no negative slack | +0.101 ns (func, shift and capture, fast), above the 0.1 ns margin of the electrical stage | release run |
| Clock insertion from the pad input, slow corner | 3.5 ns | at most 3.191 ns (falling groups, shift and capture); 2.670 ns in func; clk_adc 1.961 ns | release run (check_clocks step) |
| Clock skew on one edge, slow corner | 0.6 ns | 0.542 ns (func), 0.394 ns (rising, shift), 0.304 ns (falling, shift), 0.167 ns (clk_adc) | release run (check_clocks step) |
| Clock insertion and skew, fast corner | 3.5 ns, 0.6 ns | at most 1.401 ns, skew at most 0.234 ns | release run (check_clocks step) |
| Clock pin slew, typical corner | 150 ps | at most 79.7 ps | release run |
| Clock-path transition, every mode, slow and fast corners | 0.30 ns | 0.217 ns at the slow corner (clk pad output), 0.156 ns at the fast corner, no pin over | release run (check_clocks step), runs/power_recovery.rst |
| Slew, capacitance, fanout | no miss | none | release run |
| Antenna | no violation | none | release run |
| DRC | clean | clean (0 violations) | release run |
| LVS | clean | 25 of 25 items | release run |
| Hold buffers | under 8% of cell area | 1,047 cells, 1.81% | release run (check_hold_buffers step) |
| Scan chains | 8, within 5%, lockup latches at group crossings | 8 chains of 890 to 891 flops (7,124), 6 lockup latches (3 rising to falling, 3 same edge into or out of clk_adc and clk_spi); shift through every chain at its length in cycles, and load, capture and unload, pass on the final netlist | release run (scan-sim step), runs/lockup_latches.rst, runs/scan_capture.rst |
| BIST on the final netlist | every macro passes | 9 of 9 | release run (bist-sim) |
| BIST and every bench run on the final netlist | pass | 24 of 24 (gatesim) | release run |
| Static IR drop, functional workload | 1.6% | 0.266% (3.195 mV, VSS), in the data window | release run (signoff ir) |
| Static IR drop, shift workload | 1.6% | VDD 0.121% (1.45 mV), VSS 0.149% (1.79 mV) at 40.7 mW | release run (check_ir_shift step) |
| Functional power in the data window, typical corner | at most 71.31 mW (goal, trial 0) | 55.09 mW, 12.26 mW of it in the clock network (release 1.4: 71.05 mW) | release run (signoff power) |
| Core power in the data window | at most 43.44 mW (goal, 85% of trial 0) | 34.89 mW (release 1.4: 50.85 mW) | release run (signoff goals) |
| Cell area | at most 956,029 um2 (goal) | 945,413 um2 | release run (signoff goals) |

## What is closed and what is open

Closed: the specification, interface description and design review (doc/), the reference model and its
cases, the RTL at TAPS = 32 with unit benches, the top-level bench, constraints for the four modes, the
flow from synthesis to GDS with an ECO stage that repairs in every mode and corner on an extraction made
as the sign-off makes it and a second, electrical ECO round, the hand-off views (`make views`: netlist,
SPEF, LEF, Liberty at the slow, typical and fast corners, SDC per mode, chain description) and the
integration notes (doc/integration.rst).
Setup and hold in every mode and corner, slew, capacitance and fanout, DRC, LVS, antennas, the routing
rules, clock pin slew, power and IR drop pass the sign-off in the release run, and the project's clock
check passes insertion, skew and clock-path transition in every mode at both corners.

Open, each in signoff/pending with its reason:

- Two rows are the command's own limits, marked 'tool:': the routing check counts the 60 TopMetal2 bond
  pads as signal nets above TopMetal1, and the power check cannot take the scan shift workload, for which
  scripts/check_ir_shift.tcl stands in. Both were tried again in the release 1.5 run with the same
  result: the routing check still counts the bond pads, and the configuration still has one power
  workload.

Known weaknesses:

- The detailed route crowds the TopMetal1 strap gaps where the pilot loop's nets cross tap bank 0.
  Release 1.4 needed 30 router iterations to a clean route and its ECO left 14 shorts, which the
  electrical stage's route cleared. The global route now gives TopMetal1 half its tracks, as a wire of
  the minimum width with its spacing takes two; release 1.5 routed clean in 12 iterations and its ECO
  left no router violation.
- The ECO alone left release 1.5 at +0.040 ns of setup, under the 0.1 ns margin, on a lane 2 multiplier
  path whose last gate (an sg13g2_xnor2_1, the kit's only size) drove 60 fF at 0.796 ns of transition,
  just under the 0.8 ns bar of the ECO's slow-driver step; the electrical stage's load-pin buffer took it
  to +0.130 ns. The margin after the ECO therefore rests on the electrical stage on this layout.
- Func clock skew is 0.542 ns at the slow corner on the final layout, under the 0.6 ns limit but over the
  0.50 ns that the global route aims at (0.476 ns there).
- Mutant 20, a clock gate enable held at 1 (the symbol buffer's read gate), survives, since a gate held
  open changes power and not function, which the locked bench cannot see; survivors are listed in
  runs/release_1.5.rst.

`signoff run signoff/demod_chip.toml --release` on the release 1.5 build ended SIGNOFF FAIL with only the routing row failing and its record check passing 18 of 18 (runs/release_1.5.rst); on release 1.1 it failed on the routing row above, as the release bars fail every open item (runs/release_1.1.rst).

## Building and testing

The tools are those installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with NumPy, and the
sign-off command `signoff`, which is the project's sign-off.
The static IR drop of the shift workload is measured by scripts/check_ir_shift.tcl, since the command's
power check takes its activity only from a bench run, not from the scan shift simulation.
`signoff/demod_chip.limits.toml` holds the specification's limits and is not edited here.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks and their self-tests, the scan shift simulation with its load, capture and unload case, the four-state reset check and utilization; ends with `N passed, N failed` |
| `make ci-flow` | synthesis, floorplan with the pad ring, macros, scan swap, power grid, global placement, scan stitching, detailed placement, the flow and floorplan checks, `signoff run --early` |
| `make checks` | own checks: clock insertion, skew and slew, TopMetal2 spacing, hold buffers, utilization, unknowns after reset, IR drop of the shift workload |
| `make power-estimate POWER_DB=...` | the trial power estimate: the workload's data window on the netlist of a stage database, in Verilator, and report_power at the typical corner with global-route parasitics (or `POWER_SPEF`); `make power-estimate-selftest` shows its bad inputs failing |
| `python3 scripts/power_breakdown.py TSV NETLIST` | power of a per-instance table (the power check's or the estimate's) by class and unit, with clock pins traced to their gates; `--selftest` |
| `make gds views` | the back end to the GDS (clock tree, global and detailed route, the ECO and its electrical round, finishing) with seal ring and fill, and the hand-off views (netlist, netlist with supply pins, SPEF, LEF, Liberty per corner, SDC per mode, scan chain description) in build/flow/results/demod_chip/ |
| `make signoff` | rebuilds every result to the GDS with the route and ECO timing gates off, the BIST simulation and chain description included, runs `signoff run signoff/demod_chip.toml` and the own scripts on the final layout; passes only on SIGNOFF PASS; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `python3 model/generate_cases.py` | regenerates tests/cases/ |

Build products go to `build/`, which a clean checkout does not have.

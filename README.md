# Hassaleh-DEMOD

Hassaleh-DEMOD is a two-antenna receiver for the satellite broadcast profile of the 3.84 Mcps W-CDMA
downlink, in IHP SG13G2 at a 120 MHz core clock.
It derotates and interpolates both antennas onto the chip grid, combines them in a pilot-trained half-chip
equalizer, descrambles and transforms each 256-chip block with a Walsh-Hadamard transform, and sends up to
16 selected codes as 8-bit soft symbols on a byte-wide port.
The chip is one flat level, `demod_chip`, with nine SRAM macros and a ring of 74 pads.

![units and macros of the final layout](runs/pictures/units_small.png)

Release 1.1 is commit a11a5b3 (runs/release_1.1.rst), and it is **not signed off**.
`make signoff`, run without a stop from a clean checkout and an empty build folder, ran every stage, the
ECO and its second, electrical round included, and the sign-off command ended with SIGNOFF OPEN: 28
checks pass, and routing stays open under its 'tool:' pending row (the 60 TopMetal2 bond pads).
Setup, hold, slew, capacitance, fanout, DRC, LVS, antennas, clock pin slew, power and IR drop pass; the
project's clock insertion and skew check fails.
The sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

## Targets and results

Each figure names its run; "release run" is runs/release_1.1.rst (`make signoff` without a stop from an
empty build folder at commit a11a5b3, 6 threads).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Equalizer cycles per combined chip | at most 31.25 | 16 | release run (bench, `test=workload`) |
| Bench runs, RTL | all pass | 17 of 17 items | release run |
| Coverage, lines and branches | 90% | 94.8%, 92.0% | release run |
| Mutants caught, all and control draws | 85% and 70% | 90% (27 of 30) and 80% (16 of 20) | release run, runs/mutants.rst |
| Cells | about 32,000 | 45,025 logic cells (core cells with flops, no buffers, ties, pads or SRAMs); the command counts 48,425 `synth_cells` (with buffers, ties and signal pads) | `make synth`, release run |
| Die area | at most 5,144,000 um2 (locked goal) | 5,143,824 um2 | release run |
| Setup, every mode, extracted | no negative slack | +0.008 ns (func, slow) | release run |
| Hold, every mode and corner, extracted | no negative slack | +0.093 ns | release run |
| Global route against routed timing | within about 0.2 ns | -0.115 against -0.518 ns before the ECO | release run, runs/estimate_correlation.rst |
| Clock insertion and skew | 3.5 ns, 0.6 ns | insertion up to 3.968 ns (rising groups, func), 4.073 ns (rising groups, shift) and 4.032 ns (falling groups, shift), clk_adc 3.544 ns; skew 0.958 ns (func) and 1.063 ns (shift) at the slow corner; within both at the fast corner | release run (check_clocks), runs/clock_trials.rst |
| Clock pin slew, typical corner | 150 ps | at most 140.5 ps | release run |
| Slew, capacitance, fanout | no miss | none | release run |
| Antenna | no violation | none | release run |
| DRC | clean | clean | release run |
| LVS | clean | 25 of 25 items | release run |
| Hold buffers | under 8% of cell area | 1.72% | release run (check_hold_buffers) |
| Scan chains | 8, within 5% | 8 chains of 889 flops, scan shift through every chain passes on the final netlist | release run (scan-sim) |
| BIST on the final netlist | every macro passes | 9 of 9, zero delay | release run (bist-sim), runs/bist_final_netlist.rst |
| BIST and every bench run on the final netlist | pass | 24 of 24 (gatesim) | release run |
| Static IR drop, functional workload | 1.6% | VDD 0.347%, VSS 0.359% | release run (signoff ir) |
| Static IR drop, shift workload | 1.6% | VDD 0.158%, VSS 0.174% at 50.2 mW | release run (check_ir_shift) |
| Functional power, typical corner | | 78.3 mW | release run (signoff power) |

## What is closed and what is open

Closed: the specification, interface description and design review (doc/), the reference model and its
cases, the RTL at TAPS = 32 with unit benches, the top-level bench, constraints for the four modes, the
flow from synthesis to GDS with an ECO stage that repairs in every mode and corner on an extraction made
as the sign-off makes it and a second, electrical ECO round, the hand-off views (`make views`: netlist,
SPEF, LEF, Liberty at the slow, typical and fast corners, SDC per mode, chain description) and the
integration notes (doc/integration.rst).
Setup and hold in every mode and corner, slew, capacitance and fanout, DRC, LVS, antennas, the routing
rules, clock pin slew, power and IR drop pass the sign-off in the release run.

Open, each in signoff/pending with its figure:

- Clock insertion and skew exceed 3.5 ns and 0.6 ns at the slow corner; the group trees are over their
  budget after three attempts (runs/clock_trials.rst).
- Two rows are the command's own limits, marked 'tool:': the routing check counts the 60 TopMetal2 bond
  pads as signal nets above TopMetal1, and the power check cannot take the scan shift workload, for which
  scripts/check_ir_shift.tcl stands in.

`signoff run signoff/demod_chip.toml --release` on the release build fails on the routing row above, as
the release bars fail every open item (runs/release_1.1.rst).

## Building and testing

The tools are those installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator, Icarus, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), Python 3 with NumPy, and the
sign-off command `signoff`, which is the project's sign-off.
The static IR drop of the shift workload is measured by scripts/check_ir_shift.tcl, since the command's
power check takes its activity only from a bench run, not from the scan shift simulation.
`signoff/demod_chip.limits.toml` holds the specification's limits and is not edited here.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks and their self-tests, the scan shift simulation, the four-state reset check and utilization; ends with `N passed, N failed` |
| `make ci-flow` | synthesis, floorplan with the pad ring, macros, scan swap, power grid, global placement, scan stitching, detailed placement, the flow and floorplan checks, `signoff run --early` |
| `make checks` | own checks: clock insertion, skew and slew, TopMetal2 spacing, hold buffers, utilization, unknowns after reset, IR drop of the shift workload |
| `make gds views` | the back end to the GDS (clock tree, global and detailed route, the ECO and its electrical round, finishing) with seal ring and fill, and the hand-off views (netlist, netlist with supply pins, SPEF, LEF, Liberty per corner, SDC per mode, scan chain description) in build/flow/results/demod_chip/ |
| `make signoff` | rebuilds every result to the GDS with the route and ECO timing gates off, the BIST simulation and chain description included, runs `signoff run signoff/demod_chip.toml` and the own scripts on the final layout; passes only on SIGNOFF PASS; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `python3 model/generate_cases.py` | regenerates tests/cases/ |

Build products go to `build/`, which a clean checkout does not have.

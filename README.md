# Hassaleh-DEMOD

Hassaleh-DEMOD is a two-antenna receiver for the satellite broadcast profile of the 3.84 Mcps W-CDMA
downlink, in IHP SG13G2 at a 120 MHz core clock.
It derotates and interpolates both antennas onto the chip grid, combines them in a pilot-trained half-chip
equalizer, descrambles and transforms each 256-chip block with a Walsh-Hadamard transform, and sends up to
16 selected codes as 8-bit soft symbols on a byte-wide port.
The chip is one flat level, `demod_chip`, with nine SRAM macros and a ring of 74 pads.

![units and macros of the final layout](runs/pictures/units_small.png)

Release 1.0 (runs/release_1.0.rst, built from commit 532ead3) is **not signed off**.
`make signoff` from a clean checkout ran every stage, the ECO included, and the sign-off command ended
with SIGNOFF FAIL: five clock nets are open after the ECO stage, which fails routing, DRC, LVS and
parasitics, and setup, hold, clock pin slew and electrical limits stay open.
The sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

## Targets and results

Each figure names its run; "final run" is runs/release_1.0.rst (commit 532ead3).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Equalizer cycles per combined chip | at most 31.25 | 16 | final run (bench, `test=workload`) |
| Bench runs, RTL | all pass | 17 of 17 items | final run |
| Coverage, lines and branches | 90% | 94.8%, 92.0% | final run |
| Mutants caught, all and control draws | 85% and 70% | 90% (27 of 30) and 80% (16 of 20) | final run, runs/mutants.rst |
| Cells | about 32,000 | 45,025 logic cells (core cells with flops, no buffers, ties, pads or SRAMs); the command counts 48,425 `synth_cells` (with buffers, ties and signal pads) | `make synth`, final run |
| Die area | at most 5,144,000 um2 (locked goal) | 5,143,800 um2 | final run |
| Setup, every mode, extracted | no negative slack | -0.719 ns (func, slow), 5 endpoints | final run |
| Hold, every mode and corner, extracted | no negative slack | -0.198 ns (func, fast), 97 endpoints; -0.087 ns (shift, fast) | final run |
| Global route against routed timing | within about 0.2 ns | -0.115 against -0.518 ns | final run, runs/estimate_correlation.rst |
| Clock insertion and skew | 3.5 ns, 0.6 ns | insertion up to 3.895 ns (rising, func) and 4.311 ns (falling groups, shift); skew 1.052 ns (func) and 1.281 ns (shift) at the slow corner, 0.617 ns at the fast | final run (check_clocks), runs/clock_trials.rst |
| Clock pin slew, typical corner | 150 ps | up to 386 ps on 10 pins | final run |
| Slew, capacitance, fanout | no miss | 34 slew, 1 capacitance, 0 fanout misses | final run |
| Antenna | no violation | none | final run |
| DRC | clean | 8 markers (Metal5 area, TopMetal1 width) on the open clock nets | final run |
| LVS | clean | 24 of 25 items; 5 clock nets open | final run |
| Hold buffers | under 8% of cell area | 1.69% | final run (check_hold_buffers) |
| Scan chains | 8, within 5% | 8 chains, scan shift through every chain passes on the final netlist | final run (scan-sim) |
| BIST on the final netlist | every macro passes | 9 of 9, zero delay | final run (bist-sim), runs/bist_final_netlist.rst |
| BIST and every bench run on the final netlist | pass | 24 of 24 (gatesim) | final run |
| Static IR drop, functional workload | 1.6% | VDD 0.358%, VSS 0.360% | final run (signoff ir) |
| Static IR drop, shift workload | 1.6% | VDD 0.160%, VSS 0.174% at 50.2 mW | final run (check_ir_shift) |
| Functional power, typical corner | | 78.3 mW | final run (signoff power) |

## What is closed and what is open

Closed: the specification, interface description and design review (doc/), the reference model and its
cases, the RTL at TAPS = 32 with unit benches, the top-level bench, constraints for the four modes, the
flow from synthesis to GDS with an ECO stage that repairs in every mode and corner on an extraction made
as the sign-off makes it, the hand-off views (`make views`: netlist, SPEF, LEF, Liberty at the slow,
typical and fast corners, SDC per mode, chain description) and the integration notes
(doc/integration.rst).

Open, each in signoff/pending with its figure:

- Five clock nets (the group 2 trunk and four strip nets) are open after the ECO stage, with eight DRC
  markers on them. The routed database before the ECO had none; the ECO's route and antenna rounds break
  them (runs/release_1.0.rst). This is not in signoff/pending and fails the run.
- Setup misses by 0.72 ns on 5 endpoints and hold by 0.20 ns on 97, after the ECO's antenna rounds moved
  the clock.
- Clock insertion and skew exceed 3.5 ns and 0.6 ns; the group trees are over their budget after three
  attempts (runs/clock_trials.rst). Ten clock pins exceed 150 ps of slew.
- 34 pins exceed their slew limit and one its capacitance limit at the slow corner.
- Two rows are the command's own limits, marked 'tool:': the routing check counts the 60 TopMetal2 bond
  pads as signal nets above TopMetal1, and the power check cannot take the scan shift workload, for which
  scripts/check_ir_shift.tcl stands in.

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
| `make gds views` | the back end to the GDS with seal ring and fill, and the hand-off views (netlist, SPEF, LEF, Liberty per corner, SDC per mode, scan chain description) in build/flow/results/demod_chip/ |
| `make signoff` | rebuilds every result to the GDS with the route and ECO timing gates off, the BIST simulation and chain description included, runs `signoff run signoff/demod_chip.toml` and the own scripts on the final layout; passes only on SIGNOFF PASS; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `python3 model/generate_cases.py` | regenerates tests/cases/ |

Build products go to `build/`, which a clean checkout does not have.

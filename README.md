# Hassaleh-DEMOD

Hassaleh-DEMOD is a two-antenna receiver for the satellite broadcast profile of the 3.84 Mcps W-CDMA
downlink, in IHP SG13G2 at a 120 MHz core clock.
It derotates and interpolates both antennas onto the chip grid, combines them in a pilot-trained half-chip
equalizer, descrambles and transforms each 256-chip block with a Walsh-Hadamard transform, and sends up to
16 selected codes as 8-bit soft symbols on a byte-wide port.
The chip is one flat level, `demod_chip`, with nine SRAM macros and a ring of 74 pads.

![routed chip](runs/pictures/routed_small.png)

The chip is **not signed off**.
The layout has been taken through every stage to a GDS with seal ring and fill, and `make signoff` has
run on it twice; its misses stand in signoff/pending.
The figures below come from the runs named in the table (records under runs/).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Equalizer cycles per combined chip | at most 31.25 | 16 | `make signoff-function` (bench, `test=workload`) |
| Bench runs, RTL | all pass | 12 of 12 | `make signoff-function` |
| Coverage, lines and branches | 90% | 94.7%, 91.9% | `make signoff-function` |
| Mutants caught, all and control draws | 85% and 70% | 86.7% and 80.0% | `make signoff-function` |
| Cells | about 32,000 | 44,769 logic cells at TAPS 32 (core cells, flops included, without buffers, ties, pads and SRAMs), 48,160 with 3,310 buffers, 21 ties and 60 signal pads (the command's `synth_cells`), 44,603 logic cells at the freeze | `make synth` (cells_by_unit.txt), `signoff run --only size`, runs/rtl_freeze.rst |
| Starting utilization | 52% | 52.7%, core 1,542.24 um, die 2,268.00 um | `make floorplan`, runs/rtl_freeze.rst |
| Scan chains | 8, within 5% | 860 to 861 flops, 3 lockup latches | `make place`, runs/signoff_second.rst |
| Scan shift through every chain, final netlist | passes | passes, 1,786 shift cycles | `make signoff`, runs/signoff_second.rst |
| Setup WNS after placement, slow corner | -0.42 ns or better | -0.031 ns, ideal clocks | `make place`, runs/signoff_second.rst |
| Setup, every mode, extracted | no negative slack | -2.924 ns (func, slow), 379 endpoints | `make signoff`, runs/signoff_second.rst |
| Hold, every mode and corner, extracted | no negative slack | -0.026 ns func, -0.074 ns shift | `make signoff`, runs/signoff_second.rst |
| Clock insertion and skew | 3.5 ns, 0.6 ns | up to 3.793 ns and 0.951 ns (slow), 0.674 ns (fast) | `make signoff` (check_clocks), runs/signoff_second.rst |
| Hold buffers | under 8% of cell area | 1.36% | `make signoff` (check_hold_buffers), runs/signoff_second.rst |
| TopMetal2 wide spacing (TM2.bR) | no pair | 0 pairs | `make signoff` (check_tm2_spacing) |
| Static IR drop, functional workload | 1.6% at workload power | VDD 0.36%, VSS 0.37% | `make signoff` (signoff power and ir), runs/signoff_second.rst |
| Static IR drop, shift workload | 1.6% at workload power | VDD 0.153%, VSS 0.152% at 48.6 mW | `make signoff` (check_ir_shift), runs/signoff_second.rst |
| BIST and every bench run on the final netlist | pass | 24 of 24 (gatesim) | `make signoff`, runs/signoff_second.rst |
| LVS | clean | 25 of 25 items pass | `make signoff`, runs/signoff_second.rst |
| DRC | clean | clean | `make signoff`, runs/signoff_second.rst |
| Functional power, typical corner | | 75.5 mW | `make signoff` (signoff power), runs/signoff_second.rst |
| Detailed route | no violation | 0 router violations, 26 antenna nets | `make route`, runs/signoff_second.rst |

## What is closed and what is open

Closed: the specification, interface description and design review (doc/), the reference model and its
cases, the full RTL at TAPS = 32 with unit benches, the top-level bench with twelve runs, constraints for
the four modes, and the flow from synthesis to GDS: scan insertion and stitching, floorplan with lane
fences, clock tree, global and detailed routing, fill, seal ring, GDS streaming and hand-off views
(`make views`). The RTL is frozen (runs/rtl_freeze.rst).

Open: timing closure. The second sign-off (runs/signoff_second.rst) has a clean DRC, no recovery miss and
port skew within its limit, after the combiner stage, buffer trees for the wide nets, clock trees split by
the strips between the east macros and the own metal fill. It misses setup by 2.9 ns on 379 endpoints,
mostly in the pilot loops, where gates drive long routed wires that the ECO stage would buffer but that
stage was not applied to the signed-off database. Hold misses by 0.03 ns in func and 0.07 ns in shift,
23 clock pins of the descrambler's gated tree exceed the 150 ps slew limit, the clock reaches 3.79 ns
against 3.5 ns with 0.95 ns of skew, 26 nets break the antenna rule, and 457 pins exceed their slew limit at the slow corner. Every miss is listed in signoff/pending
with its figure. The chip is about 39% over the 32,000-cell goal at the lowest allowed TAPS.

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
| `make signoff` | rebuilds every result to the GDS with the timing gate off, runs `signoff run signoff/demod_chip.toml` and the own scripts on the final layout; passes only on SIGNOFF PASS; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `python3 model/generate_cases.py` | regenerates tests/cases/ |

Build products go to `build/`, which a clean checkout does not have.

# Hassaleh-DEMOD

Hassaleh-DEMOD is a two-antenna receiver for the satellite broadcast profile of the 3.84 Mcps W-CDMA
downlink, in IHP SG13G2 at a 120 MHz core clock.
It derotates and interpolates both antennas onto the chip grid, combines them in a pilot-trained half-chip
equalizer, descrambles and transforms each 256-chip block with a Walsh-Hadamard transform, and sends up to
16 selected codes as 8-bit soft symbols on a byte-wide port.
The chip is one flat level, `demod_chip`, with nine SRAM macros and a ring of 74 pads.

![units and macros of the final layout](runs/pictures/units_small.png)

Release 1.8 is commit 4c46fc3 (runs/release_1.8.rst), and it is **not signed off**.
It is revision A with two repairs of the RTL and the spare pool of release 1.6 in its base layers:
a negative CHIP_SLIP now skips at most one label in 32 chips, so a block always spans at least 248 chips
and keeps the time that its transform, read-out, correlation pass and tap update need at every slip and
at 54 taps, and the carrier loop and the update decision hold the register fields that they use over
several cycles (specification, Chips, labels and slip, Carrier loop and Tap update).
Its RTL is release 1.7's (commit 1a94eb9, runs/release_1.7.rst); the ECO stage now also puts buffers ahead
of the early branches of the rising clock edge of func on the routed database (specification, Clock
structure and insertion budget), which brought the skew that release 1.7 missed within its limit.
`make signoff`, run without a stop from a clean checkout and an empty build folder at the 12 threads that
the Makefile pins, ran every stage and the sign-off command, which ended with SIGNOFF OPEN: 28 checks pass, and routing stays open under its 'tool:' pending row (the 60
TopMetal2 bond pads).
Setup (+0.105 ns), hold (+0.100 ns), slew, capacitance, fanout, DRC, LVS, antennas, clock pin slew, power
and IR drop pass, and so does every script step: the project's clock check (skew at most 0.523 ns,
insertion at most 3.399 ns), the BIST and scan simulations on the final netlist, the shift-workload IR
drop, TopMetal2 spacing, hold buffers, utilization, the reset check and the slip cases at 54 taps.
The goals of release 1.5 still pass: core power 35.18 mW (at most 43.44 mW), power 55.38 mW and
954,797 um2 of cells (at most 956,029 um2).
The sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

Revision B adds two read-only registers, REVISION and DROP_COUNT (the sample pairs that a full FIFO
dropped), and is planned as a metal-only ECO on the spares of release 1.6.
Its RTL and bench changes are kept as patches in eco/, with `make revision-b-copy`, `make
revision-b-bench`, `make spare-sizing`, `make spare-reach` and `make base-digest-check`; they run at commit
ad2db9d, on the sources of release 1.6, and are in neither CI nor `make signoff`.
The patched bench passed on the patched RTL there; the bench patch no longer applies to the present bench.
Revision B's metal-only ECO stage and its sign-off configuration are not built.

Release 1.5 (commit 43a3ea8, runs/release_1.5.rst) recovered functional power at the same function, clock
and outline (runs/power_recovery.rst): in the data phase of the workload run (383,113 to 1,169,490 ns)
trial 0, the main branch before that work, reads 71.31 mW, 51.12 mW of it in the core, and release 1.5
55.09 mW with 34.89 mW in the core.

![clock tree over the units of the final layout](runs/pictures/clock_tree_small.png)

## Targets and results

Each figure names its run and revision; "release run" is runs/release_1.8.rst (`make signoff` without
a stop from an empty build folder at commit 4c46fc3, 12 threads), which is revision A with the repaired
RTL and the spare pool.
No figure of revision B on a layout exists, since its metal-only ECO is not built.

| Target | Specification | Measured | Revision, run |
|---|---|---|---|
| Equalizer cycles per combined chip | at most 31.25 | 16 | A, release run (bench, `test=workload`) |
| Bench runs, RTL | all pass | 17 of 17 items, with the max_slip case in `test=overflow` and `test_controls` in `test=pilot` | A, release run |
| Slip cases at 54 taps, `adc_clk` nominal and 2% fast | every block transformed, correlated and sent | 6 of 6 runs pass | A, release run (bench-taps54 step) |
| Bench runs on the patched RTL | all pass | `test=revision`, `test=overflow`, `test=fifo` and `test=spi` pass; DROP_COUNT exact on a short overflow, 255 on a long one, 0 after the datapath reset | B, `make revision-b-bench` at commit ad2db9d (RTL only) |
| Coverage, lines and branches | 90% | 95.3%, 93.3% | A, release run |
| Mutants caught, all and control draws | 85% and 70% | 86.7% and 75% | A, release run |
| Die area | at most 5,144,000 um2 (locked goal) | 5,143,824 um2 | A, release run |
| Setup, every mode, extracted | no negative slack | +0.105 ns (func and bist, slow), above the 0.1 ns margin of the ECO | A, release run |
| Hold, every mode and corner, extracted | no negative slack | +0.100 ns (func, fast), at the 0.1 ns margin of the electrical stage | A, release run |
| Clock insertion from the pad input, slow corner | 3.5 ns | at most 3.399 ns (falling groups, shift and capture); 2.962 ns in func; clk_adc 1.922 ns | A, release run (check_clocks step) |
| Clock skew on one edge, slow corner | 0.6 ns | 0.523 ns (func and bist); 0.481 ns (rising, shift), 0.201 ns (falling, shift), 0.151 ns (clk_adc), with the 30 spare flops timed as enabled (release 1.7: 0.659 ns in func and bist, missed) | A, release run (check_clocks step) |
| Clock insertion and skew, fast corner | 3.5 ns, 0.6 ns | at most 1.486 ns, skew at most 0.270 ns | A, release run (check_clocks step) |
| Clock pin slew, typical corner | 150 ps | at most 87.7 ps | A, release run |
| Clock-path transition, every mode, slow and fast corners | 0.30 ns | 0.216 ns at the slow corner (clk pad output), 0.140 ns at the fast corner, no pin over | A, release run (check_clocks step) |
| Slew, capacitance, fanout | no miss | none | A, release run |
| Antenna | no violation | none | A, release run |
| DRC | clean | clean (0 violations) | A, release run |
| LVS | clean | 25 of 25 items | A, release run |
| Hold buffers | under 8% of cell area | 1,146 cells, 1.96% | A, release run (check_hold_buffers step) |
| Scan chains | 8, within 5%, lockup latches at group crossings | 8 chains of 893 to 894 flops (7,145), 6 lockup latches (3 rising to falling, 3 same edge into or out of clk_adc and clk_spi); shift through every chain at its length in cycles, and load, capture and unload, pass on the final netlist; the 30 spare flops are on no chain | A, release run (scan-sim step), runs/lockup_latches.rst, runs/scan_capture.rst |
| BIST on the final netlist | every macro passes | 9 of 9 | A, release run (bist-sim) |
| BIST and every bench run on the final netlist | pass | 24 of 24 (gatesim) | A, release run |
| Static IR drop, functional workload | 1.6% | 0.239% (2.86 mV, VDD; VSS 0.212%), in the data window | A, release run (signoff ir) |
| Static IR drop, shift workload | 1.6% | VDD 0.124% (1.49 mV), VSS 0.121% (1.46 mV) at 42.2 mW | A, release run (check_ir_shift step) |
| Functional power in the data window, typical corner | at most 71.31 mW (goal, trial 0) | 55.38 mW, 12.47 mW of it in the clock network (release 1.7: 55.35 mW) | A, release run (signoff power) |
| Core power in the data window | at most 43.44 mW (goal, 85% of trial 0) | 35.18 mW (release 1.7: 35.15 mW) | A, release run (signoff goals) |
| Cell area | at most 956,029 um2 (goal) | 954,797 um2 (release 1.7: 954,608 um2) | A, release run (signoff goals) |
| Spare pool | about 5,000 um2, sized from revision B | 10 clusters, 340 cells, 4,717 um2 before the tree's gate buffers | A, release run (spares report) |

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
The repairs of release 1.7 (the slip spacing and the held controls) with their tests, the clock skew
step of the ECO stage in release 1.8, the spare pool of release 1.6 (flow/spares.tcl, specification,
Spare cells), revision B's patches and their sizing, and the digests of the release 1.6 base are closed.

Open, each in signoff/pending with its reason:

- Two rows are the command's own limits, marked 'tool:': the routing check counts the 60 TopMetal2 bond
  pads as signal nets above TopMetal1, and the power check cannot take the scan shift workload, for which
  scripts/check_ir_shift.tcl stands in. Both were tried again in the release 1.8 run with the same
  result: the routing check still counts the bond pads, and the configuration still has one power
  workload.

Open, not yet built:

- Revision B as a metal-only ECO on release 1.6. The patches (eco/), the sizing of the pool from them,
  the digests of the release 1.6 base (eco/base_digests.txt) and the plan (specification, Revision B and
  the metal-only ECO; design review EC-1 to EC-11) are in place at commit ad2db9d. Its metal-only ECO
  stage, its sign-off configuration with the frozen table, the comparison of its GDS with release 1.6 and its release
  run are not. A revision B on release 1.8 would need the binding and the digests made again on its base.

Known weaknesses:

- Setup is +0.105 ns (release 1.6: +0.294 ns), on an equalizer lane multiplier path whose xnor2_1, the
  kit's only size, drives 55 fF; hold is +0.100 ns, exactly the electrical stage's margin.
- Insertion on the falling groups of shift and capture is 3.399 ns, 0.1 ns under the 3.5 ns limit
  (release 1.6: 3.357 ns).
- The clock skew step of the ECO stage times the routed extraction, not the final one, and leaves 0.04 ns
  for the difference (release 1.7's route: -0.009 to +0.016 ns at every sink). It only lifts early
  branches, in steps of one buffer of about 0.12 ns, so it cannot bring a late sink down, and a larger gap
  between the routed and the final extraction would show only in the clock check of `make signoff`.
- Mutants 29 and 99, new in release 1.7's draw and surviving in release 1.8's, are in the output formatter's wait for the symbol buffer port,
  which a packet needs only where its reads meet the next block's write bursts. Since a block spans at
  least 248 chips no run from the pins reaches that wait; the output formatter's unit bench drives it
  (701 delayed reads). The other survivors are 10, 20, 30, 92, 97, 102 and 103, as in release 1.6.
- `test_controls` observes the carrier loop's frequency step through NCO_FREQ, and not its phase step,
  which no register shows. It runs clk at 8.32 ns, within 1% of the period, so that every block lasts
  exactly 8,000 cycles.
- The 54-tap margins of the pass and the update against the shortest block at 2% fast `adc_clk` (396 and
  309 cycles) were read with a monitor outside the repository; `make bench-taps54` checks the outcome,
  not the margin.
- The spare cluster grid_1_1 stands across a macro strip's edge, so its gate drives two leaf buffers
  through a buf_16.
- The sentence of the interface description that gives the CHIP_SLIP correction from DROP_COUNT is
  derived from the slip rules and has not been simulated.
- Mutant 20, a clock gate enable held at 1 (the symbol buffer's read gate), survives, since a gate held
  open changes power and not function, which the bench cannot see.

`signoff run --release` was not run on release 1.8; it fails every open item, as it did on releases 1.5
and 1.6 (runs/release_1.6.rst).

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
| `make gds views` | the back end to the GDS (spare pool, clock tree, global and detailed route, the ECO and its electrical round, finishing) with seal ring and fill, and the hand-off views (netlist, netlist with supply pins, SPEF, LEF, Liberty per corner, SDC per mode, scan chain description) in build/flow/results/demod_chip/ |
| `make signoff` | rebuilds every result to the GDS at the pinned 12 threads with the route and ECO timing gates off, the BIST simulation and chain description included, writes the base digests, runs `signoff run signoff/demod_chip.toml` and the own scripts on the final layout; passes only on SIGNOFF PASS; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make base-digest`, `make base-digest-check` | digests of the final DEF's components and of each GDS layer (scripts/base_digest.py), written to the build or, at commit ad2db9d, compared with eco/base_digests.txt, the release 1.6 base; tests/checks/base_digest_selftest.sh shows a moved cell and a removed shape failing |
| `make revision-b-copy`, `make revision-b-bench` | at commit ad2db9d: a copy of the RTL, bench and cases in build/revision_b/ with the revision B patches of eco/ applied, and its bench runs on the patched RTL in Verilator |
| `make spare-sizing`, `make spare-reach` | at commit ad2db9d: revision B's change alone mapped by Yosys onto the spare types, counted by type; each spare driver's reach in wire at the slow corner with the flow's wire values |
| `make bench-taps54` | the slip cases generated at 54 taps and run on a copy of the RTL at 54 taps, at the nominal and a 2% fast `adc_clk`; a step of `make signoff` |
| `python3 model/generate_cases.py` | regenerates tests/cases/ |

Build products go to `build/`, which a clean checkout does not have.

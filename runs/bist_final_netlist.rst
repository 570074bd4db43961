BIST simulation on the final netlist
====================================

``make bist-sim`` (scripts/bist_sim.py with tests/bist/bist_tb.sv, in Icarus 13) ran the memory BIST on
``build/flow/results/demod_chip/final.v``, a copy of the netlist that the finishing stage wrote at
06:00 UTC on 25 December (sha256 08e2eb4a92481ef8), with pad cells, scan chains and clock tree.
The kit's standard-cell, UDP, IO and SRAM models were read in place, the SRAM models with ``FUNCTIONAL``
defined, and the bond pads, which have no model, were empty modules.

The run is zero delay: gates and wires switch in zero time, and only flop and latch outputs change 1 ns
after their clock.
Without that 1 ns, a flop whose clock passes one more buffer of the tree would take its neighbour's new
value, so the driver writes a copy of the kit's cell models with the delay into build/bist, as the scan
shift simulation does.
Timing in bist mode therefore rests on the sign-off's static timing of that mode.

The bench drives the pads only.
It holds ``test_mode`` and ``scan_en`` at 0 (bist mode), runs ``clk`` at 8.333 ns and ``adc_clk`` at
130.208 ns, and holds ``rst_n`` low for 1 us.
Over SPI at 20 MHz it reads ID (0x4844), writes 1 to BIST_CTRL, reads BIST_CTRL at once and then every
10 us until bit 0 falls, and reads BIST_DONE, BIST_FAIL and STATUS, as the interface's SPI frames and
Registers sections give them.
At every macro's pins it also counts BIST reads and writes, the order in which the macros start, and
every change of A_BIST_EN, which must come with A_MEN and A_BIST_MEN low at the edge before and at the
edge where it changes.
A macro passes when its BIST_DONE bit is 1, its BIST_FAIL bit 0, it saw five reads and five writes a word,
it was tested in its BIST_DONE bit position, and A_BIST_EN rose and fell once within that rule.

Results
-------

.. code-block:: text

   BIST REGISTERS done 0x01ff fail 0x0000 status 0x0001
   BIST TIME 23075 cycles from the first access of u_core/u_eq/gen_bank[0].u_bank.u_macro to the last of u_core/u_of/u_symbol_buffer.u_macro
   u_core/u_eq/gen_bank[0].u_bank.u_macro     tap bank 0            PASS
   u_core/u_eq/gen_bank[1].u_bank.u_macro     tap bank 1            PASS
   u_core/u_eq/gen_bank[2].u_bank.u_macro     tap bank 2            PASS
   u_core/u_eq/gen_bank[3].u_bank.u_macro     tap bank 3            PASS
   u_core/u_pl/u_chip_buffer_a.u_macro        input chip buffer A   PASS
   u_core/u_pl/u_chip_buffer_b.u_macro        input chip buffer B   PASS
   u_core/u_ds/u_buffer_0.u_macro             despreading buffer 0  PASS
   u_core/u_ds/u_buffer_1.u_macro             despreading buffer 1  PASS
   u_core/u_of/u_symbol_buffer.u_macro        symbol buffer         PASS
   BIST SIM PASS: all 9 macros pass

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
     - Simulated
     - Wall time
   * - every macro
     - ``make bist-sim``
     - all nine pass, 320 to 2,560 reads and as many writes each
     - 212.1 us, BIST busy for 23,075 cycles of accesses
     - 35 s (compile 4 s, simulation 30 s)
   * - stuck bit
     - ``make bist-sim-selftest``
     - only input chip buffer B fails (BIST_FAIL 0x0020), the other eight pass
     - 212.1 us
     - 37 s
   * - each macro stuck in turn
     - ``scripts/bist_sim.py --stuck INSTANCE``, nine runs
     - each run fails exactly its own macro, on BIST_FAIL
     - 212.1 us each
     - 28 to 33 s each
   * - later placement, routed
     - ``scripts/bist_sim.py --netlist NETLIST``, the netlist written from the routed database of 11:12 UTC
     - all nine pass
     - 212.1 us
     - 38 s
   * - time-out
     - ``scripts/bist_sim.py --limit-ns 50000``
     - BIST TIMEOUT after 60.2 us, exit 1
     - 60.2 us
     - 11 s

The stuck bit is a force of bit 0 of the macro model's A_DOUT to 0 from the bench, so the kit's files
stay as they are, and every background of ones reads it wrong.

Not checked
-----------

No run had delays.
No SDF was written from the extracted parasitics, so hold at the macro pins and the BIST's paths at
120 MHz are judged only by the sign-off's timing in bist mode.
Only a stuck-at-0 on one data bit was injected; stuck-at-1, address and coupling faults were not.
The run checks the BIST's own result and pins, not that the datapath stays in reset or that tap writes
are rejected during the BIST, which the RTL bench tests.
The place, clock and route stages have run again since the finishing stage wrote this netlist.
The routed database of that later placement also passed, but its ECO and finishing stages have not run,
so its final netlist was not simulated.

Chain description
-----------------

``make chain-description`` (scripts/chain_description.py) also traces every link of every chain in the
netlist that the description goes with, from the scan input pad through each SCD or latch D pin to the
output mux and the scan output pad.
With ``build/flow/reports/scan_chains.json`` of the place stage at 09:10 UTC and the final netlist of
06:00 UTC, it failed, correctly, since the two come from different placements:

.. code-block:: text

   chain 0: 11 of 862 cells are not in build/flow/results/demod_chip/final.v, first u_core/u_eq/_7955_
   chain 1: 732 links differ from build/flow/results/demod_chip/final.v, first: SCD of u_core/u_fe/u_datapath.staging[1]$_DFF_PN0_ is driven by u_core/u_fe/u_datapath.staging[3]$_DFF_PN0_ Q
   CHAIN DESCRIPTION FAIL: build/flow/reports/scan_chains.json does not describe the chains of build/flow/results/demod_chip/final.v

Against a netlist written from the routed database of that same placement (11:12 UTC), every cell and
link matched, and the description was written: 8 chains, 6,884 flops, 3 lockup latches.
The finishing stage writes the netlist and the place stage the chains from one build, so a full build
pairs them.
``make chain-description-selftest`` feeds chain files with a missing cell, chain and file field, a
missing chain file and constraint file, and a netlist with two links swapped, and each fails.

The description gives ``rst_n`` as a tester input on ``clk``, driven 5 to 15 ns after the rising edge and
held high through shift and capture, with its recovery and removal timed by the sign-off in those modes.
The scan constraints still bound ``rst_n`` by ``set_max_delay 8.0`` with no hold check, and the generator
prints a note while they do.
Two more points were found and are left open.
``scan_en`` is a case value in both the shift and the capture constraints, so its own change, 5 to 15 ns
after a rising edge and at most 5 ns before the falling groups clock, is timed in neither mode.
A capture takes the falling edge before the rising one, so at the first shift edge after it the last
falling-group flop before each falling-to-rising crossing (three in these chains) is overwritten before
its captured value is shifted on; the description tells the pattern generator so.

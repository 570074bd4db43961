RTL freeze
===
The RTL is frozen at commit d48d371, the last change under rtl/.
From here on an RTL change needs a reason from a report, a review finding or a failing test, and is
recorded with it.

The outline below was measured by the floorplan stage (``make floorplan``) on the flow synthesis of the
frozen RTL with the lanes and delay lines kept as modules (commit 4f837e8), and the floorplan stage
derives the same figures from every synthesis of this RTL.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area, buffers included
     - 698,134 um2
   * - Logic cells: standard cells of the core, flops included, buffers, ties, pads and SRAMs left out
       (``logic_cells`` of the command, build/flow/reports/cells_by_unit.txt)
     - 44,603, with 6,751 flops (668,395 um2)
   * - Cells of the synthesized netlist but the 9 SRAMs and 14 supply pads: logic cells, buffers, ties
       and the 60 signal pads (``synth_cells`` of the command, first sign-off)
     - 47,975
   * - Macro area, nine SRAMs
     - 548,405 um2
   * - Starting utilization
     - 52.4% (target 52%)
   * - Core outline
     - 1,542.24 um square, from (362.88, 362.88) to (1,905.12, 1,905.12) um
   * - Die outline
     - 2,268.00 um square

Floorplan log line:

::

   cells 698134 um2, macros 548405 um2, core 1542.24 um, die 2268.00 um, utilization 0.524

The die is 60.48 um larger on each side than the estimate in the specification (2,207.52 um), because the
synthesized cell area is 0.698 mm2 against the estimated 0.600 mm2.
At the lowest allowed TAPS of 32 the design has 44,603 logic cells against the goal of about 32,000
(first_synthesis.rst gives the breakdown by unit).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Checks run
   * - The combiner adds the lanes in pairs in a register stage of its own, so a chip leaves it three
       cycles after the lane sums instead of two (rtl/eq_combiner.sv)
     - The first sign-off (signoff_first.rst) missed setup by 5.5 ns on the path from the lane sums through
       the four-input adder, whose inputs come from both lane strips
     - The equalizer unit bench at 32, 48 and 60 taps and in Icarus, and ``signoff run --only
       lock,design,bench,coverage,mutants``: all five passed, with the same four survivors as in
       mutants.rst
   * - The pilot arithmetic registers the r, coefficient and gradient words of both update engines where
       they arrive, and its result words and loads before they go back, so no logic sits on the wires
       between an engine and the arithmetic (rtl/pl_update_arithmetic.sv).
       This adds 228 flops (192 for the engine words, 36 for the results) and one cycle to the computation
       of every tap, for the result register.
       The input registers add no cycle, since an engine holds its words from its compute request until
       its results return.
     - The second sign-off (Second sign-off, Detailed route) missed setup by up to 2.09 ns on 98 endpoints
       in the pilot loops, such as the path from a coefficient register of update engine 1 to the
       multiplier of the pilot arithmetic, with the wires to engine 1 in the lanes B strip and back crossing
       the chip within one cycle
     - The pilot-loop unit bench at 48 taps (seeds 1 and 4), 32 and 54 taps, ``make unit-tests``, and
       ``signoff run --only lock,design``, ``--only bench,coverage`` and ``--only mutants``: all passed.
       In the unit bench at 48 taps the update still ends 207 chips after its block
       (``pl_update_end_chips``, swap at 257), since its taps follow the bank cycles that the lanes leave
       free, and the correlation pass, which shares the multiplier but not the new registers, still reads
       until 204 chips after the block (``pl_pass_last_read_chips``, against 233).
       The top-level workload compared all 5,268 symbol port bytes and read STATUS without UPDATE_LATE.
       Coverage reached 94.8% of lines and 92.0% of branches, and the mutants 26 of 30 and 16 of 20, with
       the same draw and survivors as in the mutants record.
       No layout has been built from this RTL, so its effect on setup is not measured yet

The outline stays at the frozen figures, since ``core_side`` in flow/settings.tcl now holds the
1,542.24 um side.
The change adds 134 flops in the flow synthesis (2,905 in the equalizer against 2,771), and the cell
area is 704,174 um2 (``make floorplan``), 52.7% starting utilization on the same core.
That synthesis has 44,769 logic cells (6,885 flops), and its 48,160 ``synth_cells`` add 3,310 buffers,
21 ties and 60 signal pads (cells_by_unit.txt, and ``signoff run --only size`` on the same netlist).
The command prints no such split, and counting the netlist by cell kind gives exactly its figure.

The pilot arithmetic's registers add 228 flops in the flow synthesis (1,632 in the pilot loops against
1,404) and 237 logic cells there.
The synthesis also moved the front end by -101 and the equalizer by +118 logic cells with their RTL
unchanged, while a synthesis of the previous commit with the same settings gives the earlier figures
exactly.
The whole design then has 45,025 logic cells with 7,113 flops, and the cell area is 715,549 um2
(``make floorplan``), 53.1% starting utilization on the same core.

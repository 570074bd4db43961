RTL freeze
==========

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

The outline stays at the frozen figures, since ``core_side`` in flow/settings.tcl now holds the
1,542.24 um side.
The change adds 134 flops in the flow synthesis (2,905 in the equalizer against 2,771), and the cell
area is 704,174 um2 (``make floorplan``), 52.7% starting utilization on the same core.
That synthesis has 44,769 logic cells (6,885 flops), and its 48,160 ``synth_cells`` add 3,310 buffers,
21 ties and 60 signal pads (cells_by_unit.txt, and ``signoff run --only size`` on the same netlist).
The command prints no such split, and counting the netlist by cell kind gives exactly its figure.

First synthesis and the choice of TAPS
======================================

The first synthesis of the whole chip decided ``TAPS``.
Each unit was first synthesized alone with Yosys and the default ABC script at the slow corner, with the
SRAMs as black boxes.
The whole chip was then synthesized by the flow (``make synth``: ORFS with the slang front end,
``ABC_AREA = 1``, units kept as modules) at ``TAPS = 32``.
Logic cells leave out buffers and ties, as the sign-off's ``logic_cells`` does.

.. list-table:: Unit syntheses, default ABC script
   :header-rows: 1

   * - Unit
     - Plan estimate
     - Cells at 48 taps
     - Flops
   * - equalizer
     - 13,000
     - 17,250 (15,903 at 32 taps)
     - 3,409 (2,769 at 32)
   * - pilot loops
     - 5,000
     - 8,295
     - 1,404
   * - front end
     - 4,000
     - 4,221
     - 941
   * - despreader
     - 2,500
     - 3,208
     - 777
   * - register file and SPI
     - 3,700 with the formatter
     - 1,831
     - 533
   * - formatter
     - 
     - 1,112
     - 259
   * - memory BIST
     - 1,500
     - 282
     - 60
   * - total
     - about 30,000
     - about 36,200 (34,850 at 32 taps)
     - 7,400

.. list-table:: Flow synthesis at TAPS = 32 (build/flow/reports/cells_by_unit.txt)
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flops
     - Area (um2)
   * - u_fe
     - 4,943
     - 941
     - 82,091
   * - u_eq
     - 20,488
     - 2,769
     - 298,080
   * - u_ds
     - 4,053
     - 775
     - 66,493
   * - u_pl
     - 9,894
     - 1,404
     - 143,083
   * - u_of
     - 1,350
     - 259
     - 22,389
   * - u_rf
     - 2,865
     - 534
     - 45,075
   * - u_mbist
     - 356
     - 60
     - 5,347
   * - u_crt and glue
     - 40
     - 7
     - 760
   * - total
     - 43,989
     - 6,749
     - 663,318

A tap moves the equalizer by about 85 cells and 40 flops, so ``TAPS`` moves the chip by only about 1,350 cells
between 48 and 32.
Every setting from 32 up lies above the 32,000-cell goal, so ``TAPS`` is 32, the lowest allowed value.
The chip is still about 12% over the goal with the area script (34,850 cells) and 37% over with the
delay-mapping script the flow uses (43,989), against the 64,000 cells planned in the sign-off limits
(twice the goal).
The command's size check fails a synthesized netlist of more than 1.5 times that plan.
The excess lies in function that the specification requires and the plan did not count: the lane
delay-line muxes and accumulators (about 870 cells a lane), the combiner (1,100), the pilot loops'
four complex accumulators, held block states and two update engines, and the delay-mapped adders, which
roughly double in cells under ``ABC_AREA = 1``.
The flop count, 6,749, is within 4% of the plan's 6,500.
Cell area is 0.663 mm2 against the plan's 0.60 mm2, and sets the core outline at 52% starting utilization.

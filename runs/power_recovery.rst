Power recovery
==============

Release 1.4 (commit 383223d) draws 61.75 mW at the typical corner over the whole workload run, 19.18 mW of
it in the clock network.
This record takes the functional power of the core down at the same function, clock and outline, and
gives the window, the baseline, the trial estimate and each trial with its cause and result.

Power window
------------

The power check counted the whole workload run, of which the first 316 us is register set-up over SPI
with the datapath held in reset and the clock running.
It now counts the data phase alone (``power.from_ns`` and ``power.to_ns`` in the sign-off configuration).
The times come from a run of the testbench on the RTL with a bound monitor, outside the repository, that
printed the release of the ADC reset and the last symbol byte.

.. list-table::
   :header-rows: 1

   * - Event
     - Time (ns)
   * - ADC reset released (CTRL write)
     - 316,446.147
   * - Window start, one block (8,000 cycles) later
     - 383,113
   * - Last symbol byte (``sym_valid`` at the rising edge of ``sym_clk``)
     - 1,169,489.385
   * - Window end
     - 1,169,490
   * - Run end
     - 1,181,692.944

``workload_ns`` is 786,377 in the window.
On the release 1.4 database the window raises the figure from 61.75 to 71.05 mW, and the functional IR
drop from 0.276% to 0.304% (``signoff run --only power,ir``, run on the release 1.4 build folder with the
window added to its configuration).

Baseline
--------

Trial 0 is commit 6c6c2b6, the main branch as it stood, built through the electrical stage at 12 threads
from the clock tree database of release 1.4 (the stages before the global route have the same inputs, so
their databases are those of release 1.4).
It differs from release 1.4 only in the global route's TopMetal1 capacity (half its tracks, less 10%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Trial 0
   * - Detailed route, iterations to a clean route
     - 30 (4,694 s)
     - 13 (1,930 s)
   * - ECO, router violations left
     - 14
     - 0
   * - Setup at the slow corner after the electrical stage
     - +0.106 ns
     - +0.075 ns (func)
   * - Hold after the electrical stage
     - +0.100 ns
     - +0.100 ns (func and shift, fast)
   * - ``power_mw`` in the window
     - 71.046
     - 71.312
   * - core power (``power_mw - macro_power_mw - pad_power_mw``)
     - 50.849
     - 51.115
   * - clock, sequential, combinational (mW)
     - 19.292, 22.207, 9.350
     - 19.434, 22.208, 9.473
   * - ``ir_drop_pct``
     - 0.304
     - 0.309

The core power goal is 85% of trial 0's 51.115 mW, 43.44 mW, with ``power_mw`` at most 71.312 and cell
area at most 956,029 um2 (goals in the sign-off configuration).

The breakdown sums the power check's ``power/instances.tsv`` by class and unit
(``scripts/power_breakdown.py``, which traces each flop's clock pin back to a clock gate or to its group's
clock mux in the final netlist).

.. list-table:: Trial 0 in the window, by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Release 1.4
     - Trial 0
   * - SRAM macros (four tap banks, two input chip buffers, two despreading buffers, symbol buffer)
     - 9
     - 14.804
     - 14.804
   * - Pads
     - 74
     - 5.393
     - 5.393
   * - Clock tree buffers
     - 1,138
     - 13.901
     - 13.933
   * - Clock balance buffers
     - 244 and 249
     - 5.185
     - 5.295
   * - Clock gates and muxes
     - 106
     - 0.203
     - 0.203
   * - Flops and latches behind a clock gate
     - 3,250
     - 2.007
     - 2.008
   * - Flops and latches with no clock gate
     - 3,869
     - 20.199
     - 20.200
   * - Flow buffers (repair and fanout)
     - 7,026 and 7,099
     - 3.691
     - 3.811
   * - Hold buffers
     - 1,009 and 978
     - 0.072
     - 0.074
   * - Other logic
     - 39,216
     - 5.587
     - 5.589

.. list-table:: Trial 0 in the window, by unit (mW)
   :header-rows: 1

   * - Unit
     - Total
     - Flops with no gate
     - Clock tree and balance buffers
   * - Equalizer
     - 30.758 (8.988 of it SRAM)
     - 8.708
     - 5.895
   * - Pilot loops
     - 15.459 (2.633 SRAM)
     - 5.067
     - 5.988
   * - Despreader
     - 6.470 (3.170 SRAM)
     - 0.969
     - 1.564
   * - Front end
     - 5.781
     - 2.028
     - 1.895
   * - Register file
     - 4.650
     - 2.428
     - 2.222
   * - Formatter
     - 1.318 (0.012 SRAM)
     - 0.672
     - 0.546
   * - Clock and reset, BIST
     - 1.482
     - 0.327
     - 1.120
   * - Pad ring
     - 5.393
     - 
     - 

An ungated flop draws about 5.2 uW in the window, most of it the internal power of its clock pin, and its
leaf clock net about 1.2 uW more, while a flop behind a closed gate draws 0.2 to 0.6 uW.
A balance buffer (sg13g2_buf_16, fanout 1) draws about 21 uW, of which 17.5 uW is its own internal
power at 120 MHz.
These two lines are 25.5 of the 51.1 mW of core power and are where the trials start.

Timing exceptions
=================

The sign-off command's exceptions check counts 21 exceptions in the constraints of the four modes: the
14 path exceptions and the 7 case analyses.
Its figure ``excepted_endpoints`` adds up, over the modes, the endpoints that each path exception covers
at the slow corner.
The second sign-off gave 26,892 (runs/signoff.csv), and its output folder, which held the split, is no
longer available.
The split below is read from the first sign-off's timing audit (``timing/MODE/slow_1p08V_125C/audit.tsv``
beside its report.json), which ran the same constraint files and gave 26,332.
Since the constraint files are the same, the 560 more endpoints of the second sign-off come from its
netlist (the combiner stage adds 134 flops).

Path exceptions
---------------

Endpoints covered in the first sign-off, slow corner.
The bist mode reads the functional constraints, so its column repeats func.

.. list-table::
   :header-rows: 1

   * - Exception
     - Line
     - func
     - bist
     - shift
     - capture
   * - Symbol port, multicycle 3 for setup from clk_core to the outputs
     - demod_chip_flow.sdc:62
     - 10
     - 10
     - 
     - 
   * - Symbol port, multicycle 3 for hold
     - demod_chip_flow.sdc:63
     - 10
     - 10
     - 
     - 
   * - clk_adc to clk_core, max delay 8 ns
     - demod_chip_flow.sdc:68
     - 49
     - 49
     - 
     - 
   * - clk_adc to clk_core, no hold
     - demod_chip_flow.sdc:69
     - 49
     - 49
     - 
     - 
   * - clk_core to clk_adc, max delay 8 ns
     - demod_chip_flow.sdc:71
     - 17
     - 17
     - 
     - 
   * - clk_core to clk_adc, no hold
     - demod_chip_flow.sdc:72
     - 17
     - 17
     - 
     - 
   * - clk_spi to clk_core, max delay 8 ns
     - demod_chip_flow.sdc:77
     - 61
     - 61
     - 
     - 
   * - clk_spi to clk_core, no hold
     - demod_chip_flow.sdc:78
     - 61
     - 61
     - 
     - 
   * - clk_core to clk_spi, max delay 8 ns
     - demod_chip_flow.sdc:80
     - 46
     - 46
     - 
     - 
   * - clk_core to clk_spi, no hold
     - demod_chip_flow.sdc:81
     - 46
     - 46
     - 
     - 
   * - rst_n, max delay 8 ns
     - demod_chip_flow.sdc:87
     - 77
     - 77
     - 
     - 
   * - rst_n, no hold
     - demod_chip_flow.sdc:88
     - 77
     - 77
     - 
     - 
   * - rst_n in the test modes, max delay 8 ns
     - demod_chip_scan.sdc:42
     - 
     - 
     - 6,323
     - 6,323
   * - rst_n in the test modes, no hold
     - demod_chip_scan.sdc:43
     - 
     - 
     - 6,323
     - 6,323
   * - Total
     - 
     - 520
     - 520
     - 12,646
     - 12,646

Of the 26,332 endpoints, 25,292 (96%) are the reset pins that rst_n reaches through the bypassed
synchronizers in shift and capture, counted once for the max delay and once for the hold exception in each
of the two modes.
The functional crossings and the chip reset cover 500 endpoints in each of func and bist, and the symbol
port multicycle its 10 outputs.

Case analyses
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Line
     - Modes
   * - test_mode at 0
     - demod_chip_flow.sdc:29
     - func, bist
   * - scan_in at 0
     - demod_chip_flow.sdc:31
     - func, bist
   * - scan_en at 0
     - demod_chip_func.sdc:5
     - func, bist
   * - scan_en at 0
     - demod_chip_capture.sdc:3
     - capture
   * - scan_en at 1
     - demod_chip_shift.sdc:3
     - shift
   * - test_mode at 1
     - demod_chip_scan.sdc:21
     - shift, capture
   * - adc_clk and spi_sclk at 0
     - demod_chip_scan.sdc:23
     - shift, capture

Reasons
-------

Every one of the 21 exceptions was read in the constraint files, and each has its reason in a comment
right above it, or above the pair that it belongs to (a max delay with its hold exception, the setup
multicycle with the hold one).
No comment was added.
The first sign-off's check agrees: ``0 of 21 exceptions have no reason``, ``0 of 21 exceptions match no
path in any mode``, and no blanket exception.

The command notes that it does not prove the symbol port multicycle (lines 62 and 63).
The top-level bench checks the phase that it rests on: while port timing is watched, every change of
sym_valid, sym_start or sym_data must come one core period after the rising edge of sym_clk, within
0.1 ns (tb/bench_port.svh, forwarded timing).
The crossing bounds rest on the synchronizer schemes that the command's crossings check finds in the
netlist, which passed in both sign-offs.

Hassaleh-DEMOD integration notes
================================

Hassaleh-DEMOD is a two-antenna W-CDMA broadcast demodulator in IHP SG13G2, delivered as a whole chip
with its pad ring of 74 pads.
It takes 8-bit I/Q samples of two antennas on two ADC ports, is configured over SPI, and sends soft symbols
of up to 16 codes on a byte-wide symbol port with a forwarded clock.
The datapath is given in the Hassaleh-DEMOD specification, and every port and register in the
Hassaleh-DEMOD interface.
These notes cover what a board or a larger system must provide, and the views delivered with the chip.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Signed off at
   * - VDD, core
     - 6
     - 1.2 V
     - 1.08 V (125 C) to 1.32 V (-40 C)
   * - VSS, core ground
     - 6
     - 0 V
     -
   * - IOVDD, pad ring
     - 1
     - 3.3 V
     - 3.0 V to 3.6 V
   * - IOVSS, pad ring ground
     - 1
     - 0 V
     -

The core supply pads are spread over all four edges, and both I/O supply pads are on the west edge.
The 60 signal pads are the kit's 3.3 V cells, sg13g2_IOPadIn for the 48 inputs and sg13g2_IOPadOut16mA for
the 12 outputs.
No pad is bidirectional, and no output is ever put into a high-impedance state.
The pad order on each edge is given in the specification, section Pads and floorplan.

The die is 2,268.00 um square and the core 1,542.24 um square, as fixed at RTL freeze (specification,
section Pads and floorplan).
Bond pads are 70 um square at a pitch of 85.7 um on the north, east and south edges, and 95.75 um on the
west edge.

The functional peak is estimated at 70 mW, about 58 mA from VDD at 1.2 V, and shift at 10 to 15 mW.
The I/O supply current depends on the board load of the 12 outputs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Notes
   * - ``clk``
     - north edge, northwest corner
     - 120 MHz in func and bist, 25 MHz in shift and capture
     - core clock. Its falling edge clocks half of the flops in shift and capture, so its duty cycle is
       50% there.
   * - ``adc_clk``
     - south edge, between ``adc_a_i`` and ``adc_a_q``
     - 7.68 MHz
     - forwarded by the ADC of antenna A and shared by both ports, samples taken on its falling edge
   * - ``spi_sclk``
     - north edge
     - 20 MHz at most
     - SPI mode 0, low while idle, and running only within a frame
   * - ``sym_clk`` (output)
     - north edge
     - 30 MHz, ``clk`` divided by four
     - high for two core cycles

The three input clocks are asynchronous to each other, and any phase between them is allowed.
Sign-off applies 250 ps of setup uncertainty and 50 ps of hold uncertainty to every clock, which must also
hold the jitter of its source.
The front end takes a sample pair at most every 14 core cycles, so ``adc_clk`` must stay below 8.57 MHz on
average, or the input FIFO fills and drops pairs (STATUS.FIFO_OVERFLOW).
The code timing loop of the chip follows the small offset between the ADC sample clock and the received
chip rate.

Register reads over SPI need ``clk`` to be running, and return 0 without it.

Board timing
------------

The ports are timed at the pads as below, with 10 pF of board load on every output.
A heavier load takes from the budgets in the specification, section Interface timing, which also derives
the margins inside the chip.

.. list-table::
   :header-rows: 1

   * - Ports
     - The board must
   * - ``adc_a_i``, ``adc_a_q``, ``adc_b_i``, ``adc_b_q``
     - change the data only between 0 and 52 ns after a rising edge of ``adc_clk`` at the pads
   * - ``spi_cs_n``, ``spi_mosi``
     - change them only between 0 and 20 ns after a falling edge of ``spi_sclk`` at the pads
   * - ``spi_miso``
     - take each bit at the rising edge after the one that launches it, with at most 25 ns of board delay
       and setup, and no hold after that edge
   * - ``sym_valid``, ``sym_start``, ``sym_data``
     - take each byte at the rising edge of ``sym_clk``, with at most 15 ns of setup and board skew, and
       no hold after that edge

Reset and start-up
------------------

``rst_n`` is asserted asynchronously and must stay low for at least 420 ns while ``clk`` and
``adc_clk`` run, so it is held low until both supplies are up and both clocks have started.
Its release passes a two-stage synchronizer in the core domain and in the ADC domain.
An SPI frame that is in progress when ``rst_n`` rises is ignored, so the first frame must start after the
release.
After the reset the datapath and the ADC capture stay in reset until software releases them, and the
sequence that loads and starts the chip is given in the interface description, section Starting the chip.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Other pins
   * - func
     - 0
     - 0
     - 120 MHz
     -
   * - bist
     - 0
     - 0
     - 120 MHz
     - BIST started and read over SPI
   * - shift
     - 1
     - 1
     - 25 MHz
     - ``adc_clk`` and ``spi_sclk`` held low
   * - capture
     - 1
     - 0
     - 25 MHz
     - ``adc_clk`` and ``spi_sclk`` held low

Every flip-flop is on one of eight scan chains.
The chains start at ``scan_in[7:0]`` on the west edge and end on ``sym_data[7:0]``, which carry the scan
outputs while ``test_mode`` is 1.
While ``test_mode`` is 1 the flops of the ADC and SPI domains run on ``clk``, and every reset comes
directly from ``rst_n``.
The tester changes its inputs 5 to 15 ns after the rising edge of ``clk`` and strobes the outputs 5 ns
before the next rising edge.
``test_mode`` and ``scan_en`` are static within a mode.
``test_mode`` moves two of the four shift groups between the rising and the falling edge of ``clk``, which
can give them a spurious edge, so it is changed only while ``rst_n`` is low.
After test, ``rst_n`` is asserted for its minimum length with ``test_mode`` low before functional use.

The chain description lists every cell of every chain in order, with its shift group and clock edge, and
the lockup latches where a chain passes from a rising to a falling group.
A pattern generator reads it with the final netlist.

The SRAM macros are outside the chains, and their wrappers hold them disabled while ``test_mode`` is 1.
They are tested by the memory BIST, started over SPI by BIST_CTRL, with one done and one fail flag for each
macro in BIST_DONE and BIST_FAIL.
A run takes 23,040 core cycles and a few for each macro, about 0.19 ms at 120 MHz.
The BIST overwrites every macro, so the tap coefficients must be loaded again after it.

Hand-off views
--------------

The Makefile builds these views from a clean checkout with the final layout.
They are build products and are not kept in the repository.
The flow reaches detailed placement so far, so none of them has been built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the final layout with seal ring and metal fill, macros and pad cells merged
   * - LEF
     - the abstract of the chip: outline, bond pad pins and blockages
   * - Liberty
     - a timing model of the chip at its pads, at the slow and fast corners
   * - Netlist
     - the final Verilog netlist, with pad cells, scan chains and clock tree
   * - SPEF
     - parasitics extracted from the final layout, for each corner
   * - SDC
     - one constraint set for each mode: ``demod_chip_func.sdc``, ``demod_chip_shift.sdc``,
       ``demod_chip_capture.sdc`` and ``demod_chip_bist.sdc``
   * - IR-drop results
     - static drop on VDD and VSS for the functional peak and for shift, each at 1.25 times its power
   * - Chain description
     - every cell of every chain in order, with its group and edge
   * - BIST simulation
     - the memory BIST run on the final netlist, passing on all nine macros

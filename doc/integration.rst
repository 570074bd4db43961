Hassaleh-DEMOD integration notes
================================

Hassaleh-DEMOD is a two-antenna W-CDMA broadcast demodulator in IHP SG13G2, delivered as a whole chip
with a ring of 74 pads.
It takes 8-bit I/Q samples of two antennas on two ADC ports, is configured over SPI, and sends soft symbols
of up to 16 codes on a byte-wide symbol port with a forwarded clock.
The datapath is given in the Hassaleh-DEMOD specification, and every port and register in the
Hassaleh-DEMOD interface.
These notes give what a board and a tester must provide, the measured power and IR drop, and the views
delivered with the layout.

The chip is not signed off.
Every measured figure below names the run that gave it, and the run records are kept under runs/.
The final run (runs/release_1.8.rst, commit 4c46fc3, revision A with the spare pool) is the latest run
on a complete layout; tables that still give release 1.5, 1.6 or 1.7 (runs/release_1.5.rst,
runs/release_1.6.rst, runs/release_1.7.rst) say so.
Where it gives no figure, the figure of the second sign-off (runs/signoff_second.rst) stands, and the
text says so.

Revisions
---------

The layout described here is revision A. Its base layers hold a pool of spare cells (specification,
Spare cells), so that revision B can be made by changing metal and via layers alone.
Revision B is planned as an ECO of release 1.6.
Revision B adds two read-only registers and changes nothing else at the ports:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Revision A
     - Revision B
   * - 0x1C
     - REVISION
     - unlisted, reads 0
     - 0x0001, bits 3 to 0 the metal revision
   * - 0x1D
     - DROP_COUNT
     - unlisted, reads 0
     - bits 7 to 0, the sample pairs that a full FIFO dropped since the datapath reset, stopping at 255

A host tells the two revisions apart by reading REVISION.
Revision B's layout has not been built, so no figure below is of it, and the masks that it changes are
not known yet; its plan keeps every layer from Via4 up and every cell in its place.

Pads
----

The die is 2,268.00 um square and the core 1,542.24 um square, fixed at RTL freeze.
Each edge holds 19 pad sites, except the west edge with 17, spread evenly along the edge, and every I/O
cell is 80 um wide and 180 um high.
Bond pads are 70 um square, at a pitch of about 85.7 um on the north, east and south edges and 95.75 um
on the west edge.
The table gives the pads in order along each edge, west to east on the north and south edges and south to
north on the east and west edges, with the centre of each bond pad from the lower left corner of the die.
The positions are those of the final layout of release 1.1 (runs/release_1.1.rst), rounded to 1 um, and they
are the same as in the first sign-off; the pad ring has not moved since, and the routing check of the
final run (runs/release_1.6.rst) lists the bond pads at the same places.

.. csv-table:: Pads
   :header: Edge, Order, Pad, Direction, Cell, x (um), y (um)

   North, 1, ``clk``, in, sg13g2_IOPadIn, "363", "2,163"
   North, 2, VDD, core supply, sg13g2_IOPadVdd, "449", "2,163"
   North, 3, ``spi_sclk``, in, sg13g2_IOPadIn, "534", "2,163"
   North, 4, ``spi_cs_n``, in, sg13g2_IOPadIn, "620", "2,163"
   North, 5, ``spi_mosi``, in, sg13g2_IOPadIn, "706", "2,163"
   North, 6, ``spi_miso``, out, sg13g2_IOPadOut16mA, "791", "2,163"
   North, 7, VSS, core supply, sg13g2_IOPadVss, "877", "2,163"
   North, 8, ``sym_clk``, out, sg13g2_IOPadOut16mA, "963", "2,163"
   North, 9, ``sym_valid``, out, sg13g2_IOPadOut16mA, "1,048", "2,163"
   North, 10, ``sym_start``, out, sg13g2_IOPadOut16mA, "1,134", "2,163"
   North, 11, ``sym_data[0]``, out, sg13g2_IOPadOut16mA, "1,220", "2,163"
   North, 12, ``sym_data[1]``, out, sg13g2_IOPadOut16mA, "1,305", "2,163"
   North, 13, ``sym_data[2]``, out, sg13g2_IOPadOut16mA, "1,391", "2,163"
   North, 14, ``sym_data[3]``, out, sg13g2_IOPadOut16mA, "1,477", "2,163"
   North, 15, ``sym_data[4]``, out, sg13g2_IOPadOut16mA, "1,562", "2,163"
   North, 16, ``sym_data[5]``, out, sg13g2_IOPadOut16mA, "1,648", "2,163"
   North, 17, ``sym_data[6]``, out, sg13g2_IOPadOut16mA, "1,734", "2,163"
   North, 18, ``sym_data[7]``, out, sg13g2_IOPadOut16mA, "1,819", "2,163"
   North, 19, VDD, core supply, sg13g2_IOPadVdd, "1,905", "2,163"
   East, 1, VSS, core supply, sg13g2_IOPadVss, "2,163", "363"
   East, 2, ``adc_b_i[0]``, in, sg13g2_IOPadIn, "2,163", "449"
   East, 3, ``adc_b_i[1]``, in, sg13g2_IOPadIn, "2,163", "534"
   East, 4, ``adc_b_i[2]``, in, sg13g2_IOPadIn, "2,163", "620"
   East, 5, ``adc_b_i[3]``, in, sg13g2_IOPadIn, "2,163", "706"
   East, 6, ``adc_b_i[4]``, in, sg13g2_IOPadIn, "2,163", "791"
   East, 7, ``adc_b_i[5]``, in, sg13g2_IOPadIn, "2,163", "877"
   East, 8, ``adc_b_i[6]``, in, sg13g2_IOPadIn, "2,163", "963"
   East, 9, ``adc_b_i[7]``, in, sg13g2_IOPadIn, "2,163", "1,048"
   East, 10, VDD, core supply, sg13g2_IOPadVdd, "2,163", "1,134"
   East, 11, ``adc_b_q[0]``, in, sg13g2_IOPadIn, "2,163", "1,220"
   East, 12, ``adc_b_q[1]``, in, sg13g2_IOPadIn, "2,163", "1,305"
   East, 13, ``adc_b_q[2]``, in, sg13g2_IOPadIn, "2,163", "1,391"
   East, 14, ``adc_b_q[3]``, in, sg13g2_IOPadIn, "2,163", "1,477"
   East, 15, ``adc_b_q[4]``, in, sg13g2_IOPadIn, "2,163", "1,562"
   East, 16, ``adc_b_q[5]``, in, sg13g2_IOPadIn, "2,163", "1,648"
   East, 17, ``adc_b_q[6]``, in, sg13g2_IOPadIn, "2,163", "1,734"
   East, 18, ``adc_b_q[7]``, in, sg13g2_IOPadIn, "2,163", "1,819"
   East, 19, VSS, core supply, sg13g2_IOPadVss, "2,163", "1,905"
   South, 1, VDD, core supply, sg13g2_IOPadVdd, "363", "105"
   South, 2, ``adc_a_i[0]``, in, sg13g2_IOPadIn, "449", "105"
   South, 3, ``adc_a_i[1]``, in, sg13g2_IOPadIn, "534", "105"
   South, 4, ``adc_a_i[2]``, in, sg13g2_IOPadIn, "620", "105"
   South, 5, ``adc_a_i[3]``, in, sg13g2_IOPadIn, "706", "105"
   South, 6, ``adc_a_i[4]``, in, sg13g2_IOPadIn, "791", "105"
   South, 7, ``adc_a_i[5]``, in, sg13g2_IOPadIn, "877", "105"
   South, 8, ``adc_a_i[6]``, in, sg13g2_IOPadIn, "963", "105"
   South, 9, ``adc_a_i[7]``, in, sg13g2_IOPadIn, "1,048", "105"
   South, 10, ``adc_clk``, in, sg13g2_IOPadIn, "1,134", "105"
   South, 11, ``adc_a_q[0]``, in, sg13g2_IOPadIn, "1,220", "105"
   South, 12, ``adc_a_q[1]``, in, sg13g2_IOPadIn, "1,305", "105"
   South, 13, ``adc_a_q[2]``, in, sg13g2_IOPadIn, "1,391", "105"
   South, 14, ``adc_a_q[3]``, in, sg13g2_IOPadIn, "1,477", "105"
   South, 15, ``adc_a_q[4]``, in, sg13g2_IOPadIn, "1,562", "105"
   South, 16, ``adc_a_q[5]``, in, sg13g2_IOPadIn, "1,648", "105"
   South, 17, ``adc_a_q[6]``, in, sg13g2_IOPadIn, "1,734", "105"
   South, 18, ``adc_a_q[7]``, in, sg13g2_IOPadIn, "1,819", "105"
   South, 19, VSS, core supply, sg13g2_IOPadVss, "1,905", "105"
   West, 1, VSS, core supply, sg13g2_IOPadVss, "105", "368"
   West, 2, ``scan_in[0]``, in, sg13g2_IOPadIn, "105", "464"
   West, 3, ``scan_in[1]``, in, sg13g2_IOPadIn, "105", "559"
   West, 4, ``scan_in[2]``, in, sg13g2_IOPadIn, "105", "655"
   West, 5, ``scan_in[3]``, in, sg13g2_IOPadIn, "105", "751"
   West, 6, VDD, core supply, sg13g2_IOPadVdd, "105", "847"
   West, 7, IOVSS, pad ring supply, sg13g2_IOPadIOVss, "105", "942"
   West, 8, ``rst_n``, in, sg13g2_IOPadIn, "105", "1,038"
   West, 9, ``test_mode``, in, sg13g2_IOPadIn, "105", "1,134"
   West, 10, ``scan_en``, in, sg13g2_IOPadIn, "105", "1,230"
   West, 11, IOVDD, pad ring supply, sg13g2_IOPadIOVdd, "105", "1,326"
   West, 12, VSS, core supply, sg13g2_IOPadVss, "105", "1,421"
   West, 13, ``scan_in[4]``, in, sg13g2_IOPadIn, "105", "1,517"
   West, 14, ``scan_in[5]``, in, sg13g2_IOPadIn, "105", "1,613"
   West, 15, ``scan_in[6]``, in, sg13g2_IOPadIn, "105", "1,709"
   West, 16, ``scan_in[7]``, in, sg13g2_IOPadIn, "105", "1,804"
   West, 17, VDD, core supply, sg13g2_IOPadVdd, "105", "1,900"

The 60 signal pads are the kit's 3.3 V cells: sg13g2_IOPadIn for the 48 inputs and sg13g2_IOPadOut16mA for
the 12 outputs.
No pad is bidirectional, and no output is ever put into a high-impedance state.
Inputs that a mode does not use are still inputs and must be driven: ``scan_in[7:0]``, ``test_mode`` and
``scan_en`` are tied low on a board for functional use.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Signed off at
   * - VDD, core
     - 6, two on the north and west edges, one on the east and south edges
     - 1.2 V
     - 1.08 V (125 C, slow) to 1.32 V (-40 C, fast), power and IR drop at 1.2 V (25 C, typical)
   * - VSS, core ground
     - 6, two on the east and west edges, one on the north and south edges
     - 0 V
     -
   * - IOVDD, pad ring
     - 1, west edge
     - 3.3 V
     - 3.0 V to 3.6 V
   * - IOVSS, pad ring ground
     - 1, west edge
     - 0 V
     -

The core pads feed a ring on TopMetal1 and TopMetal2 around the core.
The functional peak of 55.9 mW in the final run (runs/release_1.6.rst) is about 47 mA at 1.2 V, or
about 8 mA for each VDD pad if the pads share it evenly; 5.4 mW of it is in the pads.
The I/O supply current depends on the board load of the 12 outputs, which sign-off takes as 10 pF each.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Notes
   * - ``clk``
     - north edge, first pad from the northwest corner
     - 120 MHz in func and bist, 25 MHz in shift and capture
     - core clock. In shift and capture its falling edge clocks half of the flops, so its duty cycle must
       be 50% there.
   * - ``adc_clk``
     - south edge, between ``adc_a_i`` and ``adc_a_q``
     - 7.68 MHz within 2%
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
Sign-off applies 250 ps of setup uncertainty and 50 ps of hold uncertainty to every clock, and this must
also cover the jitter of its source.
The front end takes a sample pair at most every 14 core cycles.
Above 8.57 MHz on average the input FIFO fills and drops pairs (STATUS.FIFO_OVERFLOW).
Register reads over SPI need ``clk`` to be running, and without it return 0 or the word of the last read
that the core answered.

Inside the chip, each clock must reach its registers within 3.5 ns of its arrival at the pad input, with
at most 0.6 ns of skew on one edge.
The board driver's own delay is not part of that figure, but its slew is.
The constraints of every mode also hold each pin of the clock network inside the chip to a transition of
0.30 ns (``set_max_transition -clock_path``).
OpenSTA does not apply that limit to a propagated clock, so its slew report shows no miss against it.
The pad input, which takes the board's edge, is not held to it.
The latest measure is in the list of what is not signed off, below.

Board timing
------------

Every input is timed as driven by a board buffer (sg13g2_buf_4) and every output into 10 pF.
A heavier load takes from the budgets in the specification, section Interface timing, which also derives
the margins inside the chip.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference edge at the pads
     - The board must
   * - ``adc_a_i``, ``adc_a_q``, ``adc_b_i``, ``adc_b_q``
     - rising edge of ``adc_clk``
     - change the data only between 0 and 52 ns after the edge
   * - ``spi_cs_n``, ``spi_mosi``
     - falling edge of ``spi_sclk``
     - change them only between 0 and 20 ns after the edge
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - take each bit at the rising edge after the one that launches it, within 25 ns of board delay and
       setup, with no hold after the edge
   * - ``sym_valid``, ``sym_start``, ``sym_data``
     - rising edge of ``sym_clk``
     - take each byte at the rising edge of ``sym_clk``, within 15 ns of board skew and setup, with no hold
       after the edge

.. list-table:: Output port slack, worst over the outputs, release 1.5 (runs/release_1.5.rst)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func and bist
     - slow
     - 8.616 (``sym_data[7]``)
     - 5.622 (``spi_miso``)
   * - func and bist
     - typical
     - 9.074 (``sym_data[7]``)
     - 3.239 (``spi_miso``)
   * - func and bist
     - fast
     - 9.324 (``sym_data[7]``)
     - 2.106 (``spi_miso``)
   * - shift and capture
     - slow
     - 5.604 (``spi_miso``)
     - 7.465 (``sym_data[0]``)
   * - shift and capture
     - typical
     - 9.123 (``spi_miso``)
     - 4.376 (``sym_data[0]``)
   * - shift and capture
     - fast
     - 10.919 (``spi_miso``)
     - 2.868 (``sym_data[0]``)

The slacks are those of the sign-off's slack check, whose output delays are the budgets above.
The registers at the ports of each clock must also lie within the command's skew bound of each other
(check clocks, port skew), and they did in every mode and corner of that run.

.. list-table:: Port register skew, worst over the corners, release 1.5 (runs/release_1.5.rst)
   :header-rows: 1

   * - Clock
     - Modes
     - Port registers
     - Bound (ns)
     - Skew (ns)
   * - ``clk``
     - func and bist
     - 10
     - 0.5
     - 0.090 (slow)
   * - ``adc_clk``
     - func and bist
     - 32
     - 3.9062
     - 0.028 (slow)
   * - ``spi_sclk``
     - func and bist
     - 35
     - 1.5
     - 0.007 (slow)
   * - ``clk``
     - shift and capture
     - 6,678
     - 1.2
     - 0.488 (slow)

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum length
     - Released
   * - Chip
     - ``rst_n`` low, asynchronously
     - 420 ns, with ``clk`` and ``adc_clk`` running
     - through a two-stage synchronizer in the core and the ADC domain
   * - Datapath
     - CTRL.DP_RESET, or a running BIST
     - one SPI frame
     - by writing CTRL.DP_RESET to 0
   * - ADC
     - CTRL.ADC_RESET
     - three ``adc_clk`` periods
     - by writing CTRL.ADC_RESET to 0, synchronized into the ADC domain
   * - SPI frame
     - ``spi_cs_n`` high, or the chip reset
     - one ``spi_sclk`` period
     - at the falling edge of ``spi_cs_n``

At power-up ``rst_n`` is held low until both supplies are up and ``clk`` and ``adc_clk`` run, then for at
least 420 ns more.
An SPI frame in progress when ``rst_n`` rises is ignored, so the first frame starts after the release.
After the chip reset, CTRL.DP_RESET and CTRL.ADC_RESET are 1.
Software loads the scrambling code and phase, the code table, the gains and the tap coefficients, waits for
STATUS.CODE_READY, and clears DP_RESET and then ADC_RESET (interface description, section Starting the
chip).
A reset of one domain leaves the others running, and no port accepts a transfer while the logic behind it
is in reset.

Modes and constraints
---------------------

Each mode has its own constraint file, delivered with the views.
The files read the constraints that they share from the same folder, so they are kept together.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Use
   * - func
     - demod_chip_func.sdc
     - 0
     - 0
     - 8.333 ns
     - normal operation
   * - bist
     - demod_chip_bist.sdc, the functional constraints as they stand
     - 0
     - 0
     - 8.333 ns
     - memory BIST under SPI control, datapath held in reset
   * - shift
     - demod_chip_shift.sdc
     - 1
     - 1
     - 40 ns
     - scan load and unload
   * - capture
     - demod_chip_capture.sdc
     - 1
     - 0
     - 40 ns
     - stuck-at capture

demod_chip_func.sdc reads demod_chip_flow.sdc, which holds the clocks, port delays and crossing bounds of
func and bist.
demod_chip_shift.sdc and demod_chip_capture.sdc read demod_chip_scan.sdc, which holds those of the test
modes.
The sign-off times every mode at the slow, typical and fast corners.

The constraints hold some pins at a constant value (case analysis), and a board or tester must keep them
there for the timing to stand.

.. list-table::
   :header-rows: 1

   * - Modes
     - Held by the constraints
     - What the board or tester provides
   * - func, bist
     - ``test_mode`` at 0, ``scan_en`` at 0, ``scan_in[7:0]`` at 0
     - the three tied low
   * - shift, capture
     - ``test_mode`` at 1
     - ``test_mode`` high for the whole test, changed only while ``rst_n`` is low, since it moves G1 and
       G3 to the falling edge and can give them a spurious edge
   * - shift, capture
     - ``adc_clk`` and ``spi_sclk`` at 0
     - both held low, since in test the ADC and SPI domains run from the branches of G0 and G3 and these
       pads reach only the deselected inputs of the test clock muxes
   * - shift
     - ``scan_en`` at 1
     - ``scan_en`` high through the whole load and unload
   * - capture
     - ``scan_en`` at 0
     - ``scan_en`` low for the capture cycles

``scan_en`` is held constant in every mode, so the sign-off does not time its change between shift and
capture.
The flow times it as an input 4 ns after the rising edge of ``clk`` at the functional period, which leaves
its tree about 4 ns.
The tester changes ``scan_en`` 25 to 35 ns after the rising edge of ``clk``, after the falling edge,
which leaves its tree at least 5 ns before the next rising edge.
The falling groups take the last bit of a load at the falling edge that follows the last rising shift
edge, so a change within the window of the other inputs would turn that edge into a capture edge and lose
the load of every falling-group flop.
A capture cycle then holds a rising edge, for G0, G2 and the ADC domain, followed by a falling edge, for
G1, G3 and the SPI domain, and a pattern generator models the falling groups as captured after the rising
ones.
The scan simulation (``make scan-sim``) loads one pattern, changes ``scan_en`` 30 ns after the rising edge
around one capture cycle and unloads, and it fails unless every flop holds its loaded bit before the
capture and every chain unloads what its flops held after it.
Its self-test makes the change 10 ns after the rising edge and must then fail on the falling-group flops.

In shift and capture the tester drives ``scan_in``, the ADC data and the SPI inputs between 5 and 15 ns
after the rising edge of ``clk`` and strobes every output 5 ns before the next rising edge.
The 5 ns start keeps the inputs of the rising groups clear of the clock insertion without delay cells, and
the 15 ns end leaves the falling groups about 5 ns of setup after the pad.
``rst_n`` reaches every reset pin directly in the test modes, bypassing the synchronizers, and is timed
there as a tester input on ``clk``.
The tester changes it only in a cycle whose ``clk`` pulse it leaves out, 5 to 15 ns after the missing
rising edge, and leaves out the next pulse too.
The first edge that takes the change is then the rising edge two periods later, so recovery is timed over
two cycles and removal at the missing edge.

Scan test
---------

Every flip-flop of the logic but one is on one of eight scan chains, and the 30 flops of the spare pool
are on none.
Chain ``n`` runs from ``scan_in[n]`` on the west edge to ``sym_data[n]`` on the north edge, since the
symbol port pads carry the scan outputs while ``test_mode`` is 1.
The SPI frame guard stays off the chains, because its output clears the SPI bit counter and shift register.
The flops form four shift groups, G0 and G2 on the rising and G1 and G3 on the falling edge of ``clk`` in
the test modes.
Every chain starts and ends in a rising group.
The clk_adc and clk_spi flops form trees of their own, which shift on the edges of G0 and G3.
A chain passes a lockup latch wherever it goes from one clock tree to another, except from a falling to a
rising tree, as the specification gives under Lockup latches.
The SRAMs are outside the chains, and their wrappers hold every enable low while ``test_mode`` is 1.
The spare flops have D, SCD and SCE tied low and their clock gate shut (specification, Spare cells), so
they hold their power-up state in every mode and drive nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Flops on the chains
     - 7,145, 8 chains of 893 to 894 flops, equal in length against 5%
     - release 1.8 (runs/release_1.8.rst, commit 4c46fc3), chain description
   * - Lockup latches
     - 6, three from a rising to a falling tree and three between trees of one edge into or out of
       clk_adc and clk_spi. The three crossings from a falling to a rising tree take none.
     - release 1.8, chain description
   * - Shift clock
     - 25 MHz, 35.76 us for one chain load of 894 cycles, as many as the longest chain has flops
     - release 1.8, chain description
   * - Shift through every chain on the placed database
     - passes, every chain shifts 889 cycles for its 889 flops, 1,850 cycles simulated
     - lockup latch run (runs/lockup_latches.rst), scan shift simulation
   * - Load, one capture cycle and unload on the placed database, ``scan_en`` changed 30 ns after the
       rising edge
     - passes in every chain, with every flop at its loaded bit before the capture and all 889 bits of each
       chain unloaded as its flops held them after it. With the change at 10 ns, 1,114 falling-group flops
       in chains 3, 4 and 5 lose their loaded bit.
     - scan capture run (runs/scan_capture.rst), scan simulation
   * - Shift, and load, capture and unload, on the final netlist
     - both pass in every chain: as many cycles as the chain has flops, 1,860 shift cycles; every flop at
       its loaded bit before the capture and every chain unloaded as its flops held them after it, some
       SRAM read registers unknown after the capture (up to 64 a chain)
     - release 1.8, scan-sim step of ``make signoff`` on its final database

The test sequence is:

#. Set ``test_mode`` to 1 while ``rst_n`` is low, and hold ``adc_clk`` and ``spi_sclk`` low.
#. Release ``rst_n`` in the input window of a left-out ``clk`` pulse, and resume ``clk`` after two
   left-out pulses.
#. Raise ``spi_cs_n`` once to clear the frame guard, then hold it low.
#. With ``scan_en`` at 1, shift a pattern in at 25 MHz, as many cycles as the longest chain has flops
   (894 in release 1.8).
#. With ``scan_en`` at 0, apply the capture cycles.
#. With ``scan_en`` at 1, shift the response out on ``sym_data[7:0]`` while the next pattern shifts in.
#. After test, assert ``rst_n`` for its minimum length with ``test_mode`` low before functional use.

The chain description lists every cell of every chain in order, with its clock tree, shift group, clock
edge and place, and the lockup latches at the tree crossings with their kind.
It is generated from the final database by scripts/chain_description.py and delivered with the views.
A pattern generator reads it with the final netlist.

Memory BIST
-----------

The SRAMs are tested by the memory BIST in the bist mode, with the functional clocks and pins.
It runs March C- on one macro at a time, in the order tap banks 0 to 3, input chip buffers A and B,
despreading buffers 0 and 1, symbol buffer, which is also the bit order of BIST_DONE and BIST_FAIL.

#. Release the chip reset, with ``clk`` at 120 MHz.
#. Write 1 to BIST_CTRL (address 0x13) bit 0.
#. Poll BIST_CTRL bit 0, or STATUS.BIST_BUSY, until it reads 0. A run takes 23,040 core cycles and a few
   for each macro, about 0.19 ms.
#. Read BIST_DONE (0x14) and BIST_FAIL (0x15). A macro passes when its BIST_DONE bit is 1 and its BIST_FAIL
   bit is 0.

While the BIST runs, the datapath is held in reset and tap writes are rejected.
The BIST overwrites every macro, so the tap coefficients must be loaded again after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Every bench run on the synthesized and the final netlist, BIST included
     - 24 of 24 pass
     - final run (runs/release_1.6.rst), ``signoff`` gatesim
   * - BIST on the final netlist in the bist mode (scripts/bist_sim.py, ``make bist-sim``)
     - every macro passes, 9 of 9, BIST_DONE 0x1FF and BIST_FAIL 0, 23,075 cycles from the first macro access to the last
     - final run (runs/release_1.6.rst), BIST simulation

Power
-----

Power is measured at the typical corner (1.20 V, 25 C) with the kit's typical Liberty of the standard
cells, pads and SRAMs, on the extracted final layout.
The functional peak takes its activity from the testbench's sustained workload run (both antennas, 16
codes, tap update running), which annotates every pin of the final netlist, and shift from the scan
shift simulation of the final netlist.
The functional run has no cell delays, so its figure leaves glitch power out.
The SRAM share rests on the kit's typical SRAM Liberty, and no slow or fast power has been measured.

.. list-table::
   :header-rows: 1

   * - Workload
     - Corner
     - Power (mW)
     - Of which pads (mW)
     - Run
   * - Functional peak, data phase of the workload run
     - typical
     - 55.9
     - 5.4
     - final run (runs/release_1.6.rst), ``signoff`` power
   * - Shift
     - typical
     - 41.0
     - 8.1
     - final run (runs/release_1.6.rst), scripts/check_ir_shift.tcl
   * - Both
     - slow, fast
     - not measured
     -
     -

The functional figure counts the data phase of the workload run, from 383,113 to 1,169,490 ns, and
leaves out the register set-up over SPI ahead of it, in which the datapath is held in reset.
In the final run (runs/release_1.6.rst) the functional 55.9 mW was 13.0 mW in the clock network,
14.1 mW in sequential cells, 8.6 mW in combinational cells, 14.8 mW in the SRAMs and 5.4 mW in the
pads, with 14 uW of leakage; the spare pool drew 0.018 mW of it, at the clock pins of its 10 gates.
Release 1.5 drew 55.1 mW and release 1.4 71.0 mW in the same window, before the clock gates of release 1.5.
The pad share of shift was 9.3 of 50.2 mW in release 1.1 and was not split out since.
The specification's estimates were 70 mW for the functional peak and 10 to 15 mW for shift, which
draws about three times its estimate, since every clock gate is open in shift.

IR drop
-------

The static drop is solved for each rail with the supply pads as ideal sources at their pins, from the
power of each workload at the typical corner.
The limit is 2% of 1.2 V at 1.25 times the workload's power, which is 1.6% at its own power.
The functional workload is solved by the sign-off's ir check and shift by scripts/check_ir_shift.tcl
(``make check-ir-shift``), since the sign-off takes its activity only from a bench run.
Both leave out the current of the pads themselves, which the pad ring carries straight to the supply pads.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop
     - VSS drop
     - Run
   * - Functional peak
     - 55.9
     - 2.99 mV, 0.249%
     - 2.69 mV, 0.224%
     - final run (runs/release_1.6.rst), ``signoff`` ir
   * - Shift
     - 41.0
     - 1.54 mV, 0.128%
     - 1.60 mV, 0.133%
     - final run (runs/release_1.6.rst), scripts/check_ir_shift.tcl

.. list-table:: Worst points, release 1.5 (runs/release_1.5.rst)
   :header-rows: 1

   * - Workload
     - Rail
     - Place (um)
     - Pin
   * - Functional peak
     - VDD
     - (1,383.12, 880.23)
     - clock_tree_g2_9918313/VDD, Metal1
   * - Functional peak
     - VSS
     - (1,097.64, 1,089.02)
     - u_core/u_pl/wire10354/VSS, Metal1 (the drop map's pin of the same 3.19 mV is
       FILLER_191_1568/VSS at (1,116.00, 1,088.64))
   * - Shift
     - VDD
     - (1,070.88, 1,084.86)
     - FILLER_191_1471/VDD, Metal1
   * - Shift
     - VSS
     - (1,116.00, 1,088.64)
     - FILLER_191_1568/VSS, Metal1

Both workloads peak on VSS within 60 um of the core centre (1,134, 1,134), where the four group trees
start; the functional VDD peak lies in G2's tree over the equalizer lanes.
The SRAMs enter the solve as their LEF abstracts, with each macro's current drawn at its supply pins,
so the drop inside a macro is not included, and for the SRAM arrays these figures are estimates.

scripts/check_ir_shift.tcl writes a drop map of both rails on one colour scale
(build/checks/ir_shift/drop_map.png), marks the worst pin of each rail and names it in its report.
The sign-off's ir check leaves the voltage at every supply pin in build/signoff/demod_chip/ir/VDD.voltage.csv
and VSS.voltage.csv, and names the worst pin of each rail in report.json (items drop/VDD and drop/VSS of the
check ir).
scripts/ir_picture.py draws the same map from those files::

   python3 scripts/ir_picture.py ir_functional.png --die 0 0 2268 2268 \
     --rail VDD 1.2 build/signoff/demod_chip/ir/VDD.voltage.csv \
     --rail VSS 0 build/signoff/demod_chip/ir/VSS.voltage.csv

The maps of the final run (runs/release_1.6.rst) are kept as records under runs/pictures/.
ir_functional.png was drawn by scripts/ir_picture.py with the command above from the voltage files of
that run's ir check, and ir_shift.png is the drop map that scripts/check_ir_shift.tcl wrote in that run,
copied unchanged.
Each map has its own scale, from no drop to the larger worst drop of its two rails, and is grey where no
supply pin lies.

.. figure:: ../runs/pictures/ir_functional.png

   Static drop of the functional peak, VDD and VSS, final run (runs/release_1.6.rst)


.. figure:: ../runs/pictures/ir_shift.png

   Static drop of shift, VDD and VSS, final run (runs/release_1.6.rst)

Hand-off views
--------------

``make gds views`` builds these views from a clean checkout into build/flow/results/demod_chip/, and
``make signoff`` builds them and runs the sign-off on them.
They are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - final.gds
     - the final layout with seal ring and metal, Activ and GatPoly fill, macros and pad cells merged
   * - Netlist
     - final.v
     - the final Verilog netlist, with pad cells, scan chains and clock tree
   * - Netlist with supply pins
     - final_pg.v
     - the same netlist with the supply pins of every cell, for LVS
   * - SPEF
     - final.spef
     - parasitics of the final layout, extracted once with the kit's nominal rules
   * - LEF
     - demod_chip.lef
     - the abstract of the chip: outline, bond pad pins and blockages
   * - Liberty
     - demod_chip_slow.lib, demod_chip_typical.lib, demod_chip_fast.lib
     - a timing model of the chip at its pads under the functional constraints, one corner each
   * - SDC
     - constraints/
     - every constraint file of the four modes, with the two files that they read
   * - Chain description
     - with the views
     - every cell of every chain in order, with its group and edge
   * - IR results
     - build/checks/ir_shift/, build/signoff/demod_chip/ir/
     - static drop on VDD and VSS for shift and for the functional peak, with the drop map of shift; the
       maps of both workloads in the final run are kept in runs/pictures/
   * - BIST simulation
     - build/signoff/demod_chip/gatesim/, build/bist/final/
     - the memory BIST run on the final netlist, passing on all nine macros

The Liberty views are written by ``write_timing_model`` with the functional constraints, which model
each input as driven by the board buffer, so every arc from an input pad, ``clk`` included, contains that
buffer's delay.
Each view takes the standard cell, pad and SRAM Liberty of its own corner.

What is not signed off
----------------------

The final run (runs/release_1.8.rst, commit 4c46fc3) ended with SIGNOFF OPEN, and its last line reads::

   SIGNOFF OPEN demod_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold in every mode and corner, slew, capacitance and fanout, DRC, LVS, the routing rules,
antennas, parasitics, clock pin slew, port register skew, power and the functional IR drop pass in that
run, and so does the project's clock check (scripts/check_clocks.tcl): skew at most 0.523 ns against
0.6 ns, insertion at most 3.399 ns from the pad input against 3.5 ns and clock-path transition at most
0.216 ns against 0.30 ns, in every mode at both corners.
The table gives every item that stayed open in it, as that run measured it; each open item is under a
row of signoff/pending.

.. list-table::
   :header-rows: 1

   * - Check and item
     - Target
     - Final run
   * - routing: top_layer
     - no signal net above TopMetal1
     - 60 nets above TopMetal1: adc_a_i[0] on TopMetal2 at 449.000 105.000 um, adc_a_i[1] on TopMetal2 at 534.000 105.000 um, ... (the 60 bond pads; a 'tool:' row, since no routed wire is above TopMetal1)

The final run applied the ECO stage, which repairs slew, capacitance, hold and setup on the extracted
wires in every mode, and the electrical stage, a second round for the slew and capacitance misses that
the first leaves, with its last rounds on the extraction of its own routed result, before the sign-off
(runs/eco_rounds.rst).
The shift workload's IR drop is measured by the project's own script in place of the sign-off, for the
reason given above.
Power and IR drop are measured at the typical corner only, and the change of ``scan_en`` between shift
and capture is not timed by the sign-off.

Hassaleh-DEMOD interface
========================

The chip has 60 signal pads and is controlled over SPI.
Samples enter on two ADC ports that share one forwarded clock, and soft symbols leave on a byte-wide
symbol port with its own forwarded clock.
This document gives every port and register fully enough to verify from.
The datapath behind them is given in the Hassaleh-DEMOD specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 120 MHz, 25 MHz in shift and capture
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low, at least 420 ns with ``clk`` and ``adc_clk`` running
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - 1 in shift
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``adc_clk``
     - in
     - 1
     - 
     - forwarded ADC sample clock, 7.68 MHz within 2%
   * - ``adc_a_i``, ``adc_a_q``
     - in
     - 8 each
     - ``adc_clk``
     - antenna A sample, two's complement, valid 52 ns after the rising edge, taken on the falling edge
   * - ``adc_b_i``, ``adc_b_q``
     - in
     - 8 each
     - ``adc_clk``
     - antenna B sample, as antenna A
   * - ``spi_sclk``
     - in
     - 1
     - 
     - SPI clock, 20 MHz at most, low while idle
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sclk``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sclk``
     - SPI data in, taken on the rising edge
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sclk``
     - SPI data out, launched on the rising edge
   * - ``sym_clk``
     - out
     - 1
     - 
     - symbol clock, core clock divided by four
   * - ``sym_valid``
     - out
     - 1
     - ``sym_clk``
     - byte valid
   * - ``sym_start``
     - out
     - 1
     - ``sym_clk``
     - first byte of a packet
   * - ``sym_data[7:0]``
     - out
     - 8
     - ``sym_clk``
     - packet byte, or scan chain outputs while ``test_mode`` is 1

SPI frames
----------

The SPI slave works in mode 0 with 32-bit frames, most significant bit first.
Bit 31 is 1 for a read, bits 30 to 24 are the register address, bits 23 to 16 are a turnaround byte that
the slave ignores, and bits 15 to 0 are the data.
For a read the slave drives the register value on ``spi_miso`` in bits 15 to 0, each bit launched on the
rising edge before the one that takes it, and drives 0 before that.
A read returns the value that the register held in one core cycle a few cycles after the command byte.
While the core clock is stopped, a read returns 0 or the word of the last read that the core answered.
That cycle lies a fixed number of core cycles after the eighth rising edge of ``spi_sclk`` for a given
phase of that edge against ``clk``, and is the same for every register, so two frames that start at the
same phase of ``clk`` compare the timing of two registers to the cycle.
A write takes effect a few core cycles after the last rising edge, whether or not ``spi_cs_n`` rises
25 ns after that edge.
A frame that ends early, with ``spi_cs_n`` rising before 32 bits, has no effect.
``spi_cs_n`` must be high for at least one ``spi_sclk`` period between frames.

Registers
---------

Every register is 16 bits wide.
Bits not listed read as 0 and ignore writes, and addresses not listed read as 0.
A write to a read-only register is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4844
     - chip identifier
   * - 0x01
     - CTRL
     - RW
     - 0x0003
     - bit 0 DP_RESET, bit 1 ADC_RESET, bit 2 UPDATE_ENABLE, bit 3 CARRIER_ENABLE, bit 4 TIMING_ENABLE
   * - 0x02
     - STATUS
     - RO and W1C
     - 0x0000
     - bit 0 CODE_READY (RO), bit 1 UPDATE_BUSY (RO), bit 2 SYMBOL_OVERFLOW, bit 3 FIFO_OVERFLOW,
       bit 4 TAP_REJECT, bit 5 SLIP_PENDING (RO), bit 6 BIST_BUSY (RO), bit 7 EQ_OVERRUN, bit 8 UPDATE_LATE,
       bit 9 DATAPATH_RUNNING (RO)
   * - 0x03
     - SCR_CODE
     - RW
     - 0
     - bits 12 to 0 scrambling code number
   * - 0x04
     - SCR_PHASE_LO
     - RW
     - 0
     - bits 15 to 0 of the start phase
   * - 0x05
     - SCR_PHASE_HI
     - RW
     - 0
     - bit 0 is bit 16 of the start phase
   * - 0x06
     - CHIP_SLIP
     - WO
     - 
     - bits 7 to 0 signed slip in chips, reads 0
   * - 0x07
     - NCO_FREQ_LO
     - RW
     - 0
     - bits 15 to 0 of the NCO frequency
   * - 0x08
     - NCO_FREQ_HI
     - RW
     - 0
     - bits 7 to 0 are bits 23 to 16 of the NCO frequency
   * - 0x09
     - CARRIER_GAIN
     - RW
     - 0x0D00
     - bits 4 to 0 KP_SHIFT, bits 12 to 8 KI_SHIFT
   * - 0x0A
     - TIMING_CTRL
     - RW
     - 0x0610
     - bits 5 to 0 CURSOR (1 to TAPS - 2, since the loop uses the taps on both sides), bits 12 to 8 SHIFT
   * - 0x0B
     - UPDATE_CTRL
     - RW
     - 0x0010
     - bits 3 to 0 MU_SHIFT, bits 7 to 4 AVG_SHIFT, bits 11 to 8 INTERVAL
   * - 0x0C
     - PILOT_TARGET
     - RW
     - 0x03E8
     - signed target of the pilot symbol, I and Q
   * - 0x0D
     - SYM_SHIFT
     - RW
     - 3
     - bits 3 to 0 symbol gain shift
   * - 0x0E
     - TAP_COEF_I
     - RW
     - 0
     - staging word, bits 63 to 48 of a tap word
   * - 0x0F
     - TAP_COEF_Q
     - RW
     - 0
     - staging word, bits 47 to 32
   * - 0x10
     - TAP_GRAD_I
     - RW
     - 0
     - staging word, bits 31 to 16
   * - 0x11
     - TAP_GRAD_Q
     - RW
     - 0
     - staging word, bits 15 to 0
   * - 0x12
     - TAP_CMD
     - RW
     - 0
     - write: bit 15 write (1) or read (0), bits 7 to 6 bank, bits 4 to 0 index. Read: bit 0 busy
   * - 0x13
     - BIST_CTRL
     - RW
     - 0
     - write bit 0 as 1 to start. Read: bit 0 busy
   * - 0x14
     - BIST_DONE
     - RO
     - 0
     - bits 8 to 0, one a macro
   * - 0x15
     - BIST_FAIL
     - RO
     - 0
     - bits 8 to 0, one a macro
   * - 0x16
     - PERF_CHIPS
     - RO
     - 0
     - chips completed by the equalizer since the datapath reset, saturating
   * - 0x17
     - PERF_BUSY_LO
     - RO
     - 0
     - bits 15 to 0 of the lane 0 MAC cycle count, in which the first MAC of a chip is counted from the
       sixth cycle after the cycle in which the lanes start the chip. A read also captures bits 31 to 16.
   * - 0x18
     - PERF_BUSY_HI
     - RO
     - 0
     - bits 31 to 16 as captured by the last read of PERF_BUSY_LO
   * - 0x19
     - BLOCK_COUNT
     - RO
     - 0
     - blocks transformed since the datapath reset
   * - 0x1A
     - PILOT_I
     - RO
     - 0
     - bits 23 to 8 of the last pilot symbol, I
   * - 0x1B
     - PILOT_Q
     - RO
     - 0
     - bits 23 to 8 of the last pilot symbol, Q
   * - 0x1C
     - REVISION
     - RO
     - 0x0001
     - bits 3 to 0 metal revision, 1 in revision B
   * - 0x1D
     - DROP_COUNT
     - RO
     - 0
     - bits 7 to 0 sample pairs dropped by the full FIFO since the datapath reset, saturating at 255
       (revision B)
   * - 0x20 to 0x2F
     - CODE_ENTRY_0 to 15
     - RW
     - 0
     - bit 15 enable, bits 10 to 8 log2 SF minus 2 (0 to 6), bits 7 to 0 code index, used modulo SF

The reset values of the loop and update controls are starting points, and a user sets them for the
channel.
The NCO frequency is signed, in units of 2^-24 of the sample rate per sample.
Reading NCO_FREQ_LO and NCO_FREQ_HI returns the frequency in use, including the carrier loop's steps.
A write to NCO_FREQ_LO is held and takes effect, with bits 23 to 16, when NCO_FREQ_HI is written.
The PERF registers, BLOCK_COUNT, PILOT_I and PILOT_Q are cleared by the datapath reset, and so is DROP_COUNT
in revision B.

REVISION and DROP_COUNT were added in revision B, a change of the metal layers alone.
In revision A both addresses are unlisted and read 0, so REVISION tells the two revisions apart.
A dropped pair is one sample of both antennas, that is half a chip, and the chip labels then lag the
transmitted timing by half a chip for each pair.
A host that reads an even DROP_COUNT below 255 after an overflow writes CHIP_SLIP with minus half of it
to bring the labels back.
The labels come back by one in every 32 chips, so a slip of -127 takes about 4,100 chips (16 blocks), and
STATUS.SLIP_PENDING reads 1 until it is used up.
DROP_COUNT counts every dropped pair while ``adc_clk`` stays below 60 MHz, since each drop must reach the
core at least two core cycles after the previous one.

Tap access port
---------------

The tap port reads and writes the active half of a tap bank.
A write command copies the four staging registers into word ``index`` of the active half of ``bank``.
A read command copies that word into the staging registers.
A command takes a few core cycles, since it waits for a cycle that the lane and the tap update leave free.
A write command is rejected, and STATUS.TAP_REJECT set, while UPDATE_ENABLE or UPDATE_BUSY is 1.
Any command is rejected the same way while the BIST runs or while the previous command is still pending.
To load coefficients while the chip runs, clear UPDATE_ENABLE, wait until UPDATE_BUSY is 0, then write.
A tap written while the lanes run takes effect from a chip that starts after the write, and the chip in
progress may use either value.

Update status
-------------

The tap update of block ``b``, if UPDATE_ENABLE was 1 when block ``b`` ended, is started by the block's
pilot symbol, which leaves the transform in the cycle in which BLOCK_COUNT changes from ``b`` to ``b + 1``.
UPDATE_BUSY reads 1 from the first write-back of the update.
At 32 taps that is 25 cycles after the first cycle in which BLOCK_COUNT reads ``b + 1``, when the update's
first shadow and active reads find their bank free and the shared multiplier idle.
Each cycle that they wait for a lane, for the correlation pass or for the timing loop's squares comes on top.
The swap takes place in the cycle in which the lanes start the first chip labelled ``256 (b + 2)`` or
higher, and UPDATE_BUSY reads 0 from two cycles after it.
UPDATE_BUSY thus falls at a time set by the chip labels and not by the length of the update, which shows at
the registers only through UPDATE_LATE.

.. list-table::
   :header-rows: 1

   * - Last write-back of the update
     - Swap
     - UPDATE_BUSY
     - UPDATE_LATE
   * - two or more cycles before the lanes start the first chip labelled ``256 (b + 2)`` or higher
     - in the cycle in which they start it
     - 0 from two cycles after the swap
     - not set
   * - one cycle before they start it, or in the cycle in which they start it
     - when the lanes start the next chip
     - 0 from two cycles after the swap
     - not set
   * - one cycle after they start it, or later
     - none
     - 0 within about 20 cycles, once both update engines have stopped
     - set
   * - none, since UPDATE_ENABLE was 0 when block ``b`` ended or when the first write-back was due
     - none
     - stays 0
     - not set

Clearing UPDATE_ENABLE after the first write-back does not stop the update.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write of NCO_FREQ and a carrier loop step in the same cycle
     - the SPI write wins, and the step is lost
   * - SPI write of 1 to a STATUS bit and the event that sets it in the same cycle
     - the bit stays set
   * - lane, tap update and SPI tap port at one bank in one cycle
     - the lane is served, then the update, then the port; a request that loses waits
   * - tap write command while an update is enabled or in progress
     - rejected, STATUS.TAP_REJECT set
   * - symbol buffer write by the formatter and read by the port
     - different halves, since a block's packet is sent while the next block is written
   * - BIST and functional traffic
     - the datapath is held in reset while the BIST runs, and tap writes are rejected
   * - code table write while a block is being read out
     - the table is copied at the start of each block's transform, so the write acts from the next block
   * - SCR_CODE or SCR_PHASE write while the datapath runs
     - the start state is computed again, and acts at the next datapath reset
   * - FIFO full
     - the new sample pair is dropped, STATUS.FIFO_OVERFLOW set, and in revision B DROP_COUNT counts it
   * - pair dropped while the datapath reset is asserted, from its first cycle on (revision B)
     - not counted, so DROP_COUNT reads 0 after the reset, while STATUS.FIFO_OVERFLOW stays set
   * - pair dropped in the cycle in which a DROP_COUNT read takes its value (revision B)
     - counted, and the read returns the count with or without it, while every later read includes it
   * - FIFO empty
     - the datapath waits for the next pair
   * - more than 256 symbols in one block
     - later symbols are dropped, STATUS.SYMBOL_OVERFLOW and the header's overflow bit set
   * - a third chip arrives while two wait for the lanes
     - the chip is lost, STATUS.EQ_OVERRUN set
   * - an update whose write-back is not done when block b + 2 starts
     - no swap, STATUS.UPDATE_LATE set, as given under update status
   * - CHIP_SLIP write while the datapath is in reset
     - no effect, since the reset clears the pending slip and labels start from 0
   * - tap read command while an update is enabled
     - served; only writes are rejected
   * - tap read returning in the same cycle as an SPI write to a staging register
     - the tap read wins
   * - symbol arriving in the same cycle as the end of its block
     - belongs to the block that is closing
   * - SPI frame in progress when the chip reset ends
     - ignored; the next frame starts at the next falling edge of ``spi_cs_n``

Starting the chip
-----------------

After the chip reset, DP_RESET and ADC_RESET are 1.
A user loads the scrambling code and phase, the code table, the gains and the tap coefficients, then waits
for STATUS.CODE_READY, clears DP_RESET and then ADC_RESET.
Sample 0 is the first pair captured after ADC_RESET is released, since the FIFO is empty until then.
The release passes a two-stage synchronizer clocked by the falling edge of ``adc_clk``, so the first pair
captured is the one taken at the third falling edge of ``adc_clk`` after the release reaches the ADC domain.
A set passes the same synchronizer, so the pair taken at the second falling edge of ``adc_clk`` after the
set reaches the ADC domain is the first one lost.
A user who needs to know the exact sample holds ``adc_clk`` still while clearing ADC_RESET.

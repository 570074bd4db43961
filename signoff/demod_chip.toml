include = "signoff/demod_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/demod_chip/1_synth.v"
odb = "build/flow/db/final.odb"
gds = "build/flow/results/demod_chip/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# functional peak: both antennas, 16 codes, tap update and both loops running; the supplies are fed at
# their pads' pins
# The window is the data phase of the workload run, from one block (8,000 cycles) after the ADC reset is
# released at 316,446 ns to the last symbol byte at 1,169,489 ns, so the SPI set-up ahead of it, with the
# datapath in reset, is left out.
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 383113
to_ns = 1169490

# modes, with func first as the main mode
[[mode]]
name = "func"
sdc = ["constraints/demod_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/demod_chip_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/demod_chip_bist.sdc"]

# tester budgets in shift and capture, against the rising edge of clk
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [5.0, 15.0]
output_ns = [0.0, 5.0]

# output pads drive the 10 pF board load, beyond their own capacitance limit of about 2.1 pF at the slow corner
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_sym_clk/pad", "u_pad_sym_valid/pad", "u_pad_sym_start/pad", "*u_pad_sym_data/pad"]
reason = "The board load of 10 pF lies within the delay tables of sg13g2_IOPadOut16mA, which reach 15 pF, but above the max_capacitance of its pad pin, so each outside pin is held to the range of its tables."

# Synchronizers are found by their first stage, since synthesis merges or renames the registers that feed them.

# adc fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_core*"]
to = ["u_core*u_fe*u_write_sync*"]
reason = "The shared Gray write pointer of both antennas enters a two-stage synchronizer in clk_core, and only one bit changes per write."

[[crossing]]
scheme = "synchroniser"
from = ["u_core*"]
to = ["u_core*u_fe*u_read_sync*"]
reason = "The Gray read pointer enters a two-stage synchronizer in clk_adc, and the datapath reset walks it one step a cycle, so only one bit changes at a time."

[[crossing]]
scheme = "synchroniser"
from = ["u_core*"]
to = ["u_core*u_fe*u_overflow_sync*"]
reason = "The overflow event crosses as a toggle into a two-stage synchronizer in clk_core."

[[crossing]]
scheme = "qualified"
from = ["u_core*u_fe*u_capture*g_entry*data*"]
to = ["u_core*u_fe*pair*"]
reason = "A FIFO entry is read into the pair register only through a clock gate enabled when the synchronized write pointer has passed the entry, so the word is stable when it is taken."

# adc reset request
[[crossing]]
scheme = "synchroniser"
from = ["u_core*"]
to = ["u_core*u_crt*u_adc_run_sync*"]
reason = "The ADC reset bit of the CTRL register enters a two-stage synchronizer in clk_adc through an inverter, and is a level that holds for at least one SPI frame."

# spi
[[crossing]]
scheme = "synchroniser"
from = ["u_core*"]
to = ["u_core*u_rf*u_request_sync*"]
reason = "The write and read requests cross as toggles into a two-stage synchronizer in clk_core, one bit each."

[[crossing]]
scheme = "synchroniser"
from = ["u_core*"]
to = ["u_core*u_rf*u_acknowledge_sync*"]
reason = "The read acknowledge crosses as a toggle into a two-stage synchronizer in clk_spi."

[[crossing]]
scheme = "qualified"
from = ["u_core*u_rf*write_address*", "u_core*u_rf*write_data*", "u_core*u_rf*read_address*"]
reason = "The SPI slave holds address and data from before it flips the request toggle until the next frame, and the core loads them only when the synchronized toggle differs from its own copy."

[[crossing]]
scheme = "qualified"
from = ["u_core*u_rf*read_word*"]
reason = "The core holds the read word from before it flips the acknowledge toggle, and the SPI slave loads it at the data edge only when the synchronized acknowledge matches its read request."

# chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core*u_crt*u_core_reset*", "u_core*u_crt*u_adc_reset*", "u_core*u_crt*adc_run*"]
modes = ["func", "bist"]
reason = "The chip reset is asserted asynchronously and released through a two-stage reset synchronizer in clk_core and clk_adc."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core*u_rf*"]
modes = ["func", "bist"]
reason = "The SPI toggles, held words, frame guard and synchronizers on spi_sclk are cleared by rst_n directly, since spi_sclk runs only inside a frame. A frame that is in progress when the reset ends is ignored, so no spi_sclk edge reaches them near the release."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "While test_mode is 1 the reset synchronizers are bypassed and rst_n clears every register directly, so that scan patterns control the resets from the pin."

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "sym_data*"]
stage = "layout"
reason = "Scan chains are stitched after placement. With scan_en low every flop takes its functional input, scan_in drives only the first flop of each chain, and sym_data carries the chain ends while test_mode is 1."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "Scan stitching puts a lockup latch (sg13g2_dllrq_1, transparent while the launching clock is low) at every crossing between clock trees in a chain except from a falling to a rising tree. From a rising to a falling tree it keeps a bit from shifting twice in one cycle, and between trees of one edge it gives half a cycle of hold margin against the skew between them."

# functional power recovery, against trial 0 of the power recovery record (commit 6c6c2b6 built through the
# electrical stage: 71.312 mW in the window, 51.115 mW of it in the core)
[[goal]]
figure = "core_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
max = 43.44

[[goal]]
figure = "power_mw"
max = 71.312

[[goal]]
figure = "cell_area_um2"
max = 956029

export DESIGN_NAME = demod_chip
export DESIGN_NICKNAME = demod_chip
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources
RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell grep -v '^[[:space:]]*$$' $(RTL_FILE_LIST)))
export SYNTH_HDL_FRONTEND = slang
export FLOW_SDC ?= $(PROJECT_ROOT)/constraints/demod_chip_flow.sdc
export SDC_FILE = $(FLOW_SDC)

# kit views; the flow platform's copies of two SRAM libraries give DOUT a limit of 6.4e-14 pF, so
# every SRAM view is read from the kit's own library
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_KIT)/lef/$(m).lef) \
  $(IO_KIT)/lef/sg13g2_io.lef $(IO_KIT)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib) \
  $(IO_KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_KIT)/lib/$(m)_fast_1p32V_m55C.lib) \
  $(IO_KIT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_KIT)/lib/$(m)_typ_1p20V_25C.lib) \
  $(IO_KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_KIT)/gds/$(m).gds) \
  $(IO_KIT)/gds/sg13g2_io.gds $(IO_KIT)/gds/bondpad_70x70.gds

export CORNERS = slow fast

# synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 0

# slang names each instance's module after its path, so the units are kept by those names
UNITS = crt fe eq ds pl of rf mbist
# the equalizer's lanes and delay lines are kept too, so that placement can hold each lane pair
# beside its tap banks by name
export SYNTH_KEEP_MODULES = demod_core$$demod_chip.u_core $(foreach unit,$(UNITS),$(unit)_top$$demod_chip.u_core.u_$(unit)) \
  $(foreach lane,0 1 2 3,eq_lane$$demod_chip.u_core.u_eq.u_lane_$(lane)) \
  $(foreach line,a b,eq_delay_line$$demod_chip.u_core.u_eq.u_line_$(line))

# ABC takes input pads for buffers unless they are excluded
export DONT_USE_CELLS += \
  sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
  sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
  sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA \
  sg13g2_IOPadAnalog sg13g2_IOPadIOVss sg13g2_IOPadIOVdd sg13g2_IOPadVss sg13g2_IOPadVdd

export DONT_BUFFER_PORTS = 1

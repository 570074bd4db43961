yosys -import

set spare_lib $::env(SPARE_LIB)

# sources
read_liberty -lib $spare_lib
read_verilog -sv build/revision_b/rtl/crt_clock_gate.sv
read_verilog -sv build/revision_b/rtl/rf_drop_counter.sv
read_verilog -sv eco/revision_b_spare.sv
hierarchy -check -top revision_b_spare

# generic synthesis
# The clock gate is the RTL's own sg13g2_slgcp_1 instance, which the flow's synthesis also keeps as
# written, so no clockgate pass runs here.
synth -top revision_b_spare -flatten
opt -purge

# flops onto the spare scan flop
# The spare flops keep their scan connections on the chip. Here their scan pins are held at 0.
dfflegalize -cell {$_DFF_PN0_} 01
techmap -map scripts/spare_flop_map.v
opt

# gates onto the spare types
setundef -zero
abc -liberty $spare_lib
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o build/revision_b/sizing/stat.txt stat -liberty $spare_lib
check -assert -mapped
write_verilog -noattr build/revision_b/sizing/revision_b_spare.v
write_json $::env(SPARE_NETLIST)

source flow/load.tcl

# one corner a session, since with several corners loaded the fast view takes the slow delays
set corner $::env(HANDOFF_CORNER)
set result_dir $build_dir/results/$design

read_db $db_dir/final.odb
define_corners $corner
foreach lib $orfs([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc constraints/demod_chip_func.sdc
read_spef $result_dir/final.spef

write_timing_model -scene $corner -library_name ${design}_$corner $result_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/$design.lef
}

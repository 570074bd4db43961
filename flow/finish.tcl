source flow/load.tcl
source flow/clock_network.tcl
set ::clock_tree_built 1
open_stage electrical

set block [ord::get_db_block]
set result_dir $build_dir/results/$design
file mkdir $result_dir

# plain fill cells, since decap cells beside routed wires break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $db_dir/final.odb
write_def $result_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $result_dir/final.v

# extracted timing of the final layout; the router's patches are gone after extraction
extract_corners $result_dir final
read_spef -corner slow $result_dir/final_slow.spef
read_spef -corner fast $result_dir/final_fast.spef

set ::clock_root_nets [clock_roots]
report_slack $report_dir/final_timing.txt final
report_clock_tree $report_dir/final_clock_tree.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/final_setup_paths.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/final_hold_paths.txt
report_design_area > $report_dir/final_area.txt

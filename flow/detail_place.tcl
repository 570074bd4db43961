source flow/load.tcl
open_stage global_place

set_dont_use $orfs(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source flow/macro_registers.tcl
pull_macro_registers 6.0

# trees for the resets, scan_en and other wide nets, then slew, capacitance and fanout before legalizing
source flow/fanout_trees.tcl
build_fanout_trees 64 8 $report_dir/fanout_trees.txt
estimate_parasitics -placement
# long wires get buffers before routing, since the routed wires run longer than their estimate
without_test_cases {
  repair_design -max_wire_length 800
}

# setup, since the placer was not timing driven and repair_design strings buf_1 cells on wide nets
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap
global_connect

join_fences
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file normalize $report_dir/check_placement.json]

write_db $db_dir/placed.odb
write_def $db_dir/placed.def

# timing at the slow corner, with the flow constraints' derates and uncertainty
estimate_parasitics -placement

set scene [sta::find_scene $timing_corner]
set report [open $report_dir/place_timing_summary.txt w]
puts $report [format "corner %s, placement parasitics, ideal clocks" $timing_corner]
puts $report [format "setup wns %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
puts $report [format "setup tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
close $report
report_checks -path_delay max -scenes $timing_corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/place_worst_paths.txt
report_checks -path_delay max -scenes $timing_corner -group_path_count 200 -sort_by_slack -format end \
  > $report_dir/place_worst_endpoints.txt

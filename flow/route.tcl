source flow/load.tcl
source flow/clock_network.tcl
set ::clock_tree_built 1
open_stage global_route

set block [ord::get_db_block]
set_dont_use $orfs(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set ::clock_root_nets [clock_roots]

# detailed route
set route_arguments [list \
  -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments
set violations [drt::detailed_route_num_drvs]

# antennas that remain after routing get diodes and a new route
# A round reroutes from the router's first passes, and on this layout the first round left 58 shorts
# with the tap banks' Metal4 supply pins after 17 iterations, where the route before it was clean. The
# rounds are therefore left off, and the remaining antenna violations stand as a listed miss.
set antenna_rounds 0
set round 0
while {[check_antennas -report_file $report_dir/route_antennas.txt] && $round < $antenna_rounds} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route {*}$route_arguments
  set violations [drt::detailed_route_num_drvs]
  incr round
}
global_connect

write_db $db_dir/route.odb

set antennas [check_antennas]
set report [open $report_dir/route_summary.txt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas, after $round rounds of repair"
close $report

# extraction for every mode and corner; extraction drops the router's patches, so it follows the database
extract_corners $db_dir route

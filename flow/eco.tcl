source flow/load.tcl
source flow/clock_network.tcl
set ::clock_tree_built 1
open_stage route

set block [ord::get_db_block]
set_dont_use $orfs(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# adjustments of the routing stage
foreach {layer adjustment} {Metal2 0.6 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics, one set for both corners
# The routing stage extracts after writing its database, because extraction drops the router's patches.
read_spef -corner slow $db_dir/route.spef
read_spef -corner fast $db_dir/route.spef

proc worst {corner check} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]
}

report_slack $report_dir/eco_timing_before.txt route
set setup_slack [worst slow max]
set hold_slack [expr {min([worst slow min], [worst fast min])}]

# ECO_REPAIR=off passes the routed database on unchanged, so that a layout reaches the GDS and the
# sign-off without another detailed route
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "on"}]
if {$repair eq "off"} {
  puts [format "eco: repair left off, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
  file copy -force $report_dir/eco_timing_before.txt $report_dir/eco_timing.txt
  file copy -force $db_dir/route.odb $db_dir/eco.odb
  exit 0
}

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $electrical == 0} {
  puts [format "eco: nothing to fix, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
  file copy -force $report_dir/eco_timing_before.txt $report_dir/eco_timing.txt
  file copy -force $db_dir/route.odb $db_dir/eco.odb
  exit 0
}
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses at the routed database" \
  $setup_slack $hold_slack $electrical]

# record the database before the edits
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# slew and capacitance on the extracted wires, then hold, then setup, by buffers and sizing only
repair_design
repair_timing -hold -hold_margin 0.02 -skip_pin_swap -skip_gate_cloning
repair_timing -setup -skip_pin_swap -skip_gate_cloning

# only new and resized cells move while legalizing
set touched_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend touched_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
join_fences
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# wires of every net on a new or resized cell are routed again
set touched_nets {}
foreach inst $touched_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched_nets $net] < 0} {
      lappend touched_nets $net
    }
  }
}
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched_cells] cells and [llength $touched_nets] nets changed"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set route_arguments [list \
  -output_drc $report_dir/eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# rerouted long nets can break the antenna rule again
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route {*}$route_arguments
  incr round
}
global_connect

write_db $db_dir/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $db_dir/eco.spef
read_spef -corner slow $db_dir/eco.spef
read_spef -corner fast $db_dir/eco.spef
report_slack $report_dir/eco_timing.txt eco

source flow/load.tcl
source flow/clock_network.tcl

# the tree is built from clocks at its roots, before the flow constraints are read, since the builder
# balances gated and macro branches only against a clock that starts on the net it builds
read_db $db_dir/placed.odb
read_timing_views
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $orfs(DONT_USE_CELLS)
set ::clock_root_nets [clock_roots]

# trunk buffers
set trunk_cell sg13g2_buf_16
set trunk_width [expr {double([[[ord::get_db] findMaster $trunk_cell] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set trunk_nets {}
set trunk_cells {}
set tap_nets {}
foreach {group root} [lrange $::clock_root_nets 0 7] {
  dict set tap_nets $group $root
  set mux [[$root getFirstOutput] getInst]
  lassign [$mux getLocation] mux_x mux_y
  set index [string index $group end]

  set end_x [expr {$center_x - ($index + 1) * ($trunk_width + 1.0)}]
  insert_buffer -net [$root getName] -buffer_cell $trunk_cell -location [list $end_x $center_y] \
    -buffer_name clock_trunk_end_[string tolower $group] -net_name clock_trunk_[string tolower $group]
  set trunk [[$mux findITerm X] getNet]

  set start_x [expr {double($mux_x) / $dbu + $index * ($trunk_width + 1.0)}]
  set start_y [expr {double($mux_y) / $dbu - $row_height}]
  insert_buffer -net [$trunk getName] -buffer_cell $trunk_cell -location [list $start_x $start_y] \
    -buffer_name clock_trunk_start_[string tolower $group] -net_name clock_wrapper_[string tolower $group]

  lappend trunk_nets $trunk
  lappend trunk_cells [[$trunk getFirstOutput] getInst]
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend trunk_cells [$iterm getInst]
    }
  }
}

# the trunk cells keep their places; the tree builder skips a net driven by a buffer that a repair
# inserted, so they are marked as placed by hand
join_fences
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setSourceType USER
}

# trunk rule, double width and spacing
# Metal1 keeps its own rule for pin access, and the rule marks the trunk nets for the routing stage.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set scale [expr {$layer in {Metal1 TopMetal2} ? 1 : 2}]
  lappend widths $layer [expr {$scale * double([[$tech findLayer $layer] getWidth]) / $dbu}]
  lappend spacings $layer [expr {$scale * double([[$tech findLayer $layer] getSpacing]) / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}


# tree below the trunk, from the core centre
# only the group taps carry a clock here, so the adc and spi trees hang below G0 and G3 as in the
# test modes, and the builder balances them into those groups
set tree_clocks {}
foreach {group root} [lrange $::clock_root_nets 0 7] {
  set driver [$root getFirstOutput]
  set name tree_[string tolower $group]
  create_clock -name $name -period 8.333 [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lappend tree_clocks $name
}

# the long upper levels of the tree route on the upper metals, so it is estimated on Metal5
set_wire_rc -clock -layer Metal5
repair_clock_inverters

# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold 8 sinks and branch
# points get buffers. Dummy loads are left out, since with two corners loaded the builder picks the
# fast library's inverter for them, which has no layout master (CTS-0118).
clock_tree_synthesis -root_buf $trunk_cell -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -branching_point_buffers_distance 20 -repair_clock_nets -apply_ndr none -dont_use_dummy_load

foreach name $tree_clocks {
  delete_clock [get_clocks $name]
}

# constraints again, now with propagated clocks from the pads
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set ::clock_root_nets [clock_roots]
estimate_parasitics -placement
report_clock_tree $report_dir/cts_clock_tree_built.txt

# the builder hangs a few sinks on upper branch nets, hundreds of microns from their driver; such
# sinks within 100 um of each other get a buffer beside them, for a clock pin slew within 150 ps
set slew_limit 0.12
set neighbourhood [expr {100 * $dbu}]
foreach {group root} $::clock_root_nets {
  lassign [clock_network $root] nets sinks
  set far {}
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $slew_limit} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      dict lappend far [list [$iterm getNet] [expr {$sink_x / $neighbourhood}] [expr {$sink_y / $neighbourhood}]] $iterm
    }
  }
  dict for {place iterms} $far {
    set net [lindex $place 0]
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $iterms]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $iterms]}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name clock_near_[string tolower $group] -net_name clock_near_net_[string tolower $group]
    puts "clock slew: [llength $pins] sinks of [$net getName] get a buffer at ([format %.1f $x], [format %.1f $y])"
  }
}
estimate_parasitics -placement

# group balance at the taps
# func and bist clock all four groups on one edge; each buffer adds about 0.1 ns at the slow corner.
proc group_mean {root} {
  lassign [clock_network $root] nets sinks
  set arrivals [sink_arrivals $sinks max]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

sta::find_timing_cmd 1
set latest 0.0
foreach {group root} [lrange $::clock_root_nets 0 7] {
  set latest [expr {max($latest, [group_mean $root])}]
}
foreach {group root} [lrange $::clock_root_nets 0 7] {
  set mean [group_mean $root]
  while {$latest - $mean > 0.08} {
    set tap [dict get $tap_nets $group]
    lassign [[[$tap getFirstOutput] getInst] getLocation] end_x end_y
    insert_buffer -net [$tap getName] -buffer_cell $trunk_cell \
      -location [list [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu - $row_height}]] \
      -buffer_name clock_balance_[string tolower $group] -net_name clock_balance_net_[string tolower $group]
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set mean [group_mean $root]
    puts [format "clock balance: %s mean %.3f ns against %.3f ns" $group $mean $latest]
  }
}

join_fences
detailed_placement
estimate_parasitics -placement
report_clock_tree $report_dir/cts_clock_tree_before_repair.txt

# repair at both corners
repair_design
join_fences
detailed_placement
estimate_parasitics -placement

# the setup margin is spent at global route, where setup has read about 0.6 ns worse than here, and
# the hold margin covers the gap to extracted parasitics read one corner at a time
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.05

join_fences
detailed_placement
check_placement -verbose

# trunk guides, Metal5 east-west and TopMetal1 north-south
# The trunk is routed alone and its guides stay in the database for the routing stage. The TopMetal1
# straps leave 33.8 um between them, room for all four trunks.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal5-TopMetal1
set_nets_to_route [lmap net $trunk_nets {$net getName}]
global_route
set report [open $report_dir/cts_trunk.txt w]
foreach net $trunk_nets {
  set layers {}
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts $report "[$net getName] guides by layer: $layers"
}
close $report
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

write_db $db_dir/cts.odb

# reports
estimate_parasitics -placement
report_clock_tree $report_dir/cts_clock_tree.txt
report_slack $report_dir/cts_timing_summary.txt cts
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/cts_hold_paths.txt

source flow/load.tcl
source flow/clock_network.tcl
source flow/fanout_trees.tcl
source flow/clock_tree.tcl
set ::clock_tree_built 1
open_stage cts

set block [ord::get_db_block]
set_dont_use $orfs(DONT_USE_CELLS)
set ::clock_root_nets [clock_roots]

# routing layers
# Metal3 keeps 80% of its tracks here against 50% in placement, since the update read bus crosses the
# west edge of the tap banks in Metal3 and Metal5, and at 50% that cut overflowed by 93 tracks. The
# clock feeds into the macro strips, at twice the width and spacing, crowd the strips' west ends, so
# Metal2, Metal4 and Metal5 keep 5% more than in the first sign-off.
# A TopMetal1 wire of the minimum 1.64 um width with its 1.64 um spacing takes two of the 2.28 um tracks,
# so the router can use half of them, and 90% of that half is given to the global route. Counting every
# track, the global route put twice the nets that fit into the strap gaps where the pilot loop's nets
# cross tap bank 0, and the detailed router shorted them to the bank's Metal4 supply pins there: release
# 1.4 took 30 iterations to a clean route and its ECO left 14 shorts, against 13 iterations with this
# setting (clock trials record, attempt 20).
foreach {layer adjustment} {Metal2 0.6 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.55} {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set dbu [$block getDbUnitsPerMicron]

# trunk nets, which carry the rule from the clock tree stage
set trunk_names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_names [$net getName]
  }
}
if {[llength $trunk_names] != 4} {
  error "expected the four trunk nets to carry the rule, found [llength $trunk_names]"
}

# global route
# overflow stops the stage with the congestion map and the database, before the detailed router
proc save_congestion_picture {report_file picture_file} {
  write_def $::db_dir/global_route.def
  exec -ignorestderr $::env(PYTHON_EXE) flow/congestion_picture.py $::db_dir/global_route.def $report_file $picture_file \
    --lef {*}$::orfs(TECH_LEF) {*}$::orfs(SC_LEF) {*}$::orfs(ADDITIONAL_LEFS)
}

proc report_global_route {name} {
  set report_dir $::report_dir
  report_slack $report_dir/${name}_timing.txt $name
  report_clock_tree $report_dir/${name}_clock_tree.txt
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/${name}_setup_paths.txt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/${name}_hold_paths.txt
}

pin_access
file delete -force $report_dir/route_congestion.rpt
# The router's own verdict after layer assignment decides. Its congestion report can still list a
# cell or two of the two-dimensional stage that layer assignment resolved, so the report is kept as
# information when the route succeeds.
if {[catch {global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt} message]} {
  puts "global route: $message"
  global_route -verbose -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt
  save_congestion_picture $report_dir/route_congestion.rpt $report_dir/route_congestion.png
  write_db $db_dir/global_route_overflow.odb
  estimate_parasitics -global_routing
  report_global_route global_route_overflow
  error "global route left overflow, see $report_dir/route_congestion.rpt"
}
write_db $db_dir/global_route.odb

# trunk and upper clock nets on Metal5 and TopMetal1
# An upper tree net of a millimetre took 0.3 to 0.4 ns on Metal5 at global route, and TopMetal1 has a
# thirtieth of its resistance. The trunk and the clock nets above the leaves of 400 um and more are
# routed again on those two layers, the trunk first, at default width but for the trunk's rule. A full
# route with every net above the leaves on them had not ended after 150 extra iterations.
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [get_property [sta_pin $iterm] is_register_clock])} {
      return 1
    }
  }
  return 0
}

# The incremental route takes up a net again only where its pins have changed, so one load of each net
# is taken off in a first round and put back in later rounds, each under the clock layer range.
# The trunks and the upper nets all come off first and the trunks go back alone, so that each trunk
# takes its strap gap before the upper nets fill it. Routed while the upper nets stood, G0's trunk on the
# trial 3 layout of the power recovery found its gap full and ran south on Metal4.
proc held_loads {nets} {
  set held {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend held $iterm $net
        break
      }
    }
  }
  return $held
}

proc reroute_nets {first then} {
  set held_first [held_loads $first]
  set held_then [held_loads $then]
  global_route -start_incremental
  foreach {iterm net} [concat $held_first $held_then] {
    $iterm disconnect
  }
  global_route -end_incremental
  foreach held [list $held_first $held_then] {
    global_route -start_incremental
    foreach {iterm net} $held {
      $iterm connect $net
    }
    global_route -end_incremental -congestion_report_file $::report_dir/route_congestion_clock.rpt
  }
}

set upper_length [expr {400 * $dbu}]
set upper_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_names || [is_leaf_net $net]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span >= $upper_length} {
    lappend upper_nets $net
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal5-TopMetal1
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
}
reroute_nets [lmap name $trunk_names {$block findNet $name}] $upper_nets
puts "global route: [llength $trunk_names] trunk nets and [llength $upper_nets] upper clock nets on Metal5 and TopMetal1"
write_db $db_dir/global_route.odb

# clock nets in each strap gap
set gaps [strap_gaps]
# A default-width TopMetal1 wire with its spacing takes two of the 2.28 um tracks, so a gap holds half
# its tracks, six or seven, the trunks among them, whose rule keeps TopMetal1 at default width.
proc report_gap_nets {file_name} {
  set report [open $file_name w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal1]] getGridX]
  set shared 0
  set over 0
  dict for {gap kinds} [gap_clock_nets $::gaps] {
    set rule [expr {[dict exists $kinds rule] ? [dict size [dict get $kinds rule]] : 0}]
    set default [expr {[dict exists $kinds default] ? [dict size [dict get $kinds default]] : 0}]
    set trunk [expr {$rule > 0}]
    if {$trunk && $default > 0} {
      incr shared
    }
    set inside [llength [lmap x $tracks {expr {$x > [lindex $gap 0] && $x < [lindex $gap 1] ? $x : [continue]}}]]
    set fit [expr {($inside + 1) / 2 - $rule}]
    if {$default > $fit} {
      incr over
    }
    puts $report [format "strap gap %7.1f to %7.1f um: %d rule nets, %d default-width clock nets of %d that fit%s" \
      [expr {double([lindex $gap 0]) / $dbu}] [expr {double([lindex $gap 1]) / $dbu}] $rule $default $fit \
      [expr {$trunk ? ", trunk gap" : ""}]]
  }
  puts $report "trunk gaps shared with other clock nets: $shared"
  puts $report "gaps with more clock nets than fit: $over"
  close $report
}
report_gap_nets $report_dir/global_route_clock_gaps.txt

# repair on global route parasitics
estimate_parasitics -global_routing
report_slack $report_dir/global_route_timing_before_repair.txt global_route
report_clock_tree $report_dir/global_route_clock_tree_before_balance.txt

# clock balance on the global route
# The clock tree stage sees the upper tree nets 0.25 to 0.5 ns faster than the global route, where
# gated branches and the small groups come out early, so the branches of every tree net are balanced
# here, from the leaves up, then each tree's branches up to its latest sink from the top down, and then
# the groups at their trunk ends.
# the placement is legal here, so the legalizer only sets up its rows for the buffer insertion, which
# otherwise stopped with a floating point exception
detailed_placement
global_route -start_incremental
set balance_buffers 0
foreach {name root} $::clock_root_nets {
  set top [expr {$name in {clk_adc clk_spi} ? $root : [group_top_net $root]}]
  incr balance_buffers [align_tree $top clock_delay_[string tolower $name]]
}

# then every branch of a tree up to the tree's latest sink, from the top down, on a full timing
foreach {name root} $::clock_root_nets {
  sta::find_timing_cmd 1
  set lift_latest {}
  set tree_latest [branch_latest $root lift_latest]
  set added [lift_tree $root clock_delay_lift_[string tolower $name] $tree_latest $lift_latest]
  puts [format "clock balance: %d buffers lift the early branches of %s to within a buffer of its latest sink, %.3f ns" \
    $added $name $tree_latest]
  incr balance_buffers $added
}

# the groups at their trunk ends, on a full timing after the buffers above
# Read after the branch balance with no full timing between, the group latests left G1 and G3 0.35 to
# 0.41 ns below G0 and G2, where 0.15 to 0.25 ns is aimed at, on the layouts of trials 10 and 11 of the
# power recovery, and func skew reached 0.593 ns at global route on trial 11.
sta::find_timing_cmd 1
set latest {}
foreach {group root} [lrange $::clock_root_nets 0 7] {
  dict set latest $group [lindex [branch_range [[[group_top_net $root] getFirstOutput] getInst]] 1]
}

# The falling groups of shift and capture (G1 and G3) end 0.15 ns below the rising groups (G0 and G2),
# which are brought up to the latest group, or to 0.15 ns above the latest falling group where that is
# later. In func and bist the four groups share one edge, and that lead with the skew within a group
# stays inside the 0.5 ns aim, while in shift and capture it comes off the insertion of the falling
# groups, which start 0.7 ns later at the pad's falling edge.
set falling_lead 0.15
set rising_latest [expr {max([dict get $latest G0], [dict get $latest G2])}]
set falling_latest [expr {max([dict get $latest G1], [dict get $latest G3])}]
set group_latest [expr {max($rising_latest, $falling_latest + $falling_lead)}]
foreach {group root} [lrange $::clock_root_nets 0 7] {
  set top [group_top_net $root]
  set target [expr {$group in {G1 G3} ? $group_latest - $falling_lead : $group_latest}]
  set count [expr {int(($target - [dict get $latest $group]) / $::branch_delay)}]
  for {set index 0} {$index < $count} {incr index} {
    buffer_behind $top clock_balance_late_[string tolower $group]
    incr balance_buffers
  }
}
puts "clock balance: $balance_buffers buffers ahead of early branches and groups"

# mux branches in the test modes
# With test_mode high G0 clocks the adc tree and G3 the spi tree through their muxes. A mux branch that
# is early against its group's latest sink gets buffers ahead of the mux.
set_case_analysis 1 [get_ports test_mode]
sta::find_timing_cmd 1
foreach {name root} [lrange $::clock_root_nets 8 end] {
  set mux [[$root getFirstOutput] getInst]
  set feed ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match *clock_feed_net_* [[$iterm getNet] getName]]} {
      set feed $iterm
    }
  }
  if {$feed eq ""} {
    error "clock balance: the $name mux has no feed from its group"
  }
  set group [expr {$name eq "clk_adc" ? "G0" : "G3"}]
  set group_sinks [lindex [clock_network [dict get $::clock_root_nets $group]] 1]
  set group_latest [tcl::mathfunc::max {*}[sink_arrivals $group_sinks max]]
  set mux_latest [tcl::mathfunc::max {*}[sink_arrivals [lindex [clock_network $root] 1] max]]
  set count [expr {int(($group_latest - $mux_latest) / $::ahead_delay)}]
  puts [format "clock balance: %s latest %.3f ns against %s %.3f ns in the test modes, %d buffers ahead of the mux" \
    $name $mux_latest $group $group_latest [expr {max(0, $count)}]]
  for {set index 0} {$index < $count} {incr index} {
    buffer_ahead $feed clock_delay_[string tolower $name]_feed
  }
}
set_case_analysis 0 [get_ports test_mode]
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_balance.rpt
estimate_parasitics -global_routing
report_clock_tree $report_dir/global_route_clock_tree_balanced.txt
without_test_cases {
  repair_design -max_wire_length 800
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose

# the ratio margin leaves room for the detailed router's detours
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_global_route global_route
without_test_cases {
  report_check_types -max_slew -max_capacitance -violators > $report_dir/global_route_electrical.txt
}

# timing gate before detailed routing
# ROUTE_TIMING_GATE=off routes a layout however far its timing is off, to reach a GDS and the sign-off
set setup_floor -0.3
set hold_floor -0.1
set gate [expr {[info exists ::env(ROUTE_TIMING_GATE)] ? $::env(ROUTE_TIMING_GATE) : "on"}]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]],
                          [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]

write_db $db_dir/global_route.odb
write_guides $db_dir/route.guide

if {$gate ne "off" && ($setup_slack < $setup_floor || $hold_slack < $hold_floor)} {
  error [format "timing at global route is too far off to route: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
}

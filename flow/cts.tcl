source flow/load.tcl
source flow/clock_network.tcl
source flow/fanout_trees.tcl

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

# strips of the east macro stack
# The tap banks and despreading buffers span the east half of the core, and the strips between them
# open only to the west. The builder does not see the macros, so its branches crossed them, and the
# router took such nets round the west ends of the banks or the input chip buffers, up to 2.8 mm (2 ns
# of skew at the first sign-off). The sinks of a group in each strip get a buffer at their centre, the
# rest a buffer at the tap, and the nets from the tap to the strip buffers are routed as trunks over
# the macros. The builder makes a tree below each buffer.
set stack {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] == [$core xMax]} {
    lappend stack [list [$box yMin] [$box xMin] [$box yMax]]
  }
}
set stack [lsort -integer -index 0 $stack]
set strips {}
set below [list [$core yMin] [lindex $stack 0 1] [$core yMin]]
foreach above [concat $stack [list [list [$core yMax] [lindex $stack end 1] [$core yMax]]]] {
  set strip [list [expr {max([lindex $below 1], [lindex $above 1])}] [lindex $below 2] [$core xMax] [lindex $above 0]]
  if {[lindex $strip 3] - [lindex $strip 1] > 20 * $dbu} {
    lappend strips $strip
  }
  set below $above
}
puts "clock split: [llength $strips] strips between the macros of the east stack"

# a macro's clock pin lies just inside its edge, so strips reach 5 um into the macros
proc strip_of {x y} {
  set reach [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set index 0
  foreach strip $::strips {
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      return $index
    }
    incr index
  }
  return -1
}

# a register or macro counts where its clock pin is, a gate or mux where most of the sinks below it are
proc pin_strip {iterm} {
  set box [$iterm getBBox]
  return [strip_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_strip {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] && ![string match *gcp* [[$inst getMaster] getName]]} {
    return [pin_strip $iterm]
  }
  set votes {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lassign [clock_network [$output getNet]] nets sinks
      foreach sink $sinks {
        dict incr votes [pin_strip $sink]
      }
    }
  }
  if {[dict size $votes] == 0} {
    return [pin_strip $iterm]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

proc centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $iterms]}]
  }
  return [list $x $y]
}

set split_buffers {}
set moved_gates 0
foreach {group root} [lrange $::clock_root_nets 0 7] {
  set tap [dict get $tap_nets $group]
  set by_strip {}
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set strip [load_strip $iterm]
    dict lappend by_strip $strip $iterm

    # a gate on the other side of a macro from its sinks moves to them
    set inst [$iterm getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {[strip_of $x $y] != $strip} {
        lassign [clock_network [[$inst findITerm GCLK] getNet]] nets sinks
        lassign [centre $sinks] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr moved_gates
      }
    }
  }
  if {[dict size $by_strip] == 1 && [dict exists $by_strip -1]} {
    continue
  }
  set low [string tolower $group]
  set buffers {}
  dict for {strip iterms} $by_strip {
    if {$strip == -1} {
      lassign [[[$tap getFirstOutput] getInst] getLocation] end_x end_y
      set location [list [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu + $row_height}]]
      set name clock_west_$low
    } else {
      set location [centre $iterms]
      set name clock_strip_${low}_$strip
    }
    set inserted [insert_buffer -buffer_cell $trunk_cell -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
      -location $location -buffer_name $name -net_name ${name}_net]
    lappend buffers [$block findInst [get_full_name $inserted]]
    puts "clock split: $group has [llength $iterms] loads in strip $strip"
  }
  dict set split_buffers $group $buffers
}
puts "clock split: $moved_gates clock gates moved to the strip of their sinks"
join_fences
detailed_placement
dict for {group buffers} $split_buffers {
  foreach inst $buffers {
    $inst setPlacementStatus FIRM
    $inst setSourceType USER
  }
}

# tree below the trunk, from the core centre
# only the group taps and split buffers carry a clock here, so the adc and spi trees hang below G0 and
# G3 as in the test modes, and the builder balances them into those groups
set tree_clocks {}
foreach {group root} [lrange $::clock_root_nets 0 7] {
  if {[dict exists $split_buffers $group]} {
    set drivers [lmap inst [dict get $split_buffers $group] {$inst findITerm X}]
  } else {
    set drivers [list [$root getFirstOutput]]
  }
  foreach driver $drivers {
    set name tree_[string tolower $group]_[llength $tree_clocks]
    create_clock -name $name -period 8.333 [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend tree_clocks $name
  }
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

# balance of the trees of a split group, by buffers at the tap ahead of the earlier ones
proc split_mean {inst} {
  lassign [clock_network [[$inst findITerm X] getNet]] nets sinks
  set arrivals [sink_arrivals $sinks max]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# a round adds the buffers that the gap calls for at once, since each timing update takes about a minute
set buffer_delay 0.1
sta::find_timing_cmd 1
dict for {group buffers} $split_buffers {
  set low [string tolower $group]
  lassign [[[[dict get $tap_nets $group] getFirstOutput] getInst] getLocation] end_x end_y
  for {set round 0} {$round < 3} {incr round} {
    set means [lmap inst $buffers {split_mean $inst}]
    set latest [tcl::mathfunc::max {*}$means]
    puts [format "clock split: %s tree means %s ns" $group [join [lmap mean $means {format %.3f $mean}] " "]]
    set added 0
    foreach inst $buffers mean $means {
      set count [expr {int(round(($latest - $mean) / $buffer_delay))}]
      set offset [expr {20.0 * [lsearch -exact $buffers $inst]}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $trunk_cell -load_pins [list [sta_pin [$inst findITerm A]]] \
          -location [list [expr {double($end_x) / $dbu - $offset}] [expr {double($end_y) / $dbu + (2 + $index) * $row_height}]] \
          -buffer_name clock_split_$low -net_name clock_split_net_$low
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    sta::find_timing_cmd 1
  }
}

for {set round 0} {$round < 3} {incr round} {
  set means {}
  foreach {group root} [lrange $::clock_root_nets 0 7] {
    lappend means [group_mean $root]
  }
  set latest [tcl::mathfunc::max {*}$means]
  puts [format "clock balance: group means %s ns" [join [lmap mean $means {format %.3f $mean}] " "]]
  set added 0
  foreach {group root} [lrange $::clock_root_nets 0 7] mean $means {
    set tap [dict get $tap_nets $group]
    lassign [[[$tap getFirstOutput] getInst] getLocation] end_x end_y
    set count [expr {int(round(($latest - $mean) / $buffer_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [$tap getName] -buffer_cell $trunk_cell \
        -location [list [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu - $row_height}]] \
        -buffer_name clock_balance_[string tolower $group] -net_name clock_balance_net_[string tolower $group]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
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
dict for {group buffers} $split_buffers {
  foreach inst $buffers {
    if {[string match clock_strip_* [$inst getName]]} {
      set feed [[$inst findITerm A] getNet]
      if {[lsearch -exact $trunk_nets $feed] < 0} {
        assign_ndr -ndr clock_trunk -net [$feed getName]
        lappend trunk_nets $feed
      }
    }
  }
}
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

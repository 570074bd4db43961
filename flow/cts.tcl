source flow/load.tcl
source flow/clock_network.tcl
source flow/fanout_trees.tcl
source flow/clock_tree.tcl

# the trees are built before the flow constraints are read, with no clock defined
read_db $db_dir/spares.odb
read_timing_views
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
corner_rc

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

  # the trunk ends at the centre of its group's sinks
  lassign [clock_network $root] nets sinks
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set end_x [expr {$sum_x / [llength $sinks]}]
  set end_y [expr {$sum_y / [llength $sinks]}]
  puts [format "clock trunk: %s ends at (%.1f, %.1f) um, the centre of %d sinks" $group $end_x $end_y [llength $sinks]]
  insert_buffer -net [$root getName] -buffer_cell $trunk_cell -location [list $end_x $end_y] \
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

# the trunk cells keep their places through the later legalizing
join_fences
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setSourceType USER
}

# trunk rule, double width and spacing from Metal2 to Metal5
# Metal1 keeps its own rule for pin access, and the rule marks the trunk nets for the routing stage.
# TopMetal1 keeps its default width and spacing: at 1.64 um it has about a thirtieth of Metal5's
# resistance, so a millimetre of trunk there is a few ohms either way, while the double rule takes three
# of its 2.28 um tracks, more than the global route gives a gcell column once its capacity is halved for
# the wire's spacing. With the double rule G0's trunk found no TopMetal1 column on its way and ran on
# Metal4 and Metal5, with 0.525 ns of transition at its end on the routed layout (power recovery record,
# trials 3 and 8).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set scale [expr {$layer in {Metal1 TopMetal1 TopMetal2} ? 1 : 2}]
  lappend widths $layer [expr {$scale * double([[$tech findLayer $layer] getWidth]) / $dbu}]
  lappend spacings $layer [expr {$scale * double([[$tech findLayer $layer] getSpacing]) / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# strips of the east macro stack
# The tap banks and despreading buffers span the east half of the core, and the strips between them
# open only to the west. Clock nets that crossed the macros were taken round the west ends of the banks
# or the input chip buffers, up to 2.8 mm (2 ns of skew at the first sign-off), so the trees keep the
# sinks of each strip apart from the rest.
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

# group trees from the trunk end
# Every sink of a group passes the same number of stages below the trunk end, since repeaters along
# a wire or balance towards a slower branch are what made the earlier trees deep. Gates and the adc and
# spi muxes join their group at the height of the tree below them.
set fanout 8
set gate_fanout 1
set mux_fanout 8
set gate_sinks 64
set clock_tree_count 0
set clock_gate_copies 0
set clock_gates {}
set root_heights {}
# the adc and spi trees stay low, with gate copies of at most eight registers, so that with their mux
# they are no taller than G0
set gate_sinks 8
foreach {name root} [lrange $::clock_root_nets 8 end] {
  dict set root_heights [$root getName] [build_net_tree $root $mux_fanout clock_tree_[string tolower $name] 1]
}

# an sg13g2_mux2_2 into six buf_16 inputs gave 0.39 ns of transition at the slow corner, over the
# clock-path limit, so a mux with more than two top buffers drives buf_8 inputs of half the load
set small_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach {name root} [lrange $::clock_root_nets 8 end] {
  set tops [lmap iterm [load_iterms $root] {
    expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_16" ? $iterm : [continue]}
  }]
  if {[llength $tops] > 2} {
    foreach iterm $tops {
      [$iterm getInst] swapMaster $small_buffer
    }
    puts "clock tree: the $name mux drives [llength $tops] sg13g2_buf_8"
  }
}
set gate_sinks 64

# adc and spi muxes, fed from beside the trunk end
# In the test modes G0 clocks the adc tree and G3 the spi tree through their muxes. A mux built into its
# group's tree as one more load hung from a buffer at the centre of its neighbours, up to a millimetre
# from the mux, and the adc branch came out 0.7 ns late. Each mux is therefore left out of the group's
# tree and gets buffers of its own beside the trunk end, so that its branch starts level with the
# group's top buffers.
set feeds {}
foreach {name root} [lrange $::clock_root_nets 8 end] {
  set mux [[$root getFirstOutput] getInst]
  dict for {group tap} $tap_nets {
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $tap} {
        dict set feeds $group [list $name $root $iterm]
      }
    }
  }
}
if {[dict size $feeds] != 2} {
  error "clock tree: [dict size $feeds] adc and spi muxes found on the group taps, expected 2"
}
set ::fed_muxes [lmap feed [dict values $feeds] {[lindex $feed 2] getInst}]

set group_heights {}
foreach {group root} [lrange $::clock_root_nets 0 7] {
  set top_fanout [expr {[dict exists $feeds $group] ? $fanout - 1 : $fanout}]
  dict set group_heights $group [build_net_tree [dict get $tap_nets $group] $top_fanout clock_tree_[string tolower $group]]
}

# a mux branch has its feed buffers, the mux and the tree below the mux; the last feed buffer drives
# the wire to the mux
dict for {group feed} $feeds {
  lassign $feed name root iterm
  set tap [dict get $tap_nets $group]
  lassign [[[$tap getFirstOutput] getInst] getLocation] end_x end_y
  set count [expr {max(1, [dict get $group_heights $group] - [dict get $root_heights [$root getName]] - 1)}]
  for {set index 0} {$index < $count} {incr index} {
    set inserted [insert_buffer -buffer_cell $trunk_cell -load_pins [list [sta_pin $iterm]] \
      -location [list [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}]] \
      -buffer_name clock_feed_[string tolower $name] -net_name clock_feed_net_[string tolower $name]]
    [[[$block findInst [get_full_name $inserted]] findITerm X] getNet] setSigType CLOCK
  }
  puts "clock tree: $name mux fed from the $group trunk end through $count buffers"
}
puts "clock tree: heights [dict merge $root_heights $group_heights]"
foreach gate $clock_gates {
  puts "clock tree: gate [lindex $gate 0] with [lindex $gate 1] sinks, [lindex $gate 2] levels below it"
}

# a strip's top buffer stands at its west end, so that its feed enters the strip on Metal5 inside it
# rather than over the macros
set moved 0
dict for {group tap} $tap_nets {
  foreach iterm [load_iterms $tap] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set strip [strip_of $x $y]
    if {[string match clock_tree_* [$inst getName]] && $strip >= 0} {
      lassign [lindex $strips $strip] x0 y0 x1 y1
      $inst setLocation [expr {$x0 + 10 * $dbu}] [expr {($y0 + $y1) / 2}]
      incr moved
    }
  }
}
puts "clock tree: $moved strip feeds moved to the west ends of their strips"

# groups of equal height, for func and bist
set tallest [tcl::mathfunc::max {*}[dict values $group_heights]]
dict for {group height} $group_heights {
  set tap [dict get $tap_nets $group]
  lassign [[[$tap getFirstOutput] getInst] getLocation] end_x end_y
  for {set level $height} {$level < $tallest} {incr level} {
    insert_buffer -net [$tap getName] -buffer_cell $trunk_cell \
      -location [list [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu - ($level - $height + 1) * $row_height}]] \
      -buffer_name clock_balance_[string tolower $group] -net_name clock_balance_net_[string tolower $group]
  }
}

# the tree nets keep the default rule
# A tree net of 1,500 um on Metal5 gains about 50 ps from the rule, while the top nets of all groups
# leave the core centre together with the trunks, and with the rule the router dropped it from the
# trunk to relieve the gcells there.

join_fences
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_tree_* [$inst getName]] || [string match clock_balance_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setSourceType USER
  }
}

# constraints again, now with propagated clocks from the pads
# the upper levels route on the upper metals, so clock nets are estimated on Metal5
set ::clock_tree_built 1
set_wire_rc -clock -layer Metal5
read_sdc $::env(FLOW_SDC)
time_spare_gates
set ::clock_root_nets [clock_roots]
estimate_parasitics -placement
report_clock_tree $report_dir/cts_clock_tree_built.txt

# sinks over the slew aim within 100 um of each other get a buffer beside them, for a clock pin slew
# within 150 ps; a leaf cluster of sparse registers can span a few hundred microns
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
    if {[$guide getLayer] ne "NULL"} {
      dict incr layers [[$guide getLayer] getName]
    }
  }
  puts $report "[$net getName] guides by layer: $layers"
}

# rule nets running north-south in each gap between the TopMetal1 straps
# A gap of 33.8 um holds six or seven default-width TopMetal1 nets, trunks included.
dict for {gap kinds} [gap_clock_nets [strap_gaps]] {
  set count [expr {[dict exists $kinds rule] ? [dict size [dict get $kinds rule]] : 0}]
  puts $report [format "strap gap at x %.1f um: %d rule nets north-south%s" [expr {double([lindex $gap 0]) / $dbu}] $count \
    [expr {$count > 6 ? ", over the six that fit" : ""}]]
}
close $report
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

write_db $db_dir/cts.odb

# reports
estimate_parasitics -placement
report_clock_tree $report_dir/cts_clock_tree.txt
report_gated_arrivals $report_dir/cts_clock_gates.txt
report_slack $report_dir/cts_timing_summary.txt cts
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/cts_hold_paths.txt

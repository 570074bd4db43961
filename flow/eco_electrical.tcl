source flow/load.tcl
source flow/clock_network.tcl

# A second, scripted ECO round on the routed and extracted ECO layout, for the slew and capacitance
# misses that the first round leaves: the antenna diodes that its last routes add load nets after its
# repair, and on long wires into SRAM data pins the wire's own resistance takes the slew at the pin
# over the macro's 0.6 ns limit while the driver's own slew is within it (on the ECO stage's layout,
# 0.58 ns at an o21ai_1 and 0.77 ns at the tap bank pin that it drives), which no sizing of the driver
# mends.
open_scenes eco eco

set block [ord::get_db_block]
set_dont_use $orfs(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} {Metal2 0.6 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_scenes $report_dir/electrical_scenes_before.txt eco

# ECO_REPAIR=off passes the database on unchanged, for debugging only
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "off"} {
  puts "electrical: repair left off"
  file copy -force $db_dir/eco.odb $db_dir/electrical.odb
  foreach corner {slow fast} {
    file copy -force $db_dir/eco_$corner.spef $db_dir/electrical_$corner.spef
  }
  exit 0
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# the clock network stays as built and routed (as in the first round)
set ::clock_root_nets [clock_roots]
foreach {name root} $::clock_root_nets {
  lassign [clock_network $root] nets sinks
  foreach net $nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# the trunk and strip feeds are routed anew from their trunk guides before each route (as in the first
# round, where read back into an ECO route they were left open)
set ndr_guides {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    dict set ndr_guides [$net getName] [list [llength [$net getITerms]] $guides]
  }
}

proc route_ndr_nets_anew {} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name entry} $::ndr_guides {
    lassign $entry terms guides
    set net [$block findNet $name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setDoNotTouch $kept
    if {[llength [$net getITerms]] == $terms} {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach guide $guides {
        lassign $guide layer via_layer box
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] 0
      }
      incr restored
    }
  }
  puts "electrical: [dict size $::ndr_guides] non-default-rule nets to be routed anew, $restored on their trunk guides"
}

# slew misses at the slow corner, as pin, limit and slew
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "electrical: unparsed line of the slew report: $line"
    }
    lappend misses [list $pin $limit $slew]
  }
  return $misses
}

# design repair on the extracted wires; its new buffers get at least sg13g2_buf_4 (as in the first round)
repair_design
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [$inst getName] sg13g2_buf_4
  }
}

# a load pin over its limit whose driver is within its own gets a buffer beside it
set missed_pins {}
foreach miss [slew_misses] {
  dict set missed_pins [lindex $miss 0] 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_buffers 0
dict for {pin_name flag} $missed_pins {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || [dict exists $missed_pins [get_full_name $drivers]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "electrical: no database pin for $pin_name"
  }
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # beside a macro, outside its edge nearest the pin
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set gap [expr {5 * $dbu}]
    set distances [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
      [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $edge {
      0 { set y [expr {[$outline yMin] - $gap}] }
      1 { set y [expr {[$outline yMax] + $gap}] }
      2 { set x [expr {[$outline xMin] - $gap}] }
      3 { set x [expr {[$outline xMax] + $gap}] }
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name slew_buffer_$pin_buffers -net_name slew_net_$pin_buffers
  incr pin_buffers
}
puts "electrical: $pin_buffers load pins over their slew limit got a buffer beside them"
# A rule for drivers that the design repair leaves over their limit (a sg13g2_buf_8 beside the driver for
# all its loads) was tried on the same layout and left out: the extraction keeps the long wire on the
# driver's net until the route, so the hold repair timed the wrong net, and the route read -0.020 ns of
# hold at the fast corner into a tap bank address pin.

# timing in every mode after the edits, as in the first round
repair_timing -hold -hold_margin 0.1 -skip_pin_swap -skip_gate_cloning
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -skip_pin_swap -skip_gate_cloning
report_scenes $report_dir/electrical_scenes_repaired.txt electrical-estimate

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

set touched_nets {}
foreach inst $touched_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL" \
      && [lsearch -exact $touched_nets $net] < 0} {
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
puts "electrical: [llength $touched_cells] cells and [llength $touched_nets] nets changed"

global_route -end_incremental -congestion_report_file $report_dir/electrical_congestion.rpt
route_ndr_nets_anew
detailed_route -output_drc $report_dir/electrical_drc.rpt -verbose 1

foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
set round 0
while {[check_antennas -report_file $report_dir/electrical_antennas.txt] && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  route_ndr_nets_anew
  detailed_route -output_drc $report_dir/electrical_drc.rpt -verbose 1 -droute_end_iter 20
  incr round
}
set antennas [check_antennas -report_file $report_dir/electrical_antennas.txt]
global_connect

write_db $db_dir/electrical.odb
set report [open $report_dir/electrical_summary.txt w]
puts $report "cells changed [llength $touched_cells]"
puts $report "load pins buffered $pin_buffers"
puts $report "nets rerouted [llength $touched_nets]"
puts $report "router violations [drt::detailed_route_num_drvs]"
puts $report "antenna violations $antennas, after $round rounds of repair"
close $report

extract_corners $db_dir electrical

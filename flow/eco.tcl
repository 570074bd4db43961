source flow/load.tcl
source flow/clock_network.tcl

# every mode at both corners on the routed extraction, as the sign-off times them
open_scenes route route

set block [ord::get_db_block]
set_dont_use $orfs(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# adjustments of the routing stage
foreach {layer adjustment} {Metal2 0.6 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
report_scenes $report_dir/eco_scenes_before.txt route

# ECO_REPAIR=off passes the routed database on unchanged, for debugging only
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "on"}]
if {$repair eq "off"} {
  puts "eco: repair left off"
  file copy -force $db_dir/route.odb $db_dir/eco.odb
  foreach corner {slow fast} {
    file copy -force $db_dir/route_$corner.spef $db_dir/eco_$corner.spef
  }
  exit 0
}

# record the database before the edits
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# clock pins whose slew at the slow corner is over the bar get a buffer beside them
# The sign-off's clock pin slew limit is 150 ps at the typical corner. On the first ECO's layout the
# flow's slow-corner extraction read 0.466 ns on a capture register's clock pin where the sign-off read
# 0.386 ns at the typical corner, on the same clock net, which the ECO had left alone: 1.2 times, so the
# bar here is 0.18 ns at the slow corner.
proc buffer_far_clock_sinks {bar} {
  set block [ord::get_db_block]
  set groups {}
  foreach {name root} $::clock_root_nets {
    lassign [clock_network $root] nets sinks
    foreach iterm $sinks {
      set net [$iterm getNet]
      if {[$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $pin_name]
      if {[llength $pin] != 1} {
        error "clock sink buffers: no pin $pin_name"
      }
      if {[get_property $pin slew_max] > $bar} {
        dict lappend groups [$net getName] $iterm
      }
    }
  }
  set count 0
  dict for {net_name iterms} $groups {
    set xs 0
    set ys 0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set n [llength $iterms]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {$xs / $n / double($dbu)}] [expr {$ys / $n / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins -location $location \
      -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count
    puts "clock sink buffers: $n pins of $net_name at $location"
    incr count
  }
  return $count
}

# edits from here on are routed again by the incremental global route
global_route -start_incremental
set ::clock_root_nets [clock_roots]
set sink_buffers [buffer_far_clock_sinks 0.18]
puts "eco: $sink_buffers clock sink buffers"

# the clock network stays as built and routed, apart from the sink buffers above
# A first ECO resized cells on the trunk and strip nets, whose wires it then removed, and the route that
# followed left five of them open, with TopMetal1 and Metal5 shapes under the minimum width and area.
set ::clock_root_nets [clock_roots]
set clock_nets 0
foreach {name root} $::clock_root_nets {
  lassign [clock_network $root] nets sinks
  foreach net $nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    incr clock_nets
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
puts "eco: $clock_nets clock nets and their drivers kept"

# The clock trunk and strip feeds carry a non-default rule. Read back from the database into an ECO
# route, such a net was rerouted in part, and the first ECO left five of them open, each with Metal5
# and TopMetal1 pieces under the minimum area and width, where the routing stage, which routes them
# from their guides alone, left them whole. Before each route of this stage their wires are therefore
# removed, and they are routed anew from the trunk guides of the global routing stage, which are put
# back wherever a repair has replaced them.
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
    # a net that gained a diode keeps the guides that reach it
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
  puts "eco: [dict size $::ndr_guides] non-default-rule nets to be routed anew, $restored on their trunk guides"
}

# slew, capacitance and fanout on the extracted wires, then hold in every mode, then setup, by buffers
# and sizing only
# Buffer removal is left out of the setup repair, since it crashes in the resizer with several modes loaded.
# The hold margin of 0.1 ns covers the rerouted wires: with 0.03 ns a first ECO read 0.033 ns on its
# estimate and -0.067 ns after the route.
# The design repair has no parasitics for the nets that it creates (EST-0027), so it sizes a new buffer
# against pin loads alone: a first ECO split long wires with sg13g2_buf_1 cells that then drove up to
# 167 fF of routed wire at 1.06 ns of slew, and a path from the correlator into the pilot arithmetic went
# from +0.009 ns to -0.719 ns. Its new buffers therefore get at least the drive of sg13g2_buf_4.
repair_design -max_wire_length 800
set design_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [$inst getName] sg13g2_buf_4
    incr design_buffers
  }
}
puts "eco: $design_buffers buffers of the design repair set to sg13g2_buf_4"
repair_timing -hold -hold_margin 0.1 -skip_pin_swap -skip_gate_cloning
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -skip_pin_swap -skip_gate_cloning
report_scenes $report_dir/eco_scenes_repaired.txt eco-estimate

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
puts "eco: [llength $touched_cells] cells and [llength $touched_nets] nets changed"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
route_ndr_nets_anew
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# the antenna repair connects diodes to clock nets too, which a do-not-touch net refuses (ODB-0373)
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

# rerouted long nets can break the antenna rule again
# Each round is bounded by count and by router iterations, so that the stage ends in time.
set round 0
while {[check_antennas -report_file $report_dir/eco_antennas.txt] && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  route_ndr_nets_anew
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -droute_end_iter 20
  incr round
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
global_connect

write_db $db_dir/eco.odb
set report [open $report_dir/eco_summary.txt w]
puts $report "cells changed [llength $touched_cells]"
puts $report "nets rerouted [llength $touched_nets]"
puts $report "router violations [drt::detailed_route_num_drvs]"
puts $report "antenna violations $antennas, after $round rounds of repair"
close $report

extract_corners $db_dir eco

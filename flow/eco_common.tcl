# repair margins of the ECO rounds; the scene report judges every stage against them
set setup_margin 0.1
set hold_margin 0.1

# cells, layers and adjustments of the global routing stage
proc routing_settings {} {
  set_dont_use $::orfs(DONT_USE_CELLS)
  set layers $::min_routing_layer-$::max_routing_layer
  set_routing_layers -signal $layers -clock $layers
  foreach {layer adjustment} {Metal2 0.6 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# the clock network stays as built and routed: its nets and drivers, and every net with a non-default
# rule or of the clock type, are set do-not-touch; returns the count of clock network nets
# A first ECO resized cells on the trunk and strip nets, whose wires it then removed, and the route that
# followed left five of them open, with TopMetal1 and Metal5 shapes under the minimum width and area.
# Clock gates stay open to repair, since the design repair buffers their enable nets, which the gate
# copies lengthen, and stopped (RSZ-3006) at a do-not-touch gate's enable pin; a gate has one size.
proc keep_clock_network {} {
  set block [ord::get_db_block]
  set ::clock_root_nets [clock_roots]
  set count 0
  foreach {name root} $::clock_root_nets {
    lassign [clock_network $root] nets sinks
    foreach net $nets {
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match *slgcp* [[[$iterm getInst] getMaster] getName]]} {
          [$iterm getInst] setDoNotTouch 1
        }
      }
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
    }
  }
  return $count
}

# the antenna repair connects diodes to clock nets too, which a do-not-touch net refuses (ODB-0373)
proc release_do_not_touch {} {
  set block [ord::get_db_block]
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
}

# The trunk and strip feeds carry a non-default rule. Read back from the database into an ECO route, such
# a net was rerouted in part and left open, with Metal5 and TopMetal1 pieces under the minimum area and
# width, where the routing stage, which routes them from their guides alone, left them whole. Before each
# route of an ECO round their wires are therefore removed, and they are routed anew from the trunk guides
# of the global routing stage, which are put back wherever a repair has replaced them.
proc save_ndr_guides {} {
  set ::ndr_guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      dict set ::ndr_guides [$net getName] [list [llength [$net getITerms]] $guides]
    }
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
  puts "eco round: [dict size $::ndr_guides] non-default-rule nets to be routed anew, $restored on their trunk guides"
}

# masters of every instance, before the round's edits
proc record_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The design repair has no parasitics for the nets that it creates (EST-0027), so it sizes a new buffer
# against pin loads alone: a first ECO split long wires with sg13g2_buf_1 cells that then drove up to
# 167 fF of routed wire at 1.06 ns of slew, and a path from the correlator into the pilot arithmetic went
# from +0.009 ns to -0.719 ns. Its new buffers therefore get at least the drive of sg13g2_buf_4.
proc widen_repair_buffers {masters} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $masters [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$inst getName] sg13g2_buf_4
      incr count
    }
  }
  return $count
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
      error "eco round: unparsed line of the slew report: $line"
    }
    lappend misses [list $pin $limit $slew]
  }
  return $misses
}

# capacitance misses at the slow corner, as output pins
proc capacitance_misses {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max capacitance*" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit load slack]} {
      error "eco round: unparsed line of the capacitance report: $line"
    }
    lappend misses $pin
  }
  return $misses
}

# the centre of a database pin, in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# new and resized cells against the recorded masters; the others are locked while legalizing, so that
# only these move; then the nets of these cells lose their wires and are routed again, the trunk feeds
# anew, with at most two rounds of antenna repair
# Rerouted long nets can break the antenna rule again. Each antenna round is bounded by count and by
# router iterations, so that the stage ends in time.
proc legalize_and_route {masters report_prefix} {
  set block [ord::get_db_block]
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
  puts "eco round: [llength $touched_cells] cells and [llength $touched_nets] nets changed"

  global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
  route_ndr_nets_anew
  detailed_route -output_drc ${report_prefix}_drc.rpt -verbose 1

  release_do_not_touch
  set round 0
  while {[check_antennas -report_file ${report_prefix}_antennas.txt] && $round < 2} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    route_ndr_nets_anew
    detailed_route -output_drc ${report_prefix}_drc.rpt -verbose 1 -droute_end_iter 20
    incr round
  }
  set antennas [check_antennas -report_file ${report_prefix}_antennas.txt]
  global_connect
  keep_spares
  return [list [llength $touched_cells] [llength $touched_nets] [drt::detailed_route_num_drvs] $antennas $round]
}

# a load pin over its slew limit whose driver is within its own gets a sg13g2_buf_4 beside it (beside a
# macro, outside the macro's edge nearest the pin); returns the count
proc buffer_load_pins {prefix} {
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
      error "eco round: no database pin for $pin_name"
    }
    set inst [$iterm getInst]
    lassign [pin_centre $iterm] x y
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
      -buffer_name ${prefix}_buffer_$pin_buffers -net_name ${prefix}_net_$pin_buffers
    incr pin_buffers
  }
  return $pin_buffers
}

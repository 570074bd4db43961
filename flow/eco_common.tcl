# Procedures shared by the scripted ECO rounds after the ECO stage (the electrical stage and its hold
# round): the clock network kept as built, the trunk feeds routed anew, legalizing of new and resized
# cells only, and the route of the changed nets.

# the clock network stays as built and routed: its nets and drivers, and every net with a non-default
# rule or of the clock type, are set do-not-touch
proc keep_clock_network {} {
  set block [ord::get_db_block]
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
}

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

# the trunk and strip feeds (the nets with a non-default rule) are routed anew from their trunk guides
# before each route, since read back into an ECO route they were left open (third sign-off)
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

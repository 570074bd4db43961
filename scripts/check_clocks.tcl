proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the specification's clock targets, in ns
set insertion_limit 3.5
set skew_limit 0.6
set clock_slew_limit 0.30
set clock_ports {clk adc_clk spi_sclk}

set build_dir [setting FLOW_BUILD build/flow]
set views [setting FLOW_VIEWS $build_dir/views.tcl]
set work_dir [setting CHECK_WORK build/checks/clocks]
set sdc_dir [setting CHECK_SDC_DIR constraints]
set modes [setting CHECK_MODES {func shift capture bist}]
set corners [setting CHECK_CORNERS {slow fast}]
set jobs [setting CHECK_JOBS 4]
set timeout [setting CHECK_TIMEOUT 3600]
set listed 10

set default_db $build_dir/db/cts.odb
if {[file exists $build_dir/db/final.odb]} {
  set default_db $build_dir/db/final.odb
}
set db [setting CHECK_DB $default_db]

# parasitics: a SPEF named after the database if the flow wrote one, else estimated from the global
# route or from placement with the flow's fitted wire values
set parasitics_source [setting CHECK_PARASITICS ""]

proc spef_for {corner} {
  set given [setting CHECK_SPEF_[string toupper $corner] [setting CHECK_SPEF ""]]
  if {$given ne ""} {
    return $given
  }
  set stem [file rootname [file tail $::db]]
  foreach folder [list [file dirname $::db] $::build_dir/results/demod_chip] {
    foreach name [list ${stem}_$corner.spef $stem.spef] {
      if {[file exists $folder/$name]} {
        return $folder/$name
      }
    }
  }
  return ""
}

proc record {args} {
  puts $::records $args
}

proc edge_name {edge} {
  return [dict get {^ rise v fall} $edge]
}

# active transition of a register clock pin, from its cell's clock-to-output and check arcs
proc active_transition {pin} {
  set key [get_property [sta::Pin_instance $pin] ref_name]/[sta::Pin_port_name $pin]
  if {[dict exists $::transitions $key]} {
    return [dict get $::transitions $key]
  }
  set found ""
  foreach preferred {setup {Reg Clk to Q} {Latch En to Q}} {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] ne $preferred} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        set found [$arc from_edge_name]
        break
      }
      break
    }
    if {$found ne ""} {
      break
    }
  }
  dict set ::transitions $key $found
  return $found
}

# the clock tree stage leaves guides on the trunk nets alone, which carry a non-default rule
proc global_route_guides {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" && [llength [$net getGuides]] > 0} {
      return 1
    }
  }
  return 0
}

# late rise and fall arrivals at a pin, by clock and pad edge
proc late_arrivals {pin_name} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin_name
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      lappend arrivals $clock [edge_name $edge] $rise_late $fall_late
    }
  }
  return $arrivals
}

proc measure {mode corner} {
  set ::records [open $::work_dir/${mode}_$corner.txt w]
  set ::env(FLOW_BUILD) $::build_dir
  set ::env(FLOW_VIEWS) $::views
  uplevel #0 {source flow/load.tcl}

  read_db $::db
  foreach lib $::orfs([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }

  set ::clock_tree_built 1
  set sdc $::sdc_dir/demod_chip_$mode.sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # spare clock gates are timed as enabled, as in the flow (flow/load.tcl)
  set spare_gates [get_cells -quiet spare_*_gate]
  time_spare_gates
  record spare_gates [llength $spare_gates]

  # clock-path transition limits as the timer holds them
  set written $::work_dir/${mode}_$corner.sdc
  write_sdc $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  set limits {}
  foreach line [split $text "\n"] {
    if {![string match "set_max_transition*-clock_path*" $line]} {
      continue
    }
    if {![regexp {^set_max_transition -clock_path (?:-rise |-fall )?([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> value names]} {
      error "unparsed clock-path limit in $written: $line"
    }
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
  record clocks [lmap clock [all_clocks] {get_name $clock}]
  record limits $limits

  set spef [spef_for $corner]
  set kind $::parasitics_source
  if {$kind eq ""} {
    set kind [expr {$spef ne "" ? "spef" : [global_route_guides] ? "global_route" : "placement"}]
  }
  if {$kind eq "spef"} {
    if {$spef eq ""} {
      error "no SPEF for $::db at the $corner corner"
    }
    read_spef $spef
    record parasitics $spef
  } elseif {$kind in {global_route placement}} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    # the one scene of this session takes the corner's capacitance scale of the flow
    info default corner_rc scenes scales
    corner_rc [list [sta::cmd_scene] [dict get $scales $corner]]
    set clock_layer [setting CHECK_CLOCK_WIRE_LAYER ""]
    if {$clock_layer ne ""} {
      set_wire_rc -clock -layer $clock_layer
    }
    if {$kind eq "global_route"} {
      if {![global_route_guides]} {
        error "$::db holds no global route guides"
      }
      estimate_parasitics -global_routing
      set text "estimated from the global route guides"
    } else {
      estimate_parasitics -placement
      set text "estimated from placement"
    }
    append text ", fitted wire values"
    if {$clock_layer ne ""} {
      append text ", clock wires on $clock_layer"
    }
    record parasitics $text
  } else {
    error "CHECK_PARASITICS is $kind, not spef, global_route or placement"
  }

  set pad_clocks {}
  foreach clock [all_clocks] {
    if {[$clock is_generated] || [$clock is_virtual]} {
      continue
    }
    foreach source [$clock sources] {
      if {[sta::Pin_is_top_level_port $source] && [get_full_name $source] in $::clock_ports} {
        lassign [$clock waveform] rise_time fall_time
        dict set pad_clocks [get_name $clock] [list \
          rise [sta::time_sta_ui $rise_time] fall [sta::time_sta_ui $fall_time] port [get_full_name $source]]
      }
    }
  }

  # insertion counts from the pad input, which is the board driver's output
  # The timer puts the delay of the driving cell on the wire from the port to the pad, so the
  # port itself arrives at the clock edge (with any source latency) and the pad input after the driver.
  set block [ord::get_db_block]
  dict for {name clock} $pad_clocks {
    set port [dict get $clock port]
    # the bond pad on the same net has no timing view
    set loads {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [sta::Pin_liberty_port [sta::find_pin $load]] ne "NULL"} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      error "port $port drives [llength $loads] timed pins, where it must drive its pad alone"
    }
    set pad_input [lindex $loads 0]
    dict set pad_clocks $name input $pad_input
    foreach {clock edge rise_late fall_late} [late_arrivals $pad_input] {
      set present [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
      if {$clock ne $name || [llength $present] == 0} {
        continue
      }
      if {[llength $present] > 1} {
        error "$pad_input takes both transitions from the $edge edge of $name"
      }
      dict set pad_clocks $name at_$edge [lindex $present 0]
    }
    foreach edge {rise fall} {
      if {![dict exists $pad_clocks $name at_$edge]} {
        error "no arrival of the $edge edge of $name at $pad_input"
      }
    }
  }

  # flop and latch clock pins, and every clock pin of the macros
  set pins [all_registers -clock_pins]
  set macros {}
  foreach pin $pins {
    set instance [sta::Pin_instance $pin]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      dict set macros [get_full_name $instance] $instance
    }
  }
  foreach instance [dict values $macros] {
    foreach pin [get_pins -of_objects $instance] {
      foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] eq "width" && $pin ni $pins} {
          lappend pins $pin
          break
        }
      }
    }
  }

  # late arrival of the active edge at each pin, less the late arrival of that pad edge at the pad input
  set ::transitions {}
  set groups {}
  set unclocked {}
  set both_edges {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set transition [active_transition $pin]
    set edges {}
    foreach {clock edge rise_late fall_late} [late_arrivals $name] {
      if {![dict exists $pad_clocks $clock]} {
        continue
      }
      set late [expr {$transition eq "rise" ? $rise_late : $fall_late}]
      if {$late eq "---"} {
        continue
      }
      set insertion [expr {$late - [dict get $pad_clocks $clock at_$edge]}]
      dict lappend groups [list $clock $edge] [list $insertion $name]
      lappend edges $clock
    }
    if {$transition eq ""} {
      lappend unclocked "$name (no clock arc in its cell)"
    } elseif {[llength $edges] == 0} {
      lappend unclocked $name
    } elseif {[llength $edges] != [llength [lsort -unique $edges]]} {
      lappend both_edges $name
    }
  }
  record pins [llength $pins] [dict size $macros]
  record unclocked [llength $unclocked] [lrange $unclocked 0 $::listed]
  record both_edges [llength $both_edges] [lrange $both_edges 0 $::listed]

  dict for {key members} $groups {
    lassign $key clock edge
    set sorted [lsort -real -index 0 $members]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set over {}
    foreach member [lreverse $sorted] {
      if {[lindex $member 0] <= $::insertion_limit} {
        break
      }
      lappend over [format "%s %.3f" [lindex $member 1] [lindex $member 0]]
    }
    set driver [expr {[dict get $pad_clocks $clock at_$edge] - [dict get $pad_clocks $clock $edge]}]
    record group $clock [dict get $pad_clocks $clock port] $edge [llength $members] \
      [format %.3f $low] [format %.3f $high] [format %.3f [expr {$high - $low}]] $low_pin $high_pin \
      [llength $over] [lrange $over 0 $::listed] [format %.3f $driver] [format %.3f [expr {$high + $driver}]]
  }

  # transition at every pin of the clock network
  # The input pin of a clock pad and its bond pad carry the board driver's edge from the constraints, which
  # the layout cannot change, so they are reported apart and not held to the limit.
  set judged {}
  set board {}
  set outputs {}
  foreach instance [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    set outside [expr {[$master isPad] || [$master isCover]}]
    set cell [get_property $instance ref_name]
    foreach pin [get_pins -of_objects $instance] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set item [list $slew [get_full_name $pin] $cell]
      if {$outside && [get_property $pin direction] eq "input"} {
        lappend board $item
        continue
      }
      set limit $::clock_slew_limit
      foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $limits $name]} {
          set limit [expr {min($limit, [dict get $limits $name])}]
        }
      }
      lappend judged [linsert $item end $limit]
      if {[get_property $pin direction] eq "output"} {
        set role [expr {$outside ? "pad" : [string match sg13g2_*lgcp_* $cell] ? "gate" : ""}]
        if {$role ne "" && (![dict exists $outputs $role] || $slew > [lindex [dict get $outputs $role] 0])} {
          dict set outputs $role [list [format %.3f $slew] [get_full_name $pin]]
        }
      }
    }
  }
  set judged [lsort -real -decreasing -index 0 $judged]
  set board [lsort -real -decreasing -index 0 $board]
  if {[llength $judged] == 0} {
    record slew 0 0 {} {}
  } else {
    lassign [lindex $judged 0] worst worst_pin worst_cell
    record slew [llength $judged] [format %.3f $worst] $worst_pin $worst_cell
  }
  foreach item $judged {
    lassign $item slew name cell limit
    if {$slew > $limit} {
      record slew_over $name $cell [format %.3f $slew] [format %.3f $limit]
    }
  }
  if {[llength $board] == 0} {
    record board 0 0 {}
  } else {
    lassign [lindex $board 0] worst worst_pin
    record board [llength $board] [format %.3f $worst] $worst_pin
  }
  record outputs $outputs
  record end
  close $::records
}

if {[info exists ::env(CHECK_SESSION)]} {
  lassign [split $::env(CHECK_SESSION) :] mode corner
  measure $mode $corner
  exit 0
}

file mkdir $work_dir
set failures {}
proc fail {message} {
  lappend ::failures $message
}

if {![file exists $db]} {
  puts "FAIL check_clocks: database $db is missing"
  exit 1
}
foreach mode $modes {
  if {![file exists $sdc_dir/demod_chip_$mode.sdc]} {
    puts "FAIL check_clocks: constraints $sdc_dir/demod_chip_$mode.sdc are missing"
    exit 1
  }
}

# one corner per session, since a generated clock's latency mixes corners that are loaded together
# CHECK_REPORT_ONLY=1 reports the session results already in the work folder again.
set sessions {}
if {[setting CHECK_REPORT_ONLY 0] != 1} {
  foreach corner $corners {
    foreach mode $modes {
      lappend sessions [list $mode $corner]
    }
  }
}
while {[llength $sessions] > 0} {
  set running {}
  foreach session [lrange $sessions 0 [expr {$jobs - 1}]] {
    lassign $session mode corner
    file delete $work_dir/${mode}_$corner.txt
    set ::env(CHECK_SESSION) $mode:$corner
    set log $work_dir/${mode}_$corner.log
    lappend running $session [open "|timeout $timeout openroad -no_init -no_splash -threads 1 -exit [info script] >& $log" w]
  }
  unset ::env(CHECK_SESSION)
  foreach {session channel} $running {
    if {[catch {close $channel}]} {
      lassign $session mode corner
      fail "$mode $corner: the session stopped, see $work_dir/${mode}_$corner.log"
    }
  }
  set sessions [lrange $sessions $jobs end]
}

# results
set lines {}
set slew_lines {}
set slew_over {}
set details {}
lappend lines [format "%-8s %-5s %-9s %-9s %-5s %6s %8s %8s %7s %9s %9s  %s" \
  mode corner clock pad edge pins "min ns" "max ns" "skew ns" "driver ns" "edge ns" verdict]
lappend slew_lines [format "%-8s %-5s %6s %9s %6s %11s %12s %13s  %-44s %s" \
  mode corner pins "worst ns" over "pad in ns" "pad out ns" "gate out ns" "worst pin" verdict]
foreach corner $corners {
  foreach mode $modes {
    set file $work_dir/${mode}_$corner.txt
    set seen {}
    set groups 0
    set parasitics ""
    set slew_over_count 0
    set entries {}
    if {[file exists $file]} {
      set handle [open $file]
      set content [read $handle]
      close $handle
      set entries [split [string trim $content] "\n"]
    }
    foreach entry $entries {
      if {[catch {lindex $entry 0} kind]} {
        fail "$mode $corner: unparsed line in $file: $entry"
        continue
      }
      dict incr seen $kind
      switch -- $kind {
        parasitics {
          set parasitics [lindex $entry 1]
        }
        pins {
          if {[lindex $entry 1] == 0} {
            fail "$mode $corner: no register clock pins found"
          }
        }
        unclocked {
          if {[lindex $entry 1] > 0} {
            fail "$mode $corner: [lindex $entry 1] register clock pins get no pad clock"
            lappend details "$mode $corner, no pad clock:" {*}[lindex $entry 2]
          }
        }
        both_edges {
          if {[lindex $entry 1] > 0} {
            fail "$mode $corner: [lindex $entry 1] register clock pins are clocked on both edges of one clock"
            lappend details "$mode $corner, both edges:" {*}[lindex $entry 2]
          }
        }
        group {
          lassign $entry - clock port edge count low high skew low_pin high_pin over_count over driver from_edge
          incr groups
          set verdict PASS
          if {$over_count > 0} {
            set verdict "FAIL insertion"
            fail "$mode $corner $clock $edge: $over_count pins over $insertion_limit ns of insertion, worst $high ns"
            lappend details "$mode $corner $clock $edge, insertion over $insertion_limit ns:" {*}$over
          }
          if {$skew > $skew_limit} {
            set verdict [expr {$verdict eq "PASS" ? "FAIL skew" : "$verdict, skew"}]
            fail "$mode $corner $clock $edge: skew $skew ns over $skew_limit ns"
            lappend details "$mode $corner $clock $edge, skew $skew ns:" "earliest $low_pin $low" "latest $high_pin $high"
          }
          lappend lines [format "%-8s %-5s %-9s %-9s %-5s %6d %8.3f %8.3f %7.3f %9.3f %9.3f  %s" \
            $mode $corner $clock $port $edge $count $low $high $skew $driver $from_edge $verdict]
        }
        clocks {
          set mode_clocks [lindex $entry 1]
        }
        spare_gates {
          set spare_gate_count [lindex $entry 1]
        }
        limits {
          set limits [lindex $entry 1]
        }
        slew {
          lassign $entry - count worst worst_pin worst_cell
        }
        slew_over {
          lassign $entry - pin cell slew limit
          incr slew_over_count
          lappend slew_over [list $mode $corner $slew $pin $cell $limit]
        }
        board {
          lassign $entry - board_count board_worst board_pin
        }
        outputs {
          set outputs [lindex $entry 1]
        }
        end {
        }
        default {
          fail "$mode $corner: unparsed line in $file: $entry"
        }
      }
    }
    set missing {}
    foreach kind {parasitics pins group clocks limits slew board outputs end} {
      if {![dict exists $seen $kind]} {
        lappend missing $kind
      }
    }
    if {[llength $missing] > 0} {
      fail "$mode $corner: no complete result in $file (missing: [join $missing {, }])"
    } elseif {$groups == 0} {
      fail "$mode $corner: no clock reaches a register from a clock pad"
    }
    set used($mode,$corner) $parasitics

    # clock-path transition
    if {[llength [lsearch -all -inline -regexp $missing {^(clocks|limits|slew|board|outputs)$}]] > 0} {
      lappend slew_lines [format "%-8s %-5s %6s %9s %6s %11s %12s %13s  %-44s %s" $mode $corner - - - - - - - "FAIL no result"]
      continue
    }
    set verdict PASS
    foreach clock $mode_clocks {
      if {![dict exists $limits $clock]} {
        set verdict FAIL
        fail "$mode $corner: the constraints set no clock-path transition limit on $clock"
      } elseif {[dict get $limits $clock] > $clock_slew_limit} {
        set verdict FAIL
        fail "$mode $corner: the clock-path transition limit of $clock is [dict get $limits $clock] ns, above $clock_slew_limit ns"
      }
    }
    if {$count == 0} {
      set verdict FAIL
      fail "$mode $corner: no clock network pins found"
    }
    if {$slew_over_count > 0} {
      set verdict FAIL
      fail "$mode $corner: $slew_over_count clock network pins over the clock-path transition limit, worst $worst_pin $worst ns"
    }
    if {$board_count == 0} {
      set board_worst -
    }
    set shown {}
    foreach kind {pad gate} {
      if {[dict exists $outputs $kind]} {
        lappend shown [lindex [dict get $outputs $kind] 0]
      } else {
        lappend shown -
      }
    }
    lappend slew_lines [format "%-8s %-5s %6d %9.3f %6d %11s %12s %13s  %-44s %s" \
      $mode $corner $count $worst $slew_over_count $board_worst {*}$shown "$worst_pin ($worst_cell)" $verdict]
  }
}

set report [open [setting CHECK_REPORT $work_dir/report.txt] w]
set header [list "clock insertion from the pad and skew by pad edge, late arrivals with the mode's derates" \
  "insertion counts from the late arrival of the pad edge at the pad input, which is the board driver's output" \
  "driver is that arrival less the clock edge (board driver and source latency), edge is the largest insertion from the clock edge" \
  "database $db" \
  "limits: insertion $insertion_limit ns, skew $skew_limit ns within each clock and pad edge" \
  "clock-path transition: the larger of rise and fall at every pin of the clock network, held to $clock_slew_limit ns or the mode's tighter limit" \
  "pad in is the board driver's edge at the clock pad inputs, which is reported but not held" \
  "pad out and gate out are the slowest clock pad and clock gate outputs, which the limit is derived from"]
foreach corner $corners {
  lappend header "parasitics at $corner: $used([lindex $modes 0],$corner)"
}
if {[info exists spare_gate_count]} {
  lappend header "spare clock gates timed as enabled: $spare_gate_count"
}
foreach line [concat $header {""} $lines {""} $slew_lines] {
  puts $line
  puts $report $line
}
if {[llength $slew_over] > 0} {
  puts $report ""
  puts $report "clock-path transition over the limit:"
  foreach item $slew_over {
    lassign $item mode corner slew pin cell limit
    puts $report [format "  %-8s %-5s %7.3f over %5.3f  %s (%s)" $mode $corner $slew $limit $pin $cell]
  }
}
if {[llength $details] > 0} {
  puts $report ""
  foreach line $details {
    puts $report "  $line"
  }
}
puts $report ""
foreach message $failures {
  puts "  $message"
  puts $report "FAIL $message"
}
if {[llength $failures] > 0} {
  puts "FAIL check_clocks: [llength $failures] findings, see [setting CHECK_REPORT $work_dir/report.txt]"
  puts $report "FAIL check_clocks"
  close $report
  exit 1
}
puts "PASS check_clocks"
puts $report "PASS check_clocks"
close $report
exit 0

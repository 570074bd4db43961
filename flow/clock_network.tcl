# clock roots: the four group muxes of the wrapper, then the adc and spi muxes
proc clock_roots {} {
  set roots {}
  foreach {name pattern} {
    G0 *u_group_clock.u_mux_g0 G1 *u_group_clock.u_mux_g1
    G2 *u_group_clock.u_mux_g2 G3 *u_group_clock.u_mux_g3
    clk_adc *u_adc_clock.u_mux clk_spi *u_spi_clock.u_mux
  } {
    set cells [get_cells -hierarchical $pattern]
    if {[llength $cells] != 1} {
      error "clock root $name: [llength $cells] cells match $pattern"
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cells]]
    lappend roots $name [[$inst findITerm X] getNet]
  }
  return $roots
}

proc is_root_net {net} {
  foreach {name root} $::clock_root_nets {
    if {$root eq $net} {
      return 1
    }
  }
  return 0
}

# every net and sink below a root, down to register and macro clock pins; another root ends the walk
proc clock_network {root} {
  set nets [list $root]
  set sinks {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        set below [$output getNet]
        if {[$output isOutputSignal] && $below ne "NULL" && ![is_root_net $below] && [lsearch -exact $nets $below] < 0} {
          lappend nets $below
          lappend queue $below
        }
      }
    }
  }
  return [list $nets $sinks]
}

# clock arrival at every sink after the pad edge; across the two corners the latest is the slow one
# and the earliest the fast one
proc sink_arrivals {sinks min_max} {
  set arrivals {}
  foreach iterm $sinks {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    if {$path ne "NULL"} {
      lappend arrivals [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
    }
  }
  return $arrivals
}

proc report_clock_tree {file_name} {
  sta::find_timing_cmd 1
  set report [open $file_name w]
  puts $report [format "%-8s %6s %6s %9s %9s %7s %9s %9s %7s %7s %7s" group sinks nets \
    slow_min slow_max slow_skew fast_min fast_max fast_skew fanout slew_ps]
  foreach {name root} $::clock_root_nets {
    lassign [clock_network $root] nets sinks
    set fanout 0
    foreach net $nets {
      set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
    }
    set slew 0.0
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set slow [lsort -real [sink_arrivals $sinks max]]
    set fast [lsort -real [sink_arrivals $sinks min]]
    if {[llength $slow] == 0 || [llength $fast] == 0} {
      puts $report [format "%-8s %6d %6d   no clock arrival at the sinks" $name [llength $sinks] [llength $nets]]
      continue
    }
    puts $report [format "%-8s %6d %6d %9.3f %9.3f %7.3f %9.3f %9.3f %7.3f %7d %7.0f" $name [llength $sinks] [llength $nets] \
      [lindex $slow 0] [lindex $slow end] [expr {[lindex $slow end] - [lindex $slow 0]}] \
      [lindex $fast 0] [lindex $fast end] [expr {[lindex $fast end] - [lindex $fast 0]}] $fanout \
      [expr {$slew * 1000}]]
  }
  puts $report "arrivals in ns after the edge at the clock pad: slow is the late arrival at the slow corner, fast the early one at the fast corner"
  puts $report "fanout is the largest on any clock net of the group, slew the largest at a sink over both corners"
  close $report
}

# setup and hold by corner
proc report_slack {file_name stage} {
  set report [open $file_name w]
  puts $report "stage $stage"
  foreach {corner check} {slow max fast max slow min fast min} {
    set scene [sta::find_scene $corner]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts $report [format "%-5s %-4s wns %8.3f ns  tns %10.3f ns" $kind $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
  }
  close $report
}

# clock insertion by part at the slow corner, against the specification's budget: pad, clock wrapper
# (pad output to the group mux), trunk (group mux to the trunk end at the core centre) and group tree
proc pin_late_arrival {pin_name {transitions {rise fall}}} {
  set pin [sta::find_pin $pin_name]
  set late ""
  foreach transition $transitions {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path ne "NULL"} {
      set arrival [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
      if {$late eq "" || $arrival > $late} {
        set late $arrival
      }
    }
  }
  return $late
}

proc report_clock_parts {file_name} {
  sta::find_timing_cmd 1
  set report [open $file_name w]
  puts $report [format "%-6s %6s %5s %8s %8s %8s %8s %8s %8s" group sinks edge pad wrapper trunk tree_min tree_max total]
  # groups 1 and 3 take the falling pad edge through the wrapper's inverter in the test modes
  set pad_rise [pin_late_arrival u_pad_clk/p2c rise]
  set pad_fall [pin_late_arrival u_pad_clk/p2c fall]
  foreach {name root} [lrange $::clock_root_nets 0 7] {
    set edge [expr {$name in {G1 G3} ? "fall" : "rise"}]
    set pad [expr {$edge eq "fall" ? $pad_fall : $pad_rise}]
    set mux [pin_late_arrival [[[$root getFirstOutput] getInst] getName]/X rise]
    set group [string tolower $name]
    # insert_buffer adds a number to the name it is given
    set trunk_end NULL
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "(^|/)clock_trunk_end_$group\\d*\$" [$inst getName]]} {
        set trunk_end $inst
        break
      }
    }
    if {$trunk_end eq "NULL"} {
      error "clock parts: clock_trunk_end_$group not found"
    }
    set tap [pin_late_arrival [$trunk_end getName]/X rise]
    set tap_net [[$trunk_end findITerm X] getNet]
    lassign [clock_network $tap_net] nets sinks
    set arrivals [lsort -real [sink_arrivals $sinks max]]
    puts $report [format "%-6s %6d %5s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $name [llength $sinks] $edge $pad \
      [expr {$mux - $pad}] [expr {$tap - $mux}] [expr {[lindex $arrivals 0] - $tap}] \
      [expr {[lindex $arrivals end] - $tap}] [lindex $arrivals end]]
  }
  puts $report "late arrivals in ns at the slow corner over every mode loaded; budget: pad 0.3, wrapper 0.5, trunk 0.7, tree 1.5"
  close $report
}

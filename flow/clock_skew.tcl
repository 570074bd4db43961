# early branches of the core clock on the routed extraction, for the ECO stage
# In func and bist the four groups rise on one edge of clk, and the specification holds the sinks of a
# clock edge within 0.6 ns of each other. The balance on the global route aims each branch at its tree's
# latest sink, but a branch within a buffer of that aim gets no buffer, and on the release 1.7 layout the
# rising edge of func spread over 0.659 ns at the slow corner: eight G3 sinks hanging alone on buffers
# beside them arrived at 2.302 ns, and G2's latest at 2.962 ns. The routed extraction read every sink
# within -0.009 to +0.016 ns of the final one on that layout.
# This session times func at the slow corner on the routed extraction, one mode and corner as the clock
# check does, and lists the branches whose earliest sink stands more than skew_aim before the latest
# sink of all four groups, at the highest level where the buffers stay below the latest sink of the
# branch's own group, so that no group spreads further and the shift and capture edges keep their skew.
# The ECO stage puts the listed buffers ahead of those pins (flow/eco.tcl).
source flow/load.tcl
source flow/clock_network.tcl
source flow/fanout_trees.tcl

# 0.04 ns under the 0.6 ns limit, for the routed extraction against the final one and the ECO's own wires
set skew_aim 0.56
# an sg13g2_buf_4 beside the one input that it drives, at the slow corner, as in the balance
set ahead_delay 0.12
set list_file $report_dir/eco_clock_skew.txt

read_db $db_dir/route.odb
foreach lib $orfs(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/demod_chip_func.sdc
time_spare_gates
read_spef $db_dir/route_slow.spef
sta::find_timing_cmd 1
set ::clock_root_nets [clock_roots]

# the transition that clocks a register or macro pin, from its cell's check and clock-to-output arcs
proc active_transition {pin} {
  foreach role {setup {Reg Clk to Q} {Latch En to Q} width} {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] ne $role} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        return [$arc from_edge_name]
      }
    }
  }
  return rise
}

# late arrival of the active transition at a sink, after the edge at the clock source, or "" if unclocked
proc sink_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] [active_transition $pin] max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_sink {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  return [expr {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]}]
}

# earliest and latest sink below each load pin of the tree, into ::ranges; returns the net's range
proc net_range {net} {
  set low ""
  set high ""
  foreach iterm [load_iterms $net] {
    if {[is_sink $iterm]} {
      set arrival [sink_arrival $iterm]
      set range [expr {$arrival eq "" ? {} : [list $arrival $arrival]}]
    } else {
      set below [output_net [$iterm getInst]]
      set range [expr {$below eq "NULL" || [is_root_net $below] ? {} : [net_range $below]}]
    }
    if {[llength $range] != 2} {
      continue
    }
    dict set ::ranges $iterm $range
    lassign $range pin_low pin_high
    set low [expr {$low eq "" ? $pin_low : min($low, $pin_low)}]
    set high [expr {$high eq "" ? $pin_high : max($high, $pin_high)}]
  }
  return [expr {$low eq "" ? {} : [list $low $high]}]
}

# from the top down, the first pin on the way to each early sink whose branch can take its buffers
proc early_pins {net floor ceiling} {
  set pins {}
  foreach iterm [load_iterms $net] {
    if {![dict exists $::ranges $iterm]} {
      continue
    }
    lassign [dict get $::ranges $iterm] low high
    if {$low >= $floor} {
      continue
    }
    set count [expr {int(ceil(($floor - $low) / $::ahead_delay))}]
    set below [expr {[is_sink $iterm] ? "NULL" : [output_net [$iterm getInst]]}]
    if {$high + $count * $::ahead_delay <= $ceiling || $below eq "NULL"} {
      lappend pins [list [$iterm getInst] $iterm $count $low $high]
    } else {
      set pins [concat $pins [early_pins $below $floor $ceiling]]
    }
  }
  return $pins
}

set ::ranges {}
set group_ranges {}
foreach {group root} [lrange $::clock_root_nets 0 7] {
  dict set group_ranges $group [net_range $root]
}
set latest [tcl::mathfunc::max {*}[lmap range [dict values $group_ranges] {lindex $range 1}]]
set earliest [tcl::mathfunc::min {*}[lmap range [dict values $group_ranges] {lindex $range 0}]]
set floor [expr {$latest - $skew_aim}]

set report [open $list_file w]
puts $report [format "func slow clk rise, routed extraction: sinks %.3f to %.3f ns, skew %.3f ns, floor %.3f ns" \
  $earliest $latest [expr {$latest - $earliest}] $floor]
set total 0
dict for {group range} $group_ranges {
  lassign $range low high
  set pins [early_pins [dict get $::clock_root_nets $group] $floor $high]
  puts $report [format "group %s: sinks %.3f to %.3f ns, %d early branches" $group $low $high [llength $pins]]
  foreach item $pins {
    lassign $item inst iterm count low_pin high_pin
    puts $report [list pin [$inst getName] [[$iterm getMTerm] getName] buffers $count \
      below [format %.3f $low_pin] [format %.3f $high_pin]]
    incr total $count
  }
}
puts $report "buffers $total"
close $report
puts "clock skew: $total buffers ahead of early branches, listed in $list_file"

# group trees built bottom up by level
# An item is a load pin on the net being built, with its place, its height in buffer stages down to the
# sinks, and its region (-1 west of the macro stack, else the strip it lies in). Each round cuts the
# lowest items of each region into groups within the fanout limit and drives each group from a buffer
# at its centre, so every sink of a net sees the same number of stages. A clock gate counts as two
# stages, since at the slow corner it takes about as long as two buffers.

proc tree_item {iterm height} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list $x $y $iterm $height [strip_of $x $y]]
}

proc tree_cell {height} {
  return [expr {$height == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
}

proc build_tree_levels {items top_fanout prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fanout $::fanout
  while {1} {
    set heights [lsort -unique -integer [lmap item $items {lindex $item 3}]]
    set low [lindex $heights 0]
    if {[llength $heights] == 1 && [llength $items] <= $top_fanout} {
      return [list $low $items]
    }
    set lowest {}
    set rest {}
    foreach item $items {
      if {[lindex $item 3] == $low} {
        lappend lowest $item
      } else {
        lappend rest $item
      }
    }

    # regions stay apart while that still merges items
    set by_region {}
    set parts 0
    foreach item $lowest {
      dict lappend by_region [lindex $item 4] $item
    }
    dict for {region members} $by_region {
      incr parts [expr {([llength $members] + $fanout - 1) / $fanout}]
    }
    if {$parts == [llength $lowest] && [llength $rest] == 0} {
      set by_region [dict create -1 $lowest]
    }

    set raised {}
    dict for {region members} $by_region {
      set count [expr {([llength $members] + $fanout - 1) / $fanout}]
      foreach group [cut_by_location $members $count] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
        set name ${prefix}_[incr ::clock_tree_count]
        set inserted [insert_buffer -buffer_cell [tree_cell $low] -load_pins [lmap item $group {sta_pin [lindex $item 2]}] \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        set inst [$block findInst [get_full_name $inserted]]
        if {$inst eq "NULL"} {
          error "clock tree: buffer $name was not inserted"
        }
        [[$inst findITerm X] getNet] setSigType CLOCK
        lappend raised [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [$inst findITerm A] \
          [expr {$low + 1}] $region]
      }
    }
    set items [concat $rest $raised]
  }
}

# the loads of a clock net as items: sinks at height 0, gates and the adc and spi muxes above the tree
# built below them
proc net_items {net prefix} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [sta_pin $iterm]
    if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
      lappend items [tree_item $iterm 0]
    } elseif {[string match *slgcp* $master]} {
      foreach gate [split_gate $inst] {
        set below [[$gate findITerm GCLK] getNet]
        set height [build_net_tree $below $::gate_fanout ${prefix}_gate 1]
        lappend items [tree_item [$gate findITerm CLK] [expr {$height + 2}]]
        lappend ::clock_gates [list [$gate getName] [llength [lindex [clock_network $below] 1]] $height]
      }
    } elseif {[info exists ::fed_muxes] && $inst in $::fed_muxes} {
      continue
    } else {
      set below [output_net $inst]
      if {$below eq "NULL" || ![dict exists $::root_heights [$below getName]]} {
        error "clock tree: [$inst getName] ($master) on [$net getName] is neither a sink, a gate nor a clock root"
      }
      lappend items [tree_item $iterm [expr {[dict get $::root_heights [$below getName]] + 1}]]
    }
  }
  return $items
}

# a weak driver (a gate or a clock mux) gets its top buffers beside it, so that it drives one short net
proc build_net_tree {net fanout prefix {beside 0}} {
  $net setSigType CLOCK
  set items [net_items $net $prefix]
  if {[llength $items] == 0} {
    return 0
  }
  lassign [build_tree_levels $items $fanout $prefix] height items
  if {$beside} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    foreach item $items {
      set inst [[lindex $item 2] getInst]
      if {[string match ${prefix}_* [$inst getName]]} {
        $inst setLocation $x $y
      }
    }
  }
  return $height
}

# gate copies
# A gate drives one buffer beside it, since an sg13g2_slgcp_1 takes 0.5 ns into four leaf buffers and
# their wire at the slow corner, and that buffer at most gate_sinks registers through one level of leaf
# buffers. The sinks of a gate are cut by region and location, the first part stays on the gate and
# each other part gets a copy at its centre with the same enable and scan enable.
proc split_gate {gate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$gate findITerm GCLK] getNet]

  # a spare gate keeps its flops together, and its enable and scan enable are dont_touch tie nets
  if {[string match spare_* [$gate getName]]} {
    return [list $gate]
  }
  set by_region {}
  foreach iterm [load_iterms $net] {
    set item [tree_item $iterm 0]
    dict lappend by_region [lindex $item 4] $item
  }
  set parts {}
  dict for {region members} $by_region {
    set count [expr {([llength $members] + $::gate_sinks - 1) / $::gate_sinks}]
    set parts [concat $parts [cut_by_location $members $count]]
  }
  set gates [list $gate]
  set moved 0
  foreach part $parts {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / double([llength $part]))}]
    if {!$moved} {
      $gate setLocation $x $y
      set moved 1
      continue
    }
    set name clock_gate_copy_[incr ::clock_gate_copies]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_gclk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach item $part {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gates $copy
  }
  return $gates
}

# gated against ungated arrival, late at the slow corner, by group and gate
proc report_gated_arrivals {file_name} {
  sta::find_timing_cmd 1
  set report [open $file_name w]
  puts $report [format "%-8s %-72s %6s %7s %7s %7s %7s" group gate sinks min max mean offset]
  foreach {name root} $::clock_root_nets {
    lassign [clock_network $root] nets sinks
    set gated {}
    set rows {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *slgcp* [[$inst getMaster] getName]]} {
          set below [lindex [clock_network [[$inst findITerm GCLK] getNet]] 1]
          set arrivals [sink_arrivals $below max]
          foreach sink $below {
            dict set gated $sink 1
          }
          lappend rows [list [$inst getName] [llength $below] $arrivals]
        }
      }
    }
    set ungated [sink_arrivals [lmap sink $sinks {expr {[dict exists $gated $sink] ? [continue] : $sink}}] max]
    if {[llength $ungated] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    puts $report [format "%-8s %-72s %6d %7.3f %7.3f %7.3f %7s" $name ungated [llength $ungated] \
      [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated] $mean ""]
    foreach row $rows {
      lassign $row gate count arrivals
      if {[llength $arrivals] == 0} {
        continue
      }
      set gate_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $report [format "%-8s %-72s %6d %7.3f %7.3f %7.3f %+7.3f" $name $gate $count \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $gate_mean [expr {$gate_mean - $mean}]]
    }
  }
  puts $report "late arrivals in ns at the slow corner after the edge at the clock pad; offset is a gate's mean less the ungated mean of its group"
  close $report
}

# balance by branches
# An early branch gets buffers ahead of it until its latest sink comes up to the latest of its siblings.
# A buffer ahead of a branch drives one input over a short wire, so it is an sg13g2_buf_4 of about
# 0.12 ns at the slow corner, which draws a quarter of the internal power of a buf_16. The first one
# ahead of a far load drives half its wire and stays a buf_16. A buffer behind a group's top net drives
# the whole net and is a buf_16 of about 0.1 ns.
set branch_delay 0.1
set ahead_cell sg13g2_buf_4
set ahead_delay 0.12

# the first net below a clock root that fans out, past the trunk and balance buffers
proc group_top_net {root} {
  set net $root
  while {1} {
    set loads [load_iterms $net]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [output_net [[lindex $loads 0] getInst]]
  }
}

# earliest and latest sink below a cell, late arrivals at the slow corner
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match *slgcp* $master]}]
}

proc branch_range {inst} {
  set arrivals {}
  set net [output_net $inst]
  if {$net ne "NULL" && ![is_root_net $net]} {
    lassign [clock_network $net] nets sinks
    set arrivals [sink_arrivals $sinks max]
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# buffers ahead of each branch of a net whose latest sink is early against its siblings
proc align_branches {net prefix} {
  set ranges {}
  foreach iterm [load_iterms $net] {
    if {![is_tree_cell [$iterm getInst]]} {
      continue
    }
    set range [branch_range [$iterm getInst]]
    if {[llength $range] == 2} {
      dict set ranges $iterm $range
    }
  }
  if {[dict size $ranges] < 2} {
    return 0
  }
  set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
  set added 0
  dict for {iterm range} $ranges {
    set count [expr {int(($latest - [lindex $range 1]) / $::ahead_delay)}]
    for {set index 0} {$index < $count} {incr index} {
      if {$index == 0} {
        buffer_ahead $iterm $prefix [halfway_location $net $iterm]
      } else {
        buffer_ahead $iterm $prefix
      }
      incr added
    }
  }
  return $added
}

# latest sink arrival below each tree cell of a net, from one timing of the whole tree
proc branch_latest {net latest_name} {
  upvar 1 $latest_name latest
  set net_latest {}
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set pin [sta_pin $iterm]
    if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
      set arrivals [sink_arrivals [list $iterm] max]
      if {[llength $arrivals] == 1} {
        lappend net_latest [lindex $arrivals 0]
      }
      continue
    }
    if {![is_tree_cell $inst]} {
      continue
    }
    set below [output_net $inst]
    if {$below eq "NULL" || [is_root_net $below]} {
      continue
    }
    set cell_latest [branch_latest $below latest]
    if {$cell_latest ne ""} {
      dict set latest [$inst getName] $cell_latest
      lappend net_latest $cell_latest
    }
  }
  return [expr {[llength $net_latest] > 0 ? [tcl::mathfunc::max {*}$net_latest] : ""}]
}

# every branch up to its group's latest sink, from the top down
# The balance by branches brings each branch's latest sink within one buffer of its siblings' latest,
# from the leaves up, so a branch can stand up to a buffer early at every level, and over the six levels
# of G2 those shortfalls added up: G2's sinks spread over 0.43 ns at global route on the layout of the
# power recovery's trial 10, against 0.25 ns with five levels on trial 0, and the func setup paths of
# trial 3 under the 0.1 ns margin had their capture clocks 0.3 to 0.5 ns early. From the top down, every
# branch whose latest sink is a buffer or more before the group's latest sink gets buffers ahead of it,
# at the highest level where it is early, so that each sink of the group ends within about a buffer of
# the group's latest, which stays where it was.
# The arrivals are read once, on a full timing before any buffer of this step, and each buffer counts as
# the ahead delay for every sink below it. Read again between the insertions, the arrivals below an
# inserted buffer were not those of a full timing, and a first try of this step put 2,398 buffers into G0.
proc lift_tree {net prefix target latest {shift 0.0}} {
  set added 0
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {![dict exists $latest [$inst getName]]} {
      continue
    }
    set below [output_net $inst]
    set count [expr {max(0, int(($target - [dict get $latest [$inst getName]] - $shift) / $::ahead_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      if {$index == 0} {
        buffer_ahead $iterm $prefix [halfway_location $net $iterm]
      } else {
        buffer_ahead $iterm $prefix
      }
      incr added
    }
    incr added [lift_tree $below $prefix $target $latest [expr {$shift + $count * $::ahead_delay}]]
  }
  return $added
}

# where the first buffer ahead of a far load stands
# A balance buffer at its load's cell left the whole wire to that load on the net above it. On the top
# nets of G2 and G3, whose loads stand up to 1,000 um from the trunk end, the inputs of those buffers saw
# 0.31 to 0.39 ns at the slow corner on the release 1.3 layout, against the 0.30 ns clock-path limit.
# The first buffer of a branch whose load stands 400 um or more from the net's driver goes halfway
# between the two, so that the net above it carries half that wire and the buffer drives the rest.
set halfway_length 400
proc halfway_location {net iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < $::halfway_length * $dbu} {
    return ""
  }
  return [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

# every net of a tree, from the leaves up
proc align_tree {net prefix} {
  set added 0
  foreach iterm [load_iterms $net] {
    set below [output_net [$iterm getInst]]
    if {[is_tree_cell [$iterm getInst]] && $below ne "NULL" && ![is_root_net $below]} {
      incr added [align_tree $below $prefix]
    }
  }
  return [expr {$added + [align_branches $net $prefix]}]
}

# a buffer between a pin and its net, on the pin's cell unless a location in um is given
proc buffer_ahead {iterm prefix {location ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell sg13g2_buf_16
  if {$location eq ""} {
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set cell $::ahead_cell
  }
  set inserted [insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $iterm]] \
    -location $location -buffer_name $prefix -net_name ${prefix}_net]
  set inst [$block findInst [get_full_name $inserted]]
  [[$inst findITerm X] getNet] setSigType CLOCK
  return $inst
}

# a buffer between a net and its driver
proc buffer_behind {net prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $prefix -net_name ${prefix}_net
}

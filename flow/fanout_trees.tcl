# buffer trees for high-fanout signal nets
# repair_design buffers a net of several thousand loads, such as the datapath reset or scan_en, as
# chains of sg13g2_buf_1, which missed recovery by 4 ns at the first sign-off. Such nets get a tree
# here before repair: the loads are cut by location into groups within the Liberty fanout limit, each
# group gets a buffer at the centre of its loads, and the groups are cut again up to the driver.

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# parts of near equal count, cut along the longer side each time
proc cut_by_location {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set low_parts [expr {$parts / 2}]
  set split [expr {int(round(double([llength $sorted]) * $low_parts / $parts))}]
  return [concat [cut_by_location [lrange $sorted 0 [expr {$split - 1}]] $low_parts] \
    [cut_by_location [lrange $sorted $split end] [expr {$parts - $low_parts}]]]
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# bottom up: each level cuts the loads left on the net into groups and buffers each group
proc build_fanout_tree {net fanout_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set level 0
  while {[llength [set loads [load_iterms $net]]] > $fanout_limit} {
    set parts [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    foreach group [cut_by_location [lmap iterm $loads {iterm_point $iterm}] $parts] {
      if {[llength $group] < 2} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]) / $dbu}]
      set name fanout_tree_[incr ::fanout_tree_count]
      set inserted [insert_buffer -buffer_cell $cell -load_pins [lmap point $group {sta_pin [lindex $point 2]}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
      if {[$block findInst [get_full_name $inserted]] eq "NULL"} {
        error "fanout trees: buffer $name was not inserted on [$net getName]"
      }
      incr added
    }
    incr level
  }
  return $added
}

# nets over the threshold, clock nets left to the tree builder
proc build_fanout_trees {threshold fanout_limit report_file} {
  set ::fanout_tree_count 0
  set chosen {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
      continue
    }
    set loads [load_iterms $net]
    if {[llength $loads] <= $threshold} {
      continue
    }
    set clock 0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[get_property [sta_pin $iterm] is_clock]} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend chosen [list $net [llength $loads]]
    }
  }
  set report [open $report_file w]
  foreach entry $chosen {
    lassign $entry net loads
    set name [$net getName]
    set added [build_fanout_tree $net $fanout_limit]
    puts $report [format "%-60s %6d loads %5d buffers" $name $loads $added]
  }
  close $report
  puts "fanout trees: [llength $chosen] nets over $threshold loads, $::fanout_tree_count buffers"
}

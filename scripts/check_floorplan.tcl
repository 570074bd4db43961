source flow/settings.tcl

# the specification's floorplan and scan targets
set target_utilization 0.52
set target_orientations {R0 MX}
set target_min_layer Metal2
set target_chains 8
set target_chain_balance 0.05
set limits_file signoff/demod_chip.limits.toml

set report [open $::env(CHECK_REPORT) w]
set failures 0

proc result {item passed detail} {
  if {$passed} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::failures
  }
  set detail [string trimright $detail]
  puts $::report "$verdict $item: $detail"
  puts "$verdict $item: $detail"
}

proc listing {lines} {
  if {[llength $lines] == 0} {
    return ""
  }
  return "\n    [join [lrange $lines 0 19] "\n    "]"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization: synthesized cells and macros over the core
set synth_property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
if {$synth_property eq "NULL"} {
  result utilization 0 "the database does not hold the synthesized cell area"
} else {
  set synth_area [$synth_property getValue]
  set utilization_now [expr {($synth_area + $macro_area) / $core_area}]
  set placed_utilization [expr {($placed_area + $macro_area) / $core_area}]
  set passed [expr {abs($utilization_now - $target_utilization) <= $utilization_tolerance &&
    $utilization == $target_utilization}]
  result utilization $passed [format \
    "%.3f from synthesis (target %.2f within %.2f, setting %.2f), %.3f as placed; cells %.0f um2, macros %.0f um2, core %.0f um2" \
    $utilization_now $target_utilization $utilization_tolerance $utilization $placed_utilization \
    $synth_area $macro_area $core_area]
}

# macro orientation
set problems {}
foreach inst $macros {
  if {[$inst getOrient] ni $target_orientations} {
    lappend problems "[$inst getName] is [$inst getOrient]"
  }
}
result macro_orientation [expr {[llength $problems] == 0 && [llength $macros] == 9}] \
  "[llength $macros] macros, [llength $problems] not in $target_orientations[listing $problems]"

# pin edge of each macro from its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set first 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {$first} {
      lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1
      set first 0
    }
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  set depth [list bottom [expr {$y1 - [$box yMin]}] top [expr {[$box yMax] - $y0}] \
    left [expr {$x1 - [$box xMin]}] right [expr {[$box xMax] - $x0}]]
  return [lindex [lsort -stride 2 -index 1 -integer $depth] 0]
}

# pin edges face the logic that the pins connect to
set problems {}
set notes {}
foreach inst $macros {
  set edge [pin_edge $inst]
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![[$cell getMaster] isCore] || [string match *tie* [[$cell getMaster] getName]]} {
        continue
      }
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    lappend problems "[$inst getName] connects to no placed cell"
    continue
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  set facing [dict get {bottom {0 -1} top {0 1} left {-1 0} right {1 0}} $edge]
  set toward [expr {[lindex $facing 0] * $dx + [lindex $facing 1] * $dy}]
  set room [dict get [list bottom [expr {[$box yMin] - [$core yMin]}] top [expr {[$core yMax] - [$box yMax]}] \
    left [expr {[$box xMin] - [$core xMin]}] right [expr {[$core xMax] - [$box xMax]}]] $edge]
  lappend notes [format "%s pins %s, logic centre %.0f um toward them" [$inst getName] $edge [um $toward]]
  if {$toward <= 0} {
    lappend problems [format "%s pins face %s, away from its logic" [$inst getName] $edge]
  }
  if {[um $room] < $channel_min} {
    lappend problems [format "%s pins face the core edge %.1f um away" [$inst getName] [um $room]]
  }
}
result macro_pins [expr {[llength $problems] == 0 && [llength $macros] > 0}] \
  "[llength $problems] macros with pins away from their logic[listing [concat $problems $notes]]"

# keep-outs: no row under a macro's halo, a blockage in every narrow gap, pin edges a channel apart
set problems {}
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      lappend problems "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
set channel_max [expr {2 * $channel_min}]
set blockages [$block getBlockages]
set channels 0
foreach a $macros {
  set box_a [$a getBBox]
  set pins_a [pin_edge $a]
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set box_b [$b getBBox]
    set pins_b [pin_edge $b]
    set gap ""
    if {min([$box_a xMax], [$box_b xMax]) > max([$box_a xMin], [$box_b xMin]) && [$box_b yMin] >= [$box_a yMax]} {
      set gap [list [expr {max([$box_a xMin], [$box_b xMin])}] [$box_a yMax] \
        [expr {min([$box_a xMax], [$box_b xMax])}] [$box_b yMin] top bottom]
    }
    if {min([$box_a yMax], [$box_b yMax]) > max([$box_a yMin], [$box_b yMin]) && [$box_b xMin] >= [$box_a xMax]} {
      set gap [list [$box_a xMax] [expr {max([$box_a yMin], [$box_b yMin])}] \
        [$box_b xMin] [expr {min([$box_a yMax], [$box_b yMax])}] right left]
    }
    if {$gap eq ""} {
      continue
    }
    lassign $gap gx0 gy0 gx1 gy1 side_a side_b
    set width [um [expr {$side_a eq "top" ? $gy1 - $gy0 : $gx1 - $gx0}]]
    if {$width >= $channel_max} {
      continue
    }
    incr channels
    if {($pins_a eq $side_a || $pins_b eq $side_b) && $width < $channel_min} {
      lappend problems [format "%s and %s face with pins %.1f um apart" [$a getName] [$b getName] $width]
    }
    set covered 0
    foreach blockage $blockages {
      set blocked [$blockage getBBox]
      if {[$blocked xMin] <= $gx0 && [$blocked yMin] <= $gy0 && [$blocked xMax] >= $gx1 && [$blocked yMax] >= $gy1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems [format "no blockage in the %.1f um gap from %s to %s" $width [$a getName] [$b getName]]
    }
  }
}
set soft 0
foreach blockage $blockages {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result keepouts [expr {[llength $problems] == 0}] \
  "$channels channels under $channel_max um, [llength $blockages] blockages ($soft soft), halo $macro_halo_x um at the sides and $macro_halo um above and below[listing $problems]"

# pads on their edges in plan order
set supply_of_master {}
dict for {token master} $supply_masters {
  dict set supply_of_master $master $token
}
set placed {north {} east {} south {} west {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isPad] || ![string match sg13g2_IOPad* $master]} {
    continue
  }
  if {[dict exists $supply_of_master $master]} {
    set token [dict get $supply_of_master $master]
  } else {
    set token ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set token [$bterm getName]
        }
      }
    }
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    dict lappend placed north [list [$box xMin] $token]
  } elseif {[$box xMin] >= [$core xMax]} {
    dict lappend placed east [list [$box yMin] $token]
  } elseif {[$box yMax] <= [$core yMin]} {
    dict lappend placed south [list [$box xMin] $token]
  } elseif {[$box xMax] <= [$core xMin]} {
    dict lappend placed west [list [$box yMin] $token]
  }
}
set problems {}
foreach edge {north east south west} {
  set order {}
  foreach entry [lsort -integer -index 0 [dict get $placed $edge]] {
    lappend order [lindex $entry 1]
  }
  set plan [set pads_$edge]
  if {$order ne $plan} {
    for {set i 0} {$i < max([llength $order], [llength $plan])} {incr i} {
      if {[lindex $order $i] ne [lindex $plan $i]} {
        lappend problems "$edge position $i holds '[lindex $order $i]', the specification has '[lindex $plan $i]'"
        break
      }
    }
  }
}
result pad_order [expr {[llength $problems] == 0}] \
  "74 pads checked against the specification's order on four edges[listing $problems]"

# scan chains, traced from each scan input through scan flops and lockup latches, across buffers
proc scan_sinks {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[string match *u_scan_out* [$inst getName]] && $pin eq "A1"} {
      lappend found [list end $inst]
    } elseif {$depth < 8 && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend found {*}[scan_sinks $out [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {Q X}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set lengths {}
set problems {}
for {set k 0} {$k < $target_chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    lappend problems "scan_in\[$k\] is not a port"
    continue
  }
  set net "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      foreach pad_pin [[$iterm getInst] getITerms] {
        if {[[$pad_pin getMTerm] getName] eq "p2c"} {
          set net [$pad_pin getNet]
        }
      }
    }
  }
  set flops 0
  set visited [dict create]
  set ending ""
  while {$net ne "NULL"} {
    set steps [scan_sinks $net 0]
    if {[llength $steps] != 1} {
      if {[llength $steps] > 1} {
        lappend problems "chain $k branches after $flops flops"
      }
      break
    }
    lassign [lindex $steps 0] kind inst
    if {$kind eq "end"} {
      set ending [$inst getName]
      break
    }
    if {[dict exists $visited $inst]} {
      lappend problems "chain $k loops after $flops flops"
      break
    }
    dict set visited $inst 1
    if {$kind eq "flop"} {
      incr flops
    }
    set net [output_net $inst]
  }
  if {$flops == 0} {
    lappend problems "chain $k not present yet: scan_in\[$k\] reaches no scan flop"
  } elseif {![regexp {gen_bit\\?\[(\d+)\\?\]\.u_mux$} $ending -> bit] || $bit != $k} {
    lappend problems "chain $k ends after $flops flops without reaching its scan output mux"
  }
  lappend lengths $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 0 && ($longest - $shortest) > $target_chain_balance * $longest} {
  lappend problems "chain lengths $shortest to $longest differ by more than [expr {100 * $target_chain_balance}]%"
}
result scan_chains [expr {[llength $problems] == 0 && [llength $lengths] == $target_chains}] \
  "lengths {$lengths}[listing $problems]"

# routing layers
set top_layer ""
if {[file exists $limits_file]} {
  set handle [open $limits_file]
  foreach line [split [read $handle] "\n"] {
    regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer
  }
  close $handle
}
set problems {}
if {$top_layer eq ""} {
  lappend problems "no top_layer in $limits_file"
} elseif {$max_routing_layer ne $top_layer} {
  lappend problems "max_routing_layer is $max_routing_layer, the specification's top layer is $top_layer"
}
if {$min_routing_layer ne $target_min_layer} {
  lappend problems "min_routing_layer is $min_routing_layer, the specification's is $target_min_layer"
}
set tech [ord::get_db_tech]
set highest [expr {$top_layer eq "" ? 0 : [[$tech findLayer $top_layer] getRoutingLevel]}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  # pin access reaches down to Metal1, which the specification allows, so only the top is held
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest} {
      lappend problems "[$net getName] has a wire on [$layer getName]"
      break
    }
  }
}
result routing_layers [expr {[llength $problems] == 0}] \
  "signals on $min_routing_layer to $max_routing_layer[listing $problems]"

close $report
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"

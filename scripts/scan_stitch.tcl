set scan_stitch_start [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[$iterm getInst] isPad]} {
      continue
    }
    foreach pad_iterm [[$iterm getInst] getITerms] {
      set net [$pad_iterm getNet]
      if {$net ne "NULL" && $net ne [$bterm getNet] && [[$pad_iterm getMTerm] getSigType] eq "SIGNAL"} {
        return [list [$iterm getInst] $net]
      }
    }
  }
  error "scan_stitch: port $port reaches no pad"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# source of a net through placement buffers
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [kind_of [$driver getInst]] ne "buffer"} {
      break
    }
    set net [input_net [$driver getInst] A]
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set scan_en_net [lindex [pad_net $block scan_en] 1]
set test_mode_net [lindex [pad_net $block test_mode] 1]
set clk_net [lindex [pad_net $block clk] 1]

# cell kinds from liberty
set cell_kind {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $cell_kind $name]} {
    continue
  }
  set cell [sta::find_liberty_cell $name]
  set kind other
  if {[$master isCore] && $cell ni {"" NULL}} {
    set roles [lmap arc_set [$cell timing_arc_sets] {$arc_set role}]
    if {[$cell is_buffer]} {
      set kind buffer
    } elseif {[$cell is_inverter]} {
      set kind inverter
    } elseif {"Reg Clk to Q" in $roles} {
      set kind [expr {[$cell test_cell] ne "NULL" ? "scan_flop" : "flop"}]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set kind clock_gate
    } elseif {[$master findMTerm S] ne "NULL" && [$master findMTerm A1] ne "NULL" && [$master findMTerm X] ne "NULL"} {
      set kind mux
    }
  }
  dict set cell_kind $name $kind
}

proc kind_of {inst} {
  return [dict get $::cell_kind [[$inst getMaster] getName]]
}

# inversions back to the clock pad
proc clock_parity {net} {
  set parity 0
  while {$net ne $::clk_net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan_stitch: [$net getName] has no driver on its way to the clock pad"
    }
    set inst [$driver getInst]
    switch [kind_of $inst] {
      buffer {}
      inverter {
        set parity [expr {1 - $parity}]
      }
      default {
        error "scan_stitch: [$inst getName] stands between the clock pad and a group branch"
      }
    }
    set net [input_net $inst A]
  }
  return $parity
}

# group branches and their test edges
set group_edge {}
set branch_group {}
set tree_group {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[kind_of $inst] ne "mux" || ![regexp {_g([0-9]+)$} [$inst getName] -> index]} {
    continue
  }
  if {[source_through_buffers [input_net $inst S]] ne $test_mode_net} {
    error "scan_stitch: group branch [$inst getName] is not selected by test_mode"
  }
  set edge [expr {[clock_parity [input_net $inst A1]] ? "falling" : "rising"}]
  dict set group_edge G$index $edge
  dict set branch_group [[$inst findITerm X] getNet] [list G$index $edge]
  dict set tree_group G$index G$index
}
if {[dict size $group_edge] == 0} {
  error "scan_stitch: the clock pad drives no group branch"
}

# Clock roots name the trees. The adc and spi muxes are roots of their own, so a flop behind them belongs to
# clk_adc or clk_spi, while its edge still comes from the group branch that feeds the mux in the test modes.
source flow/clock_network.tcl
set root_tree {}
foreach {name net} [clock_roots] {
  dict set root_tree $net $name
}

# tree and edge of a clock net
set net_clock {}
proc clock_of_net {net} {
  set path {}
  set inversions 0
  while {![dict exists $::net_clock $net]} {
    if {[dict exists $::branch_group $net]} {
      dict set ::net_clock $net [dict get $::branch_group $net]
      break
    }
    lappend path $net $inversions
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] reaches no group branch"
    }
    set inst [$driver getInst]
    switch [kind_of $inst] {
      buffer {
        set net [input_net $inst A]
      }
      inverter {
        set net [input_net $inst A]
        incr inversions
      }
      clock_gate {
        set net [input_net $inst CLK]
      }
      mux {
        if {[source_through_buffers [input_net $inst S]] ne $::test_mode_net} {
          error "scan_stitch: clock mux [$inst getName] is not selected by test_mode"
        }
        set net [input_net $inst A1]
      }
      default {
        error "scan_stitch: clock net [$net getName] comes from [$inst getName], which the trace does not pass"
      }
    }
  }

  # from the top down, each root met on the way renames the tree
  lassign [dict get $::net_clock $net] tree edge
  set group [dict get $::tree_group $tree]
  foreach {step_inversions step_net} [lreverse $path] {
    if {[dict exists $::root_tree $step_net]} {
      set tree [dict get $::root_tree $step_net]
      dict set ::tree_group $tree $group
    }
    set step_edge $edge
    if {($inversions - $step_inversions) % 2} {
      set step_edge [expr {$edge eq "rising" ? "falling" : "rising"}]
    }
    dict set ::net_clock $step_net [list $tree $step_edge]
  }
  if {[llength $path] > 0} {
    set net [lindex $path 0]
  }
  return [dict get $::net_clock $net]
}

# Chain members are the scan flops whose SCE is on scan_en. Synchronizer flops are known by the register
# names of the synchronizer wrappers (stage1, stage2), and no chain may end on one.
set members {}
set excluded {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq "flop"} {
    error "scan_stitch: [$inst getName] is not a scan flop"
  }
  if {$kind ne "scan_flop"} {
    continue
  }
  if {[source_through_buffers [[$inst findITerm SCE] getNet]] ne $scan_en_net} {
    lappend excluded $inst
    continue
  }
  set scd_net [[$inst findITerm SCD] getNet]
  if {$scd_net ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  lassign [clock_of_net [input_net $inst CLK]] tree edge
  set name [$inst getName]
  dict set members $name [list $inst $tree $edge [location $inst] \
    [regexp {\.stage[12]($|[^0-9])} $name]]
}

# flop classes by clock tree and edge
set classes {}
dict for {name member} $members {
  lassign $member inst tree edge
  dict lappend classes "$tree $edge" $name
}
proc centroid {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [lindex [dict get $::members $name] 3] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}
# The group classes are paired below. The adc and spi trees join the cluster of the group that feeds their
# mux, so that each can stay one run in a chain.
set rising_classes {}
set falling_classes {}
set minor_classes {}
foreach class [lsort [dict keys $classes]] {
  lassign $class tree edge
  if {[dict get $tree_group $tree] ne $tree} {
    lappend minor_classes $class
  } elseif {$edge eq "rising"} {
    lappend rising_classes $class
  } else {
    lappend falling_classes $class
  }
}
if {[llength $rising_classes] == 0} {
  error "scan_stitch: no group flop shifts on the rising edge, so no chain can start or end"
}

# Each falling class joins one rising class, one to one as far as the counts allow, at the least total
# distance between their centres.
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
set partner {}
set best ""
foreach order [permutations $rising_classes] {
  set cost 0.0
  set pairs {}
  foreach falling $falling_classes rising $order {
    if {$falling eq "" || $rising eq ""} {
      break
    }
    set cost [expr {$cost + [distance [centroid [dict get $classes $falling]] [centroid [dict get $classes $rising]]]}]
    lappend pairs $falling $rising
  }
  if {$best eq "" || $cost < $best} {
    set best $cost
    set partner $pairs
  }
}
foreach falling $falling_classes {
  if {[dict exists $partner $falling]} {
    continue
  }
  set nearest ""
  foreach rising $rising_classes {
    set cost [distance [centroid [dict get $classes $falling]] [centroid [dict get $classes $rising]]]
    if {$nearest eq "" || $cost < $nearest} {
      set nearest $cost
      dict set partner $falling $rising
    }
  }
}

# clusters of rising and falling classes, each led by its rising group class
set clusters {}
foreach rising $rising_classes {
  set falling {}
  foreach class $falling_classes {
    if {[dict get $partner $class] eq $rising} {
      lappend falling $class
    }
  }
  lappend clusters [list [list $rising] $falling]
}
foreach class $minor_classes {
  lassign $class tree edge
  set group [dict get $tree_group $tree]
  set index -1
  foreach cluster $clusters position [lsearch -all $clusters *] {
    if {[lsearch -index 0 [concat {*}$cluster] $group] >= 0} {
      set index $position
    }
  }
  if {$index < 0} {
    error "scan_stitch: tree $tree is fed by $group, which holds no flop of its own"
  }
  lassign [lindex $clusters $index] rising falling
  if {$edge eq "rising"} {
    lappend rising $class
  } else {
    lappend falling $class
  }
  lset clusters $index [list $rising $falling]
}

# chain lengths, equal within one
set total [dict size $members]
set chain_count $scan_chains
set chain_length {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend chain_length [expr {($total + $chain_count - 1 - $k) / $chain_count}]
}

# chain portions in each cluster
set portions {}
set chain 0
set room [lindex $chain_length 0]
foreach cluster $clusters {
  set size 0
  foreach class [concat {*}$cluster] {
    incr size [llength [dict get $classes $class]]
  }
  set cluster_portions {}
  while {$size > 0} {
    set take [expr {min($size, $room)}]
    lappend cluster_portions [list $chain $take]
    incr size -$take
    incr room -$take
    if {$room == 0 && $chain < $chain_count - 1} {
      incr chain
      set room [lindex $chain_length $chain]
    }
  }
  lappend portions $cluster_portions
}

# largest portion of each chain
set largest {}
foreach cluster_portions $portions cluster_index [lsearch -all $portions *] {
  foreach portion $cluster_portions {
    lassign $portion chain size
    if {![dict exists $largest $chain] || $size > [lindex [dict get $largest $chain] 1]} {
      dict set largest $chain [list $cluster_index $size]
    }
  }
}

# Falling flops of a cluster go to as few portions as they fit in, evenly, with a rising flop kept at each
# end. Every chain that holds falling flops crosses groups twice, while the others need not cross at all.
proc share_falling {falling_count sizes eligible} {
  set shares [lrepeat [llength $sizes] 0]
  if {$falling_count == 0} {
    return $shares
  }
  set candidates {}
  foreach size $sizes ok $eligible index [lsearch -all $sizes *] {
    if {$ok && $size >= 3} {
      lappend candidates [list $index [expr {$size - 2}]]
    }
  }
  set candidates [lsort -integer -decreasing -index 1 $candidates]
  for {set count 1} {$count <= [llength $candidates]} {incr count} {
    set left $falling_count
    set remaining $count
    set shares [lrepeat [llength $sizes] 0]
    foreach candidate [lsort -integer -index 1 [lrange $candidates 0 [expr {$count - 1}]]] {
      lassign $candidate index capacity
      set share [expr {min($capacity, ($left + $remaining - 1) / $remaining)}]
      lset shares $index $share
      incr left -$share
      incr remaining -1
    }
    if {$left == 0} {
      return $shares
    }
  }
  error "scan_stitch: $falling_count falling flops do not fit between rising flops in their cluster"
}

# flops along an axis
proc along {names axis} {
  set keyed {}
  foreach name $names {
    lappend keyed [list $name {*}[lindex [dict get $::members $name] 3]]
  }
  set primary [expr {$axis eq "x" ? 1 : 2}]
  set secondary [expr {$axis eq "x" ? 2 : 1}]
  return [lmap entry [lsort -integer -index $primary [lsort -integer -index $secondary $keyed]] {lindex $entry 0}]
}

proc bounds {names} {
  set xs [lmap name $names {lindex [dict get $::members $name] 3 0}]
  set ys [lmap name $names {lindex [dict get $::members $name] 3 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Falling flops are cut into slabs across the cluster, and each slab takes the group's rising flops nearest
# to it. The rising flops left over are cut into slabs for the portions without falling flops, tree by tree.
set pieces {}
foreach cluster $clusters cluster_portions $portions cluster_index [lsearch -all $clusters *] {
  lassign $cluster rising falling
  set names {}
  foreach class [concat $rising $falling] {
    lappend names {*}[dict get $classes $class]
  }
  lassign [bounds $names] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? "x" : "y"}]
  set falling_order {}
  foreach class $falling {
    lappend falling_order {*}[along [dict get $classes $class] $axis]
  }

  set sizes [lmap portion $cluster_portions {lindex $portion 1}]
  set eligible [lmap portion $cluster_portions {
    expr {[lindex [dict get $largest [lindex $portion 0]] 0] == $cluster_index}
  }]
  set shares [share_falling [llength $falling_order] $sizes $eligible]

  set free {}
  foreach name [dict get $classes [lindex $rising 0]] {
    dict set free $name 1
  }
  set falling_at 0
  set cluster_pieces {}
  foreach portion $cluster_portions share $shares {
    lassign $portion chain size
    if {$share == 0} {
      lappend cluster_pieces {}
      continue
    }
    set falling_part [lrange $falling_order $falling_at [expr {$falling_at + $share - 1}]]
    incr falling_at $share
    lassign [bounds $falling_part] fx0 fy0 fx1 fy1
    set keyed {}
    foreach name [dict keys $free] {
      lassign [lindex [dict get $members $name] 3] x y
      lappend keyed [list $name [expr {max($fx0 - $x, 0, $x - $fx1) + max($fy0 - $y, 0, $y - $fy1)}]]
    }
    set rising_part {}
    foreach entry [lrange [lsort -integer -index 1 $keyed] 0 [expr {$size - $share - 1}]] {
      lappend rising_part [lindex $entry 0]
      dict unset free [lindex $entry 0]
    }
    lappend cluster_pieces [list $rising_part $falling_part]
  }

  set rising_order [along [dict keys $free] $axis]
  foreach class [lrange $rising 1 end] {
    lappend rising_order {*}[along [dict get $classes $class] $axis]
  }
  set rising_at 0
  foreach portion $cluster_portions piece $cluster_pieces {
    lassign $portion chain size
    if {[llength $piece] == 0} {
      set piece [list [lrange $rising_order $rising_at [expr {$rising_at + $size - 1}]] {}]
      incr rising_at $size
    }
    dict lappend pieces $chain $piece
  }
}

# nearest-neighbour walk
proc walk {names from} {
  set left {}
  foreach name $names {
    lappend left $name [lindex [dict get $::members $name] 3]
  }
  set order {}
  while {[dict size $left] > 0} {
    set best ""
    set best_distance 0
    dict for {name place} $left {
      set gap [distance $from $place]
      if {$best eq "" || $gap < $best_distance} {
        set best $name
        set best_distance $gap
      }
    }
    lappend order $best
    set from [dict get $left $best]
    dict unset left $best
  }
  return $order
}

# one tree after another, in the order in which they first appear, so that a tree is crossed into once
proc walk_trees {names from} {
  set by_tree {}
  foreach name $names {
    dict lappend by_tree [lindex [dict get $::members $name] 1] $name
  }
  set order {}
  dict for {tree tree_names} $by_tree {
    lappend order {*}[walk $tree_names $from]
    set from [lindex [dict get $::members [lindex $order end]] 3]
  }
  return $order
}

# scan inputs and output muxes
set scan_in_net {}
set scan_out_mux {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [pad_net $block "scan_in\[$k\]"] pad net
  dict set scan_in_net $k [list $net [location $pad]]
  set bterm [$block findBTerm "sym_data\[$k\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no port sym_data\[$k\]"
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad] && [[$iterm getInst] findITerm c2p] ne "NULL"} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "scan_stitch: sym_data\[$k\] has no output pad"
  }
  set net [input_net $pad c2p]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan_stitch: sym_data\[$k\] has no driver"
    }
    set inst [$driver getInst]
    if {[kind_of $inst] ne "buffer"} {
      break
    }
    set net [input_net $inst A]
  }
  if {[kind_of $inst] ne "mux" || [source_through_buffers [input_net $inst S]] ne $test_mode_net} {
    error "scan_stitch: sym_data\[$k\] is not driven by a mux that test_mode selects"
  }
  dict set scan_out_mux $k $inst
}

# ports to chains by distance
set costs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [lindex [dict get $pieces $chain] 0 0]
  set last [lindex [dict get $pieces $chain] end 0]
  for {set k 0} {$k < $chain_count} {incr k} {
    set cost [expr {[distance [lindex [dict get $scan_in_net $k] 1] [centroid $first]] +
      [distance [location [dict get $scan_out_mux $k]] [centroid $last]]}]
    lappend costs [list $chain $k $cost]
  }
}
set port_of {}
set used_ports {}
foreach entry [lsort -real -index 2 $costs] {
  lassign $entry chain k
  if {![dict exists $port_of $chain] && $k ni $used_ports} {
    dict set port_of $chain $k
    lappend used_ports $k
  }
}

# Each portion walks half of its rising flops, then its falling flops, then the other half, so every
# chain starts and ends on a rising flop.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set k [dict get $port_of $chain]
  set from [lindex [dict get $scan_in_net $k] 1]
  set order {}
  foreach piece [dict get $pieces $chain] {
    lassign $piece rising_part falling_part
    if {[llength $falling_part] == 0} {
      set walked [walk_trees $rising_part $from]
    } else {
      set head_count [expr {[llength $rising_part] / 2}]
      set nearest [lmap entry [lsort -integer -index 1 [lmap name $rising_part {
        list $name [distance $from [lindex [dict get $members $name] 3]]
      }]] {lindex $entry 0}]
      set head [walk [lrange $nearest 0 [expr {$head_count - 1}]] $from]
      set middle [walk_trees $falling_part [lindex [dict get $members [lindex $head end]] 3]]
      set tail [walk [lrange $nearest $head_count end] [lindex [dict get $members [lindex $middle end]] 3]]
      set walked [concat $head $middle $tail]
    }
    lappend order {*}$walked
    set from [lindex [dict get $members [lindex $order end]] 3]
  }

  # synchronizer flops stay inside the chain, so an end swaps with the nearest rising flop of its own tree
  set last [expr {[llength $order] - 1}]
  foreach end [list 0 $last] {
    set end_name [lindex $order $end]
    if {![lindex [dict get $members $end_name] 4]} {
      continue
    }
    set indices [lsearch -all $order *]
    if {$end == $last} {
      set indices [lreverse $indices]
    }
    set end_tree [lindex [dict get $members $end_name] 1]
    set swapped 0
    foreach index [lrange $indices 1 end] {
      set candidate [lindex $order $index]
      lassign [dict get $members $candidate] inst tree edge place synchronizer
      if {$tree eq $end_tree && $edge eq "rising" && !$synchronizer} {
        lset order $index $end_name
        lset order $end $candidate
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "scan_stitch: chain $chain has no rising flop of tree $end_tree outside a synchronizer to end on"
    }
  }
  dict set chains $k $order
}

# stitching and lockup latches
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
if {$lockup_master eq "NULL" || $tie_master eq "NULL"} {
  error "scan_stitch: the library has no sg13g2_dllrq_1 or sg13g2_tiehi"
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Kinds of crossing between trees. A latch goes at every crossing but falling to rising, which already has
# half a cycle in the shift direction and would shift one cycle more through a latch.
set latched_kinds {same_edge_groups same_edge_tree rising_to_falling}
set crossing_kinds [concat $latched_kinds falling_to_rising]
proc crossing_kind {from to} {
  lassign [dict get $::members $from] from_inst from_tree from_edge
  lassign [dict get $::members $to] to_inst to_tree to_edge
  if {$from_tree eq $to_tree} {
    return ""
  }
  if {$from_edge ne $to_edge} {
    return "${from_edge}_to_$to_edge"
  }
  if {[dict get $::tree_group $from_tree] eq $from_tree && [dict get $::tree_group $to_tree] eq $to_tree} {
    return same_edge_groups
  }
  return same_edge_tree
}

# A synchronizer's first stage may feed only its second stage and scan inputs, so no lockup latch may
# follow one: the sign-off's crossing check failed the core reset synchronizer of the release 1.5 build,
# whose first stage ended a run of G3 ahead of a latch into clk_spi. Such a first stage swaps with the
# nearest flop before it of its own tree and edge outside a synchronizer, which then ends the run; the
# chain's first flop stays in place, since no chain may start or end on a synchronizer.
proc first_stage {name} {
  return [regexp {\.stage1($|[^0-9])} $name]
}
dict for {k order} $chains {
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set name [lindex $order $index]
    if {![first_stage $name] || [crossing_kind $name [lindex $order [expr {$index + 1}]]] ni $latched_kinds} {
      continue
    }
    lassign [dict get $members $name] inst tree edge
    set swapped 0
    for {set before [expr {$index - 1}]} {$before >= 1} {incr before -1} {
      set candidate [lindex $order $before]
      lassign [dict get $members $candidate] candidate_inst candidate_tree candidate_edge candidate_place synchronizer
      if {$candidate_tree eq $tree && $candidate_edge eq $edge && !$synchronizer} {
        lset order $before $name
        lset order $index $candidate
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "scan_stitch: chain $k has no flop of tree $tree outside a synchronizer to end its run in place of $name"
    }
  }
  set last [expr {[llength $order] - 1}]
  for {set index 0} {$index < $last} {incr index} {
    set name [lindex $order $index]
    if {[first_stage $name] && [crossing_kind $name [lindex $order [expr {$index + 1}]]] in $latched_kinds} {
      error "scan_stitch: chain $k still has a lockup latch after $name"
    }
  }
  dict set chains $k $order
}

set description {}
foreach k [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $k]
  lassign [dict get $scan_in_net $k] net
  set previous ""
  set lockups 0
  set kinds {}
  foreach kind $crossing_kinds {
    dict set kinds $kind 0
  }
  set cells {}
  foreach name $order {
    lassign [dict get $members $name] inst tree edge place
    if {$previous ne ""} {
      lassign [dict get $members $previous] previous_inst previous_tree previous_edge previous_place
      set net [output_net $block $previous_inst]
      set kind [crossing_kind $previous $name]
      if {$kind ne ""} {
        dict incr kinds $kind
      }

      # the latch shares the launching flop's clock net, so it is a sink of that tree
      if {$kind in $latched_kinds} {
        set latch_name "scan_lockup_${k}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $latch_name]
        set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
        set tie_net [odb::dbNet_create $block "${latch_name}_reset_n"]
        set latch_net [odb::dbNet_create $block "${latch_name}_q"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [input_net $previous_inst CLK]
        [$latch findITerm Q] connect $latch_net
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[lmap value $previous_place {expr {$value - $value % 10}}]
          $cell setPlacementStatus PLACED
        }
        lappend cells [list $latch_name lockup $previous_tree "open while low" $previous_place $kind]
        set net $latch_net
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $net
    lappend cells [list $name flop $tree $edge $place ""]
    set previous $name
  }

  # the chain's last flop takes the place of the tie on its output mux
  set mux [dict get $scan_out_mux $k]
  set a1 [$mux findITerm A1]
  set old_net [$a1 getNet]
  $a1 disconnect
  if {$old_net ne "NULL"} {
    set driver [driver_of $old_net]
    if {[llength [$old_net getITerms]] == 1 && $driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    } elseif {[llength [$old_net getITerms]] > 0} {
      error "scan_stitch: scan output mux [$mux getName] input A1 was driven by [$old_net getName], not by a tie"
    }
  }
  $a1 connect [output_net $block [lindex [dict get $members $previous] 0]]
  dict set description $k [list [$mux getName] $lockups $kinds $cells]
}

# balance and ends
set lengths [lmap k [dict keys $description] {llength [dict get $chains $k]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
if {$spread > $scan_chain_balance} {
  error [format "scan_stitch: chains of %d to %d flops differ by %.1f%%" $shortest $longest [expr {100 * $spread}]]
}
dict for {k entry} $description {
  set cells [lindex $entry 3]
  foreach cell [list [lindex $cells 0] [lindex $cells end]] {
    if {[lindex $cell 3] ne "rising"} {
      error "scan_stitch: chain $k starts or ends on [lindex $cell 0], which is not a rising flop"
    }
  }
}

global_connect

# chain description, text and json
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set text [open $report_dir/scan_chains.txt w]
set json [open $report_dir/scan_chains.json w]
puts $text [format "%d scan flops on %d chains of %d to %d flops, spread %.2f%% against %.0f%%" \
  $total $chain_count $shortest $longest [expr {100 * $spread}] [expr {100 * $scan_chain_balance}]]
puts $text "a lockup latch adds no shift cycle, so a chain's length in cycles is its number of flops"
puts $text "locations are cell centres after global placement, before legalization"
foreach inst $excluded {
  puts $text "off the chains: [$inst getName] ([[$inst getMaster] getName]), whose output reaches an asynchronous set, clear or clock in test mode, so its SCE stays off scan_en"
}
foreach {group edge} [lsort -stride 2 -index 0 $group_edge] {
  puts $text "group $group shifts on the $edge edge of clk"
}
set tree_entries {}
foreach class [lsort [dict keys $classes]] {
  lassign $class tree edge
  set group [dict get $tree_group $tree]
  set count [llength [dict get $classes $class]]
  puts $text "tree $tree, fed by $group, $count flops on the $edge edge"
  lappend tree_entries "[json_string $tree]: \{\"group\": \"$group\", \"edge\": \"$edge\", \"flops\": $count\}"
}
set totals {}
foreach kind $crossing_kinds {
  dict set totals $kind [tcl::mathop::+ {*}[lmap k [dict keys $description] {
    dict get [lindex [dict get $description $k] 2] $kind
  }]]
}
proc kind_list {kinds} {
  return [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]
}
proc kind_json {kinds} {
  return "\{[join [lmap {kind count} $kinds {format "\"%s\": %d" $kind $count}] {, }]\}"
}
puts $text "crossings by kind, a lockup latch at each but falling_to_rising: [kind_list $totals]"
puts $json "\{"
puts $json "  \"flops\": $total,"
puts $json "  \"balance\": $scan_chain_balance,"
puts $json "  \"spread\": [format %.4f $spread],"
puts $json "  \"excluded\": \[[join [lmap inst $excluded {json_string [$inst getName]}] {, }]\],"
puts $json "  \"trees\": \{[join $tree_entries {, }]\},"
puts $json "  \"latched_kinds\": \[[join [lmap kind $latched_kinds {json_string $kind}] {, }]\],"
puts $json "  \"crossing_kinds\": [kind_json $totals],"
puts $json "  \"chains\": \["
set chain_entries {}
foreach k [lsort -integer [dict keys $description]] {
  lassign [dict get $description $k] mux lockups kinds cells
  set length [llength [dict get $chains $k]]
  set crossings [tcl::mathop::+ {*}[dict values $kinds]]
  puts $text ""
  puts $text [format "chain %d  scan_in\[%d\] to sym_data\[%d\]  flops %d  shift_cycles %d  lockup_latches %d  crossings %d (%s)" \
    $k $k $k $length $length $lockups $crossings [kind_list $kinds]]
  puts $text [format "%6s  %-6s  %-7s  %-5s  %-14s  %9s  %9s  %-17s  %s" position kind tree group edge x_um y_um crossing cell]
  set cell_entries {}
  set position 0
  foreach cell $cells {
    lassign $cell name kind tree edge place crossing
    lassign $place x y
    set group [dict get $tree_group $tree]
    puts $text [format "%6d  %-6s  %-7s  %-5s  %-14s  %9.2f  %9.2f  %-17s  %s" $position $kind $tree $group $edge \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$crossing eq "" ? "-" : $crossing}] $name]
    set entry [format "      \{\"name\": %s, \"kind\": \"%s\", \"tree\": \"%s\", \"group\": \"%s\", \"edge\": \"%s\", \"x\": %.2f, \"y\": %.2f" \
      [json_string $name] $kind $tree $group $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$kind eq "lockup"} {
      append entry ", \"crossing\": \"$crossing\""
    }
    lappend cell_entries "$entry\}"
    incr position
  }
  lappend chain_entries [join [list \
    "    \{\"index\": $k, \"scan_in\": \"scan_in\[$k\]\", \"scan_out\": \"sym_data\[$k\]\", \"output_mux\": [json_string $mux]," \
    "     \"length\": $length, \"lockups\": $lockups, \"crossings\": $crossings, \"crossing_kinds\": [kind_json $kinds], \"cells\": \[" \
    [join $cell_entries ",\n"] \
    "    \]\}"] "\n"]
}
puts $json [join $chain_entries ",\n"]
puts $json "  \]"
puts $json "\}"
close $text
close $json

puts [format "scan_stitch: %d flops on %d chains of %d to %d, spread %.2f%%, %d lockup latches, crossings %s, %.1f s" \
  $total $chain_count $shortest $longest [expr {100 * $spread}] \
  [tcl::mathop::+ {*}[lmap k [dict keys $description] {lindex [dict get $description $k] 1}]] \
  [kind_list $totals] [expr {([clock milliseconds] - $scan_stitch_start) / 1000.0}]]

source flow/load.tcl
source flow/clock_network.tcl
source flow/fanout_trees.tcl

read_db $db_dir/placed.odb
read_timing_views

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::clock_root_nets [clock_roots]

# rows and what stands in them
# Each core row keeps its placed cells and hard blockages as intervals, so a spare takes the free sites
# nearest its target and no placed cell moves.
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  if {[$site getName] ne "CoreSite"} {
    continue
  }
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$row getOrient] [$site getHeight]]
}
set row_height [lindex $rows 0 5]
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# the free span of a row nearest x that holds width, as {cost x}, or {} when the row is full
proc nearest_gap {row x width} {
  lassign $row y row_x0 row_x1 site_width
  set spans {}
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {[lindex $span 1] > $row_x0 && [lindex $span 0] < $row_x1} {
        lappend spans $span
      }
    }
  }
  set best {}
  set start $row_x0
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $row_x1 $row_x1]]] {
    lassign $span span_x0 span_x1
    set gap_x0 [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set gap_x1 [expr {min($span_x0, $row_x1) - $width}]
    if {$gap_x1 >= $gap_x0} {
      set place [expr {max($gap_x0, min($gap_x1, $x))}]
      set place [expr {$row_x0 + (($place - $row_x0) / $site_width) * $site_width}]
      if {$place < $gap_x0} {
        set place $gap_x0
      }
      set cost [expr {abs($place - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $place]
      }
    }
    set start [expr {max($start, $span_x1)}]
  }
  return $best
}

proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $::rows {
    set distance [expr {abs([lindex $row 0] - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    set gap [nearest_gap $row [expr {$x - $width / 2}] $width]
    if {$gap eq ""} {
      continue
    }
    set cost [expr {$distance + [lindex $gap 0]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [lindex $gap 1] $row]
    }
  }
  if {$best eq ""} {
    error "spares: no free site for [$inst getName]"
  }
  lassign $best cost place row
  $inst setOrient [lindex $row 4]
  $inst setLocation $place [lindex $row 0]
  $inst setPlacementStatus PLACED
  dict lappend ::taken [lindex $row 0] [list $place [expr {$place + $width}]]
}

# standard cells by location, for the tiles and the control units
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] \
    [expr {double([$master getWidth]) * [$master getHeight]}] [$inst getName]]
}

proc centre_of {members} {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  return [list $x $y]
}

# clk_core sinks by group, to hang each cluster's gate on a group tree
set group_sinks {}
set sink_groups {}
foreach {group root} [lrange $::clock_root_nets 0 7] {
  foreach iterm [lindex [clock_network $root] 1] {
    set box [$iterm getBBox]
    lappend group_sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $root $group]
    dict set sink_groups [[$iterm getInst] getName] [list $root $group]
  }
}

proc most_of {votes} {
  set best {}
  dict for {root_group count} $votes {
    if {$best eq "" || $count > [lindex $best 0]} {
      set best [list $count $root_group]
    }
  }
  return [lindex $best 1]
}

# the group of most of the 32 nearest sinks, since one nearest sink can belong to a group passing by
proc nearest_root {x y} {
  set by_distance [lsort -integer -index 0 [lmap sink $::group_sinks {
    list [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}] [lindex $sink 2] [lindex $sink 3]
  }]]
  set votes {}
  foreach sink [lrange $by_distance 0 31] {
    dict incr votes [lrange $sink 1 2]
  }
  return [most_of $votes]
}

# targets on the grid
set targets {}
lassign $spare_tiles columns tile_rows
set tile_width [expr {([$core xMax] - [$core xMin]) / $columns}]
set tile_height [expr {([$core yMax] - [$core yMin]) / $tile_rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $tile_row * $tile_height}]
    set members {}
    set area 0.0
    foreach cell $cells {
      lassign $cell x y cell_area
      if {$x >= $x0 && $x < $x0 + $tile_width && $y >= $y0 && $y < $y0 + $tile_height} {
        lappend members $cell
        set area [expr {$area + $cell_area}]
      }
    }
    set cover [expr {$area / (double($tile_width) * $tile_height)}]
    puts [format "spares: tile %d,%d covers %.2f" $column $tile_row $cover]
    if {$cover >= $spare_tile_cover} {
      set centre [centre_of $members]
      lappend targets [list grid_${column}_${tile_row} {*}$centre [nearest_root {*}$centre]]
    }
  }
}

# targets in the control units
foreach {unit pattern count} $spare_control {
  set members [lmap cell $cells {expr {[string match $pattern [lindex $cell 3]] ? $cell : [continue]}}]
  if {[llength $members] == 0} {
    error "spares: no placed cell matches $pattern"
  }
  set votes {}
  foreach member $members {
    if {[dict exists $sink_groups [lindex $member 3]]} {
      dict incr votes [dict get $sink_groups [lindex $member 3]]
    }
  }
  # a unit on another clock, such as the SPI slave, takes the group nearest each cluster
  set index 0
  foreach part [cut_by_location $members $count] {
    set centre [centre_of $part]
    set root_group [expr {[dict size $votes] > 0 ? [most_of $votes] : [nearest_root {*}$centre]}]
    lappend targets [list ${unit}_[incr index] {*}$centre $root_group]
  }
}

# farthest standard cell from its nearest cluster, which a fix must reach
set farthest {0 ""}
foreach cell $cells {
  lassign $cell x y area name
  set nearest ""
  foreach target $targets {
    set distance [expr {abs([lindex $target 1] - $x) + abs([lindex $target 2] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest $name $x $y]
  }
}

# clusters
set report [open $report_dir/spares.txt w]
puts $report [format "%-10s %9s %9s %-5s %5s %9s" cluster x_um y_um group cells area_um2]
set pool_area 0.0
set pool_cells 0
set pool_types {}
foreach target $targets {
  lassign $target name x y root_group
  lassign $root_group root group
  set prefix spare_$name
  set created {}
  set low_pins {}
  set high_pins {}

  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $spare_gate] ${prefix}_gate]
  lappend created $gate
  [$gate findITerm CLK] connect $root
  set gated [odb::dbNet_create $block ${prefix}_gclk]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  lappend low_pins [$gate findITerm GATE] [$gate findITerm SCE]

  foreach {master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set kind [string map {sg13g2_ ""} $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      lappend created $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch -- [$mterm getName] {
          CLK {
            $iterm connect $gated
          }
          RESET_B {
            lappend high_pins $iterm
          }
          default {
            lappend low_pins $iterm
          }
        }
      }
    }
  }

  # ties, each within the fanout limit; diodes are left out of the count
  set ties 0
  foreach {pins master_name pin_name} [list $low_pins $spare_tie_low L_LO $high_pins $spare_tie_high L_HI] {
    set load 0
    set net NULL
    foreach iterm $pins {
      set diode [string match *antenna* [[[$iterm getInst] getMaster] getName]]
      if {$net eq "NULL" || (!$diode && $load == $spare_tie_fanout)} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_tie_[incr ties]]
        lappend created $tie
        set net [odb::dbNet_create $block ${prefix}_tie_net_$ties]
        [$tie findITerm $pin_name] connect $net
        set load 0
      }
      $iterm connect $net
      if {!$diode} {
        incr load
      }
    }
  }

  set area 0.0
  foreach inst $created {
    dict incr pool_types [[$inst getMaster] getName]
    place_near $inst $x $y
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  }
  set pool_area [expr {$pool_area + $area}]
  incr pool_cells [llength $created]
  puts $report [format "%-10s %9.1f %9.1f %-5s %5d %9.1f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $group [llength $created] $area]
}
puts $report [format "pool: %d clusters, %d cells, %.1f um2 before the tree's gate buffers" [llength $targets] \
  $pool_cells $pool_area]
dict for {master count} $pool_types {
  puts $report [format "  %-20s %4d" $master $count]
}
lassign $farthest distance name x y
puts $report [format "farthest standard cell from a cluster: %s at (%.1f, %.1f) um, %.0f um" $name \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
close $report
puts "spares: [llength $targets] clusters, $pool_cells cells, [format %.1f $pool_area] um2"

# dont_touch on every spare but the flops and the gates, which the tree builder takes as it finds them
keep_spares

global_connect
check_placement -verbose

write_db $db_dir/spares.odb

source flow/settings.tcl
source $::env(FLOW_VIEWS)

set build_dir $::env(FLOW_BUILD)
set db_dir $build_dir/db
set report_dir $build_dir/reports
file mkdir $db_dir $report_dir

proc read_timing_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::orfs([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {name} {
  read_db $::db_dir/$name.odb
  read_timing_views
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# cells added after placement, such as clock, repair and hold buffers, belong to no fence, and the
# detailed placer moves such a cell out of any fence it stands in; each joins the fence it stands in
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined new cells joined the fence they stand in"
}

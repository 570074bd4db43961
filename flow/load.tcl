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

# spare clock gates are timed as enabled
# Their GATE pins are tied low, and the timer carries no clock through a gate held shut, so the clock
# balance and the reports would leave the spare flops out and keep them early. A case of 1 on GATE times
# them as an ECO that enables them will clock them (STA-1521 notes that the tie says 0).
proc time_spare_gates {} {
  set gates [get_cells -quiet spare_*_gate]
  if {[llength $gates] > 0} {
    set_case_analysis 1 [get_pins -of_objects $gates -filter "name == GATE"]
  }
}

# spare cells but the flops and the clock gates stay dont_touch, with their tie nets, so that no repair
# buffers, sizes or removes them; the ECO rounds lift every dont_touch for their antenna repair
proc keep_spares {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && ![string match *dfrbp* $master] && ![string match *slgcp* $master]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_net_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc open_stage {name} {
  read_db $::db_dir/$name.odb
  read_timing_views
  read_sdc $::env(FLOW_SDC)
  time_spare_gates
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  corner_rc
}

# test_mode and scan_in are held by case analysis in the flow constraints, and repair skips a constant
# net, so their nets are repaired with the case analysis lifted
proc without_test_cases {body} {
  set ports [get_ports {test_mode scan_in[*]}]
  unset_case_analysis $ports
  uplevel 1 $body
  set_case_analysis 0 $ports
}

# estimates as the sign-off extracts
# The platform's layer values were fitted on other designs. A least-squares fit of the extracted
# capacitance and resistance of 15,081 routed nets against their wire lengths per layer and their vias
# (runs/estimate_correlation.rst) gives the values below, against 0.086 fF/um on Metal5 and 0.63 to
# 2.5 ohm/um on Metal2 to Metal5 in the platform's; the sign-off then scales capacitance by 1.12 at the
# slow corner and 0.88 at the fast one.
proc corner_rc {{scenes {slow 1.12 fast 0.88}}} {
  foreach {layer ohms_per_um femtofarads_per_um} {Metal2 0.44 0.135 Metal3 0.44 0.193 Metal4 0.44 0.163
      Metal5 0.44 0.200 TopMetal1 0.011 0.123} {
    foreach {corner scale} $scenes {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms_per_um / 1000.0}] \
        -capacitance [expr {$femtofarads_per_um * $scale / 1000.0}]
    }
  }
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    foreach {corner scale} $scenes {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
  foreach {corner scale} $scenes {
    set_wire_rc -corner $corner -signal -resistance 0.00044 -capacitance [expr {0.000180 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 0.00044 -capacitance [expr {0.000180 * $scale}]
  }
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

# extraction as the sign-off does it: the kit's rules, its via resistances, and capacitance 12% over
# nominal at the slow corner and 12% under at the fast one (signoff help timing)
proc extract_corners {directory name} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal $directory/$name.spef
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $nominal r]
    set output [open $directory/${name}_$corner.spef w]
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT } $line]} {
        puts $output "*C_UNIT $scale PF"
        break
      }
      puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
  }
}

# every mode at both corners, one scene each, as the sign-off times them; bist is timed as func
set timing_modes {func shift capture}

proc open_scenes {db_name spef_name} {
  read_db $::db_dir/$db_name.odb
  foreach corner {slow fast} {
    foreach lib $::orfs([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_spef -name $corner $::db_dir/${spef_name}_$corner.spef
  }
  set ::clock_tree_built 1
  foreach mode $::timing_modes {
    set_mode $mode
    read_sdc -mode $mode constraints/demod_chip_$mode.sdc
    time_spare_gates
    # the sign-off's fanout limit on IHP
    set_max_fanout 8 [current_design]
  }
  foreach mode $::timing_modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::orfs([string toupper $corner]_LIB_FILES) -spef $corner
    }
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set scenes {}
  foreach mode $::timing_modes {
    lappend scenes ${mode}_slow 1.12 ${mode}_fast 0.88
  }
  corner_rc $scenes
}

proc scene_slack {mode corner check} {
  set scene [sta::find_scene ${mode}_$corner]
  return [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
}

proc report_scenes {file_name stage} {
  set report [open $file_name w]
  puts $report "stage $stage"
  foreach mode $::timing_modes {
    foreach {corner check} {slow max fast max slow min fast min} {
      set scene [sta::find_scene ${mode}_$corner]
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      puts $report [format "%-7s %-5s %-4s wns %8.3f ns  tns %10.3f ns" $mode $kind $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
    }
  }
  puts $report [format "slew %d capacitance %d fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [fanout_misses]]
  close $report
}

# nets over the fanout limit, antenna diodes aside, counted in the database
# The timer's own count crashes with several modes loaded.
proc fanout_misses {{limit 8}} {
  set misses 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {[llength [$net getBTerms]] > 0 && [$net getBTerms] ne ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          incr loads -1
        }
      }
    }
    if {$loads > $limit} {
      incr misses
    }
  }
  return $misses
}

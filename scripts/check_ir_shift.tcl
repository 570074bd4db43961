proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set work_dir [setting IR_WORK build/checks/ir_shift]
file mkdir $work_dir
set picture $work_dir/drop_map.png
file delete -force $picture
set report [open [setting IR_REPORT $work_dir/report.txt] w]

proc note {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc fail {message} {
  note "FAIL check_ir_shift: $message"
  exit 1
}

# inputs
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set build_dir [setting FLOW_BUILD build/flow]
set database [setting IR_DB $build_dir/db/final.odb]
set parasitics [setting IR_PARASITICS spef]
set spef [setting IR_SPEF $build_dir/results/demod_chip/final.spef]
set vcd [setting IR_VCD build/scan/sim/shift.vcd]
set scope [setting IR_VCD_SCOPE scan_shift_bench/dut]
set sdc [setting IR_SDC constraints/demod_chip_shift.sdc]
set limits [setting IR_LIMITS signoff/demod_chip.limits.toml]

foreach path [list $database $vcd $sdc $limits] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
if {$parasitics ni {spef estimate}} {
  fail "IR_PARASITICS is $parasitics, not spef or estimate"
}
if {$parasitics eq "spef" && ![file exists $spef]} {
  fail "$spef is missing"
}

# the drop map is drawn with NumPy
set python [setting IR_PYTHON [setting PYTHON_EXE python3]]
set picture_script [file join [file dirname [info script]] ir_picture.py]
if {[catch {exec $python -c "import numpy" 2>@1} message]} {
  fail "$python with NumPy is needed for the drop map: $message"
}

# drop limit at the workload power itself
set limit_pct [setting IR_LIMIT_PCT ""]
if {$limit_pct eq ""} {
  set handle [open $limits]
  set found [regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} [read $handle] -> limit_pct]
  close $handle
  if {!$found} {
    fail "no ir_drop_pct in $limits"
  }
}

# typical views
read_db $database
set block [ord::get_db_block]
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  set lib $sram_lib/${macro}_typ_1p20V_25C.lib
  if {![file exists $lib]} {
    fail "$lib is missing"
  }
  read_liberty $lib
}

# shift constraints, with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc

# parasitics
# The estimate uses set_wire_rc alone, because analyze_power_grid would take set_layer_rc values
# ahead of the kit's grid resistances.
if {$parasitics eq "estimate"} {
  note "ESTIMATE check_ir_shift: wire parasitics estimated from placement, not extracted"
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
} elseif {[catch {read_spef $spef} message]} {
  fail "read_spef $spef stopped: $message"
}

# shift activity
if {[catch {read_vcd -scope $scope $vcd} message]} {
  fail "read_vcd $vcd stopped: $message"
}

# annotated share
# The annotation summary counts some pins twice and can wrap below zero, so the share is taken from
# the list of unannotated pins.
sta::with_output_to_variable text {report_activity_annotation -report_unannotated}
set lines [split $text \n]
set header [lsearch -exact $lines "Unannotated pins:"]
if {$header < 0} {
  fail "report_activity_annotation gave no list of unannotated pins"
}
set unannotated [llength [lsearch -all -regexp [lrange $lines [expr {$header + 1}] end] {^\s+\S}]]
set ports [get_ports -filter "direction != power && direction != ground"]
set pins [expr {[llength [get_pins -hierarchical *]] + [llength $ports]}]
set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]
note [format "activity: %s, scope %s, %d of %d pins annotated (%.2f%%)" $vcd $scope \
  [expr {$pins - $unannotated}] $pins $annotated_pct]
set failures {}
if {$annotated_pct < 95.0} {
  lappend failures [format "the shift activity annotates %.2f%% of the pins, under 95%%" $annotated_pct]
}

# power
sta::with_output_to_variable text {report_power}
puts $report $text
puts $text
set power_lines [regexp -all -inline -line {^(Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $text]
if {[llength $power_lines] != 6} {
  fail "report_power gave no Pad and Total lines"
}
set pad_mw [expr {1000.0 * [lindex $power_lines 2]}]
set total_mw [expr {1000.0 * [lindex $power_lines 5]}]
note [format "power: %.2f mW, of which pads %.2f mW" $total_mw $pad_mw]

# grid resistances
# The flow's set_layer_rc also writes its own values into the database's layers (Metal1 at 1.37 ohm a square,
# vias at 2 ohm a cut), so the kit's values are read back from the technology LEF.
set tech_lef [setting IR_TECH_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
if {![file exists $tech_lef]} {
  fail "$tech_lef is missing"
}
set handle [open $tech_lef]
set layer NULL
set resistances 0
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    $layer setResistance $value
    incr resistances
  }
}
close $handle
if {$resistances < 13} {
  fail "$tech_lef gave resistances for $resistances layers, fewer than Metal1 to TopMetal2 and their vias"
}

# judged cells
# The pads' own current stays in the solve, so the limit is judged at the pins of core cells and macros.
# The pad ring carries that current straight to the supply pads and is reported apart.
set core_insts {}
set unconnected {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] && ![[$inst getMaster] isBlock]} {
    continue
  }
  dict set core_insts [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      dict incr unconnected [[$inst getMaster] getName]
    }
  }
}

# a supply pin on no net draws no current in the solve
if {[dict size $unconnected] > 0} {
  note "supply pins on no net, by master: $unconnected"
  lappend failures "[tcl::mathop::+ {*}[dict values $unconnected]] supply pins of cells or macros are on no net"
}

# drop per rail, fed only at the core supply pads
set supply_volts 1.20
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set dbu [$block getDbUnitsPerMicron]
foreach {net master feed_volts} [list VDD sg13g2_IOPadVdd $supply_volts VSS sg13g2_IOPadVss 0.0] {
  # feed points on the pads' supply pins
  set sources $work_dir/sources_$net.csv
  set handle [open $sources w]
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        continue
      }
      set top_level 0
      foreach geometry [$iterm getGeometries] {
        set top_level [expr {max($top_level, [[lindex $geometry 0] getRoutingLevel])}]
      }

      # the sources are squares, so each pin shape on the top layer is covered by a row of them
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getRoutingLevel] != $top_level} {
          continue
        }
        set width [expr {[$rect xMax] - [$rect xMin]}]
        set height [expr {[$rect yMax] - [$rect yMin]}]
        set size [expr {min($width, $height)}]
        set count [expr {int(ceil(double(max($width, $height)) / $size))}]
        for {set i 0} {$i < $count} {incr i} {
          set offset [expr {min($i * $size + $size / 2, max($width, $height) - $size / 2)}]
          if {$width >= $height} {
            set x [expr {[$rect xMin] + $offset}]
            set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
          } else {
            set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
            set y [expr {[$rect yMin] + $offset}]
          }
          puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($size) / $dbu}] $feed_volts]
        }
      }
      incr pads
    }
  }
  close $handle
  if {$pads == 0} {
    fail "no $master on $net to feed the grid"
  }

  utl::teeStringBegin
  set status [catch {analyze_power_grid -net $net -vsrc $sources -voltage_file $work_dir/voltage_$net.csv} message]
  puts $report [utl::teeStringEnd]
  if {$status} {
    fail "analyze_power_grid -net $net stopped: $message"
  }

  # worst pin in the core and on the pad ring
  set worst [dict create core {-1.0 ""} ring {-1.0 ""}]
  set handle [open $work_dir/voltage_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$feed_volts == 0.0 ? $volts : $feed_volts - $volts}]
    set place [expr {[dict exists $core_insts $instance] ? "core" : "ring"}]
    if {$drop > [lindex [dict get $worst $place] 0]} {
      dict set worst $place [list $drop "$instance/$terminal on $layer at ($x, $y)"]
    }
  }
  close $handle
  lassign [dict get $worst core] drop_volts worst_pin
  if {$worst_pin eq ""} {
    fail "analyze_power_grid -net $net wrote no voltage for a core pin"
  }

  set drop_mv [expr {1000.0 * $drop_volts}]
  set drop_pct [expr {100.0 * $drop_volts / $supply_volts}]
  set verdict [expr {$drop_pct > $limit_pct ? "FAIL" : "PASS"}]
  note [format "%s %s: %.2f mV, %.3f%% of %.2f V against %.3f%%, fed at %d %s, worst at %s" $verdict $net \
    $drop_mv $drop_pct $supply_volts $limit_pct $pads $master $worst_pin]
  lassign [dict get $worst ring] ring_volts ring_pin
  note [format "pad ring %s: %.2f mV at %s" $net [expr {1000.0 * $ring_volts}] $ring_pin]
  if {$verdict eq "FAIL"} {
    lappend failures [format "%s drops %.3f%%, over %.3f%%" $net $drop_pct $limit_pct]
  }
}

# drop map of both rails on one scale
set die [$block getDieArea]
if {[catch {exec $python $picture_script $picture \
      --die [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] \
      --rail VDD $supply_volts $work_dir/voltage_VDD.csv --rail VSS 0.0 $work_dir/voltage_VSS.csv 2>@1} message]} {
  lappend failures "the drop map was not drawn: $message"
} else {
  foreach line [split $message \n] {
    note "picture $line"
  }
}

foreach failure $failures {
  note "FAIL check_ir_shift: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
note "PASS check_ir_shift[expr {$parasitics eq "estimate" ? ", on estimated parasitics" : ""}]"
exit 0

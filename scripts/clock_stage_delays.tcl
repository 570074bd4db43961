proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting FLOW_BUILD build/flow]
set views [setting FLOW_VIEWS $build_dir/views.tcl]
set db [setting MEASURE_DB $build_dir/db/route.odb]
set spef [setting MEASURE_SPEF [file rootname $db]_slow.spef]
set sdc [setting MEASURE_SDC constraints/demod_chip_func.sdc]
set output [setting MEASURE_REPORT runs/clock_stage_delays.txt]

# the specification's group tree and the clock pin slew limit, at the slow corner
set tree_distance 1500.0
set tree_sinks 2000
set fanout_limit 8
set slew_limit 0.150
set short_reach 20.0
set current_spacing 100.0

# the flow's via resistances at extraction, in ohms a cut
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

foreach name [list $views $db $spef $sdc $rules_file] {
  if {![file exists $name]} {
    error "clock stage delays: $name is missing"
  }
}

# timing at the slow corner, func, on the extraction
source $views
read_db $db
foreach lib $orfs(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
sta::find_timing_cmd 1

set report [open $output w]
puts $report "clock stage delays, written by scripts/clock_stage_delays.tcl"
puts $report "database $db, md5 [lindex [exec md5sum $db] 0]"
puts $report "parasitics $spef, md5 [lindex [exec md5sum $spef] 0]"
puts $report "constraints $sdc, slow corner, rising edges, late arrivals"
puts $report ""

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_arrival {pin transition} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
  if {$path eq "NULL"} {
    error "clock stage delays: no $transition arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc late_slew {pin transition} {
  return [get_property $pin slew_max_$transition]
}

proc pin_capacitance {iterm} {
  set port [sta::Pin_liberty_port [sta_pin $iterm]]
  if {$port eq "NULL"} {
    return 0.0
  }
  return [expr {[get_property $port capacitance] * 1000.0}]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc manhattan {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# clock nets: every net whose driver carries a clock in func
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[sta::is_clock [sta_pin $driver]]} {
    lappend clock_nets $net
  }
}
if {[llength $clock_nets] == 0} {
  error "clock stage delays: no clock nets"
}

# routed length by layer and via resistance of a net, from its wire
# The router writes each segment as a path of its own; a path that starts at a junction starts at
# that junction's point.
set via_cuts {}
proc via_ohms {via} {
  set name [$via getName]
  if {![dict exists $::via_cuts $name]} {
    set cuts {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        dict incr cuts [$layer getName]
      }
    }
    if {[dict size $cuts] != 1} {
      error "clock stage delays: via $name has cuts on [dict size $cuts] layers"
    }
    set cut [lindex [dict keys $cuts] 0]
    dict set ::via_cuts $name [list $cut [expr {[dict get $::cut_ohms $cut] / [dict get $cuts $cut]}]]
  }
  return [dict get $::via_cuts $name]
}

set decoder [odb::dbWireDecoder]
proc wire_of {net} {
  set lengths {}
  set vias {}
  set via_resistance 0.0
  set ruled 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias $via_resistance $ruled]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  set previous {}
  set layer ""
  set rule 0
  $::decoder begin $wire
  while {1} {
    set opcode [$::decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$::decoder getLayer] getName]
      set previous {}
      set rule 0
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$::decoder getLayer] getName]
      set previous [dict get $points [$::decoder getJunctionValue]]
      set rule 0
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule 1
    } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
      error "clock stage delays: virtual wire in [$net getName]"
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$::decoder getPoint] 0 1]
      dict set points [$::decoder getJunctionId] $point
      if {$previous ne ""} {
        set length [expr {double(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / $dbu}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        if {$rule} {
          set ruled [expr {$ruled + $length}]
        }
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$::decoder getVia] : [$::decoder getTechVia]}]
      lassign [via_ohms $via] cut ohms
      dict incr vias $cut
      set via_resistance [expr {$via_resistance + $ohms}]
      set layer [[$::decoder getLayer] getName]
      set point [lrange [$::decoder getPoint] 0 1]
      dict set points [$::decoder getJunctionId] $point
      set previous $point
    }
  }
  return [list $lengths $vias $via_resistance $ruled]
}

# resistance and capacitance of the clock nets, from the extraction file itself
proc spef_key {name} {
  return [string map {\\ {}} $name]
}

set wanted {}
foreach net $clock_nets {
  dict set wanted [spef_key [$net getName]] 1
}
set names {}
set spef_nets {}
set capacitance_scale ""
set resistance_scale ""
set section ""
set current ""
set input [open $spef r]
while {[gets $input line] >= 0} {
  set first [string index $line 0]
  if {$first eq "*"} {
    set keyword [lindex $line 0]
    switch -- $keyword {
      *C_UNIT {
        set capacitance_scale [expr {[lindex $line 1] * [dict get {PF 1000.0 FF 1.0} [lindex $line 2]]}]
      }
      *R_UNIT {
        if {[lindex $line 2] ne "OHM" && [lindex $line 2] ne "KOHM"} {
          error "clock stage delays: resistance unit [lindex $line 2]"
        }
        set resistance_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1000.0 : 1.0)}]
      }
      *NAME_MAP {
        set section names
      }
      *D_NET {
        if {$capacitance_scale eq "" || $resistance_scale eq ""} {
          error "clock stage delays: no units ahead of the nets in $spef"
        }
        set key [lindex $line 1]
        if {[dict exists $names $key]} {
          set key [dict get $names $key]
        }
        set key [spef_key $key]
        if {[dict exists $wanted $key]} {
          set current $key
          dict set spef_nets $current [list [expr {[lindex $line 2] * $capacitance_scale}] 0.0]
        } else {
          set current ""
        }
        set section ""
      }
      *RES {
        set section resistors
      }
      *CONN - *CAP - *END {
        set section ""
      }
      default {
        if {$section eq "names" && [regexp {^\*\d+$} $keyword]} {
          dict set names $keyword [lindex $line 1]
        } else {
          set section ""
        }
      }
    }
  } elseif {$section eq "resistors" && $current ne "" && [llength $line] >= 4} {
    lassign [dict get $spef_nets $current] total resistance
    dict set spef_nets $current [list $total [expr {$resistance + [lindex $line 3] * $resistance_scale}]]
  }
}
close $input

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# one record a clock net
set nets {}
set missing {}
foreach net $clock_nets {
  set name [$net getName]
  set driver [$net getFirstOutput]
  set loads {}
  set kinds {}
  set reach 0.0
  set load_capacitance 0.0
  set driver_centre [centre $driver]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [sta_pin $iterm]
    if {[$master isBlock] || [get_property $pin is_register_clock]} {
      dict incr kinds sink
    } else {
      dict incr kinds [$master getName]
    }
    lappend loads $iterm
    set reach [expr {max($reach, [manhattan $driver_centre [centre $iterm]])}]
    set load_capacitance [expr {$load_capacitance + [pin_capacitance $iterm]}]
  }
  lassign [wire_of $net] lengths vias via_resistance ruled
  set key [spef_key $name]
  if {![dict exists $spef_nets $key]} {
    lappend missing $name
    continue
  }
  lassign [dict get $spef_nets $key] wire_capacitance resistance
  set rule [$net getNonDefaultRule]
  dict set nets $name [dict create net $net driver $driver cell [[[$driver getInst] getMaster] getName] \
    loads $loads kinds $kinds reach $reach load_capacitance $load_capacitance lengths $lengths vias $vias \
    via_resistance $via_resistance ruled $ruled wire_capacitance $wire_capacitance resistance $resistance \
    rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]]
}
if {[llength $missing] > 0} {
  error "clock stage delays: [llength $missing] clock nets not in $spef, such as [lrange $missing 0 4]"
}

set rules {}
dict for {name record} $nets {
  dict incr rules [dict get $record rule]
}
puts $report "clock nets: [dict size $nets], by rule: $rules"
puts $report ""

# least squares: the coefficients that best give each target from its row
proc least_squares {rows targets} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    set vector($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach row $rows target $targets {
    for {set i 0} {$i < $size} {incr i} {
      set vector($i) [expr {$vector($i) + [lindex $row $i] * $target}]
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i $k} {$i < $size} {incr i} {
      if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($matrix($pivot,$k)) < 1e-12} {
      error "clock stage delays: least squares is singular"
    }
    for {set j 0} {$j < $size} {incr j} {
      set swap $matrix($k,$j)
      set matrix($k,$j) $matrix($pivot,$j)
      set matrix($pivot,$j) $swap
    }
    set swap $vector($k)
    set vector($k) $vector($pivot)
    set vector($pivot) $swap
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
      for {set j $k} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
      }
      set vector($i) [expr {$vector($i) - $factor * $vector($k)}]
    }
  }
  set solution {}
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $vector($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $matrix($i,$j) * [lindex $solution [expr {$j - $i - 1}]]}]
    }
    set solution [linsert $solution 0 [expr {$sum / $matrix($i,$i)}]]
  }
  set squares 0.0
  foreach row $rows target $targets {
    set fitted 0.0
    foreach value $row coefficient $solution {
      set fitted [expr {$fitted + $value * $coefficient}]
    }
    set squares [expr {$squares + ($target - $fitted) ** 2}]
  }
  return [list $solution [expr {sqrt($squares / [llength $targets])}]]
}

# resistance and capacitance per micron by layer and rule
# Resistance is fitted to the net's resistors less its vias at the flow's cut resistance, capacitance
# to its total with coupling, with a term for each via. A layer with under 5% of a rule's wire is
# held at the default rule's figure, or at none where that has no figure either.
set per_micron {}
foreach rule [concat default [lsearch -all -inline -not -exact [lsort [dict keys $rules]] default]] {
  set totals {}
  set members {}
  dict for {name record} $nets {
    if {[dict get $record rule] ne $rule || [dict size [dict get $record lengths]] == 0} {
      continue
    }
    lappend members $name
    dict for {layer length} [dict get $record lengths] {
      dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
    }
  }
  set all [tcl::mathop::+ 0.0 {*}[dict values $totals]]
  set free {}
  set held {}
  foreach layer $layers {
    if {![dict exists $totals $layer]} {
      continue
    }
    if {[dict get $totals $layer] >= 0.05 * $all} {
      lappend free $layer
    } else {
      lappend held $layer
    }
  }
  set resistance_rows {}
  set resistance_targets {}
  set capacitance_rows {}
  set capacitance_targets {}
  foreach name $members {
    set record [dict get $nets $name]
    set resistance [expr {[dict get $record resistance] - [dict get $record via_resistance]}]
    set capacitance [dict get $record wire_capacitance]
    foreach layer $held {
      set length [expr {[dict exists $record lengths $layer] ? [dict get $record lengths $layer] : 0.0}]
      if {[dict exists $per_micron default $layer]} {
        lassign [dict get $per_micron default $layer] ohms femtofarads
        set resistance [expr {$resistance - $ohms * $length}]
        set capacitance [expr {$capacitance - $femtofarads * $length}]
      }
    }
    set row {}
    foreach layer $free {
      lappend row [expr {[dict exists $record lengths $layer] ? [dict get $record lengths $layer] : 0.0}]
    }
    lappend resistance_rows $row
    lappend resistance_targets $resistance
    lappend capacitance_rows [concat $row [tcl::mathop::+ 0 {*}[dict values [dict get $record vias]]]]
    lappend capacitance_targets $capacitance
  }
  if {[llength $members] < [llength $free] + 3} {
    error "clock stage delays: [llength $members] nets of rule $rule for [llength $free] layers"
  }
  lassign [least_squares $resistance_rows $resistance_targets] ohms ohms_residual
  lassign [least_squares $capacitance_rows $capacitance_targets] femtofarads capacitance_residual
  foreach layer $free value $ohms capacitance [lrange $femtofarads 0 end-1] {
    dict set per_micron $rule $layer [list $value $capacitance fit]
  }
  foreach layer $held {
    if {[dict exists $per_micron default $layer] && $rule ne "default"} {
      dict set per_micron $rule $layer [concat [lrange [dict get $per_micron default $layer] 0 1] held]
    }
  }
  puts $report "fit of rule $rule over [llength $members] nets, [format %.0f $all] um of wire:"
  puts $report [format "  %-10s %10s %10s %12s %6s" layer length_um ohm_per_um fF_per_um source]
  foreach layer [concat $free $held] {
    set length [format %.0f [dict get $totals $layer]]
    if {[dict exists $per_micron $rule $layer]} {
      lassign [dict get $per_micron $rule $layer] value capacitance source
      puts $report [format "  %-10s %10s %10.4f %12.4f %6s" $layer $length $value $capacitance $source]
    } else {
      puts $report [format "  %-10s %10s %10s %12s %6s" $layer $length - - none]
    }
  }
  puts $report [format "  per via %.3f fF; rms residual %.1f ohm and %.2f fF a net" [lindex $femtofarads end] \
    $ohms_residual $capacitance_residual]
}
puts $report ""

# the extraction rules and the technology's layers, for comparison
# The rules give resistance in kilohms and capacitance in picofarads a micron, at one width a layer.
set rules_text [read [set input [open $rules_file r]]]
close $input
set lef_text [read [set input [open $orfs(TECH_LEF) r]]]
close $input
puts $report "extraction rules and technology at the default width, and at double width where the rule doubles it"
puts $report [format "  %-10s %8s %12s %12s %12s %12s %12s" layer width rules_ohm lef_ohm lef_fF double_ohm double_fF]
foreach {layer number} {Metal2 2 Metal3 3 Metal4 4 Metal5 5 TopMetal1 6} {
  if {![regexp "Metal $number RESOVER 0\\s+DIST count \\d+ width (\\S+)\\s+\\S+ \\S+ \\S+ (\\S+)" $rules_text -> width kilohms]} {
    error "clock stage delays: no resistance of $layer in $rules_file"
  }
  if {![regexp "LAYER $layer\\s.*?\\sWIDTH\\s+(\\S+)\\s+;.*?RPERSQ\\s+(\\S+)\\s+;.*?CPERSQDIST\\s+(\\S+)\\s+;.*?EDGECAPACITANCE\\s+(\\S+)\\s+;.*?END $layer" \
      $lef_text -> lef_width sheet area edge]} {
    error "clock stage delays: no resistance or capacitance of $layer in $orfs(TECH_LEF)"
  }
  puts $report [format "  %-10s %8.2f %12.4f %12.4f %12.4f %12.4f %12.4f" $layer $width [expr {$kilohms * 1000.0}] \
    [expr {$sheet / $lef_width}] [expr {($area * $lef_width + 2.0 * $edge) * 1000.0}] \
    [expr {$sheet / $lef_width / 2.0}] [expr {($area * 2.0 * $lef_width + 2.0 * $edge) * 1000.0}]]
}
puts $report "  (lef capacitance is area and edge to the substrate only, without neighbours)"
puts $report ""

# buffer tables from the slow Liberty
set stdcell_lib [lsearch -inline -glob $orfs(SLOW_LIB_FILES) *sg13g2_stdcell_slow*]
set liberty_text [read [set input [open $stdcell_lib r]]]
close $input
set buffers {}
foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  set start [string first "cell ($cell)" $liberty_text]
  set end [string first "  cell (" $liberty_text [expr {$start + 1}]]
  set body [string range $liberty_text $start $end]
  foreach table {cell_rise rise_transition} {
    set pattern [string map [list TABLE $table] {TABLE \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)}]
    if {$start < 0 || ![regexp $pattern $body -> index_1 index_2 values]} {
      error "clock stage delays: no $table table of $cell in $stdcell_lib"
    }
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
      lappend rows [split [string map {\" "" " " ""} $row] ,]
    }
    dict set buffers $cell $table [list [split [string map {" " ""} $index_1] ,] [split [string map {" " ""} $index_2] ,] $rows]
  }
  if {![regexp {pin \(A\) \{[^\}]*?\n\s*capacitance : ([0-9.eE+-]+);} $body -> capacitance]} {
    error "clock stage delays: no input capacitance of $cell in $stdcell_lib"
  }
  dict set buffers $cell input [expr {$capacitance * 1000.0}]
}

# table lookup as the timer does it, bilinear and extrapolated from the nearest two points
proc bracket {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$value < [lindex $axis [expr {$i + 1}]]} {
      break
    }
  }
  return $i
}

proc lookup {table slew capacitance} {
  lassign $table slews loads values
  set i [bracket $slews $slew]
  set j [bracket $loads $capacitance]
  set x [expr {($slew - [lindex $slews $i]) / ([lindex $slews [expr {$i + 1}]] - [lindex $slews $i])}]
  set y [expr {($capacitance - [lindex $loads $j]) / ([lindex $loads [expr {$j + 1}]] - [lindex $loads $j])}]
  set v00 [lindex $values $i $j]
  set v01 [lindex $values $i [expr {$j + 1}]]
  set v10 [lindex $values [expr {$i + 1}] $j]
  set v11 [lindex $values [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $x) * (1 - $y) * $v00 + (1 - $x) * $y * $v01 + $x * (1 - $y) * $v10 + $x * $y * $v11}]
}

# a driver's ramp through the wire as one pole of the Elmore time constant: the added delay at 50%
# and the slew from 20% to 80% at the far end, in ns
proc ramp_response {slew tau} {
  set ramp [expr {$slew / 0.6}]
  if {$tau < 1e-6} {
    return [list 0.0 $slew]
  }
  set crossings {}
  foreach level {0.2 0.5 0.8} {
    set low 0.0
    set high [expr {$ramp + 30.0 * $tau}]
    for {set step 0} {$step < 60} {incr step} {
      set time [expr {($low + $high) / 2.0}]
      if {$time <= $ramp} {
        set value [expr {($time - $tau * (1.0 - exp(-$time / $tau))) / $ramp}]
      } else {
        set value [expr {1.0 - $tau / $ramp * (exp(-($time - $ramp) / $tau) - exp(-$time / $tau))}]
      }
      if {$value < $level} {
        set low $time
      } else {
        set high $time
      }
    }
    lappend crossings $time
  }
  lassign $crossings t20 t50 t80
  return [list [expr {$t50 - $ramp / 2.0}] [expr {$t80 - $t20}]]
}

# one stage: cell, input slew (ns), via ohms lumped at the driver, wire ohms along the wire, wire and
# load femtofarads; the driver sees the whole capacitance and the load sits at the far end. A net of
# several loads is taken as a star of equal branches, each with its share of resistance and capacitance.
proc stage {cell slew via_ohms line_ohms wire load {branches 1}} {
  set total [expr {($wire + $load) / 1000.0}]
  set cell_delay [lookup [dict get $::buffers $cell cell_rise] $slew $total]
  set driver_slew [lookup [dict get $::buffers $cell rise_transition] $slew $total]
  set branch_wire [expr {double($wire) / $branches}]
  set branch_load [expr {double($load) / $branches}]
  set tau [expr {($via_ohms * ($branch_wire + $branch_load) + $line_ohms * ($branch_wire / 2.0 + $branch_load)) \
    / $branches * 1e-6}]
  lassign [ramp_response $driver_slew $tau] wire_delay far_slew
  return [list [expr {$cell_delay + $wire_delay}] $far_slew $cell_delay $wire_delay $driver_slew]
}

# measured stages: buf_16 at fanout 1, 4 and 8 with every load within the short reach
proc measure_stage {name record} {
  set driver [dict get $record driver]
  set inst [[$driver getInst] getName]
  set input [sta::find_pin $inst/A]
  set output [sta_pin $driver]
  set input_slew [late_slew $input rise]
  set cell_delay [expr {[late_arrival $output rise] - [late_arrival $input rise]}]
  set cell_fall [expr {[late_arrival $output fall] - [late_arrival $input fall]}]
  set wire_delay 0.0
  set far_slew 0.0
  foreach iterm [dict get $record loads] {
    set pin [sta_pin $iterm]
    set wire_delay [expr {max($wire_delay, [late_arrival $pin rise] - [late_arrival $output rise])}]
    set far_slew [expr {max($far_slew, [late_slew $pin rise])}]
  }
  set length [tcl::mathop::+ 0.0 {*}[dict values [dict get $record lengths]]]
  set vias [dict get $record via_resistance]
  set ohms [dict get $record resistance]
  set wire [dict get $record wire_capacitance]
  set load [dict get $record load_capacitance]
  set model [stage [dict get $record cell] $input_slew $vias [expr {$ohms - $vias}] $wire $load \
    [llength [dict get $record loads]]]
  return [list $input_slew $cell_delay $cell_fall [late_slew $output rise] $wire_delay $far_slew $length \
    $wire $load $ohms [lindex $model 0] $model]
}

puts $report "buf_16 stages of fanout 1, 4 and 8 on real nets: those with every load within [format %.0f $short_reach] um, or"
puts $report "  else the three of least reach; delays are rise, A to X and X to the latest load, cell_fall the falling"
puts $report "  A to X delay, reach the farthest load from the driver; model is the stage model below on the net's own"
puts $report "  resistance and capacitance"
puts $report [format "  %-44s %-11s %3s %6s %8s %8s %8s %8s %8s %8s %7s %7s %7s %6s %7s" net loads fo reach slew_in cell \
  cell_fall slew_out wire slew_far wire_um wire_fF load_fF ohm model]
foreach fanout {1 4 8} {
  foreach kind {sg13g2_buf_16 sink} {
    set found {}
    dict for {name record} $nets {
      if {[dict get $record cell] eq "sg13g2_buf_16" && [dict get $record kinds] eq [list $kind $fanout]} {
        lappend found [list $name [dict get $record reach]]
      }
    }
    set found [lsort -real -index 1 $found]
    set within 0
    foreach item $found {
      if {[lindex $item 1] <= $short_reach} {
        incr within
      }
    }
    set label [expr {$kind eq "sink" ? "clock sinks" : "buf_16"}]
    foreach item [lrange $found 0 2] {
      set name [lindex $item 0]
      lassign [measure_stage $name [dict get $nets $name]] input_slew cell_delay cell_fall output_slew wire_delay far_slew \
        length wire load ohms model
      puts $report [format "  %-44s %-11s %3d %6.1f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %7.1f %7.1f %7.1f %6.0f %7.4f" \
        [string range $name 0 43] $label $fanout [lindex $item 1] $input_slew $cell_delay $cell_fall $output_slew \
        $wire_delay $far_slew $length $wire $load $ohms $model]
    }
    puts $report "  fanout $fanout of $label: [llength $found] nets, $within within [format %.0f $short_reach] um"
  }
}
puts $report ""

# short wire a load, from the real buf_16 nets of one buf_16 load within the short reach
set short_count 0
set short_wire 0.0
set short_ohms 0.0
dict for {name record} $nets {
  if {[dict get $record cell] eq "sg13g2_buf_16" && [dict get $record kinds] eq [list sg13g2_buf_16 1] \
      && [dict get $record reach] <= $short_reach} {
    incr short_count
    set short_wire [expr {$short_wire + [dict get $record wire_capacitance]}]
    set short_ohms [expr {$short_ohms + [dict get $record resistance]}]
    set short_source $name
  }
}
if {$short_count == 0} {
  error "clock stage delays: no buf_16 net of one buf_16 load within $short_reach um"
}
set short_wire [expr {$short_wire / $short_count}]
set short_ohms [expr {$short_ohms / $short_count}]
puts $report [format "short wire a load: %.2f fF and %.0f ohm, the mean of %d buf_16 nets of one buf_16 load within %.0f um" \
  $short_wire $short_ohms $short_count $short_reach]
puts $report ""

# long nets: the rule's nets, driven by buf_16
puts $report "long buf_16 nets, measured by the timer against the stage model"
puts $report "  ruled is the share of the wire that the router drew under a non-default rule"
puts $report [format "  %-34s %-12s %6s %5s %7s %7s %8s %8s %8s %8s %8s %8s %8s %8s" net rule ruled loads M5_um TM1_um other_um \
  slew_in cell wire slew_far model_cell model_wire model_slew]
set long_errors {}
set slew_errors {}
dict for {name record} $nets {
  if {[dict get $record cell] ne "sg13g2_buf_16"} {
    continue
  }
  set lengths [dict get $record lengths]
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  if {[dict get $record rule] eq "default" && $total < 400.0} {
    continue
  }
  set metal5 [expr {[dict exists $lengths Metal5] ? [dict get $lengths Metal5] : 0.0}]
  set topmetal1 [expr {[dict exists $lengths TopMetal1] ? [dict get $lengths TopMetal1] : 0.0}]
  lassign [measure_stage $name $record] input_slew cell_delay cell_fall output_slew wire_delay far_slew length wire load \
    ohms model stage
  lassign $stage model far model_cell model_wire
  puts $report [format "  %-34s %-12s %5.0f%% %5d %7.0f %7.0f %8.0f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f" \
    [string range $name 0 33] [dict get $record rule] [expr {$total > 0.0 ? 100.0 * [dict get $record ruled] / $total : 0.0}] \
    [llength [dict get $record loads]] $metal5 $topmetal1 \
    [expr {$total - $metal5 - $topmetal1}] $input_slew $cell_delay $wire_delay $far_slew $model_cell $model_wire $far]
  if {[llength [dict get $record loads]] == 1} {
    lappend long_errors [expr {$model_cell + $model_wire - $cell_delay - $wire_delay}]
    lappend slew_errors [expr {$far - $far_slew}]
  }
}
if {[llength $long_errors] > 0} {
  puts $report [format "  model less timer, cell and wire together: mean %+.4f ns, from %+.4f to %+.4f ns over %d nets of one load" \
    [expr {[tcl::mathop::+ {*}$long_errors] / [llength $long_errors]}] [tcl::mathfunc::min {*}$long_errors] \
    [tcl::mathfunc::max {*}$long_errors] [llength $long_errors]]
  puts $report [format "  model less timer, slew at the load: mean %+.4f ns, from %+.4f to %+.4f ns" \
    [expr {[tcl::mathop::+ {*}$slew_errors] / [llength $slew_errors]}] [tcl::mathfunc::min {*}$slew_errors] \
    [tcl::mathfunc::max {*}$slew_errors]]
}
puts $report ""
# measured leaf nets and sinks: nets of six to eight clock sinks, any driver
set leaf_count 0
set leaf_wire 0.0
set leaf_ohms 0.0
set leaf_vias 0.0
set leaf_reach 0.0
set sink_count 0
set sink_capacitance 0.0
dict for {name record} $nets {
  set kinds [dict get $record kinds]
  if {[dict size $kinds] != 1 || ![dict exists $kinds sink]} {
    continue
  }
  set loads [dict get $record loads]
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr sink_count
      set sink_capacitance [expr {$sink_capacitance + [pin_capacitance $iterm]}]
    }
  }
  if {[llength $loads] >= 6 && [llength $loads] <= $fanout_limit} {
    incr leaf_count
    set leaf_wire [expr {$leaf_wire + [dict get $record wire_capacitance]}]
    set leaf_ohms [expr {$leaf_ohms + [dict get $record resistance] - [dict get $record via_resistance]}]
    set leaf_vias [expr {$leaf_vias + [dict get $record via_resistance]}]
    set leaf_reach [expr {$leaf_reach + [dict get $record reach]}]
  }
}
if {$leaf_count == 0 || $sink_count == 0} {
  error "clock stage delays: no leaf nets of six to eight sinks"
}
set sink_capacitance [expr {$sink_capacitance / $sink_count}]
set leaf_wire [expr {$leaf_wire / $leaf_count}]
set leaf_ohms [expr {$leaf_ohms / $leaf_count}]
set leaf_vias [expr {$leaf_vias / $leaf_count}]
set leaf_reach [expr {$leaf_reach / $leaf_count}]
puts $report [format "leaf nets of 6 to 8 sinks: %d, mean wire %.1f fF, wire %.0f ohm, vias %.0f ohm, farthest sink %.1f um" \
  $leaf_count $leaf_wire $leaf_ohms $leaf_vias $leaf_reach]
puts $report [format "flop clock pins on clock nets: %d, mean %.2f fF" $sink_count $sink_capacitance]

# branch stubs: eight loads of short wire
set stub_wire [expr {$fanout_limit * $short_wire}]
set stub_ohms [expr {$fanout_limit * $short_ohms}]
puts $report [format "branch stubs: %.1f fF and %.0f ohm, eight loads of short wire" $stub_wire $stub_ohms]
foreach cell [dict keys $buffers] {
  puts $report [format "%s input %.2f fF" $cell [dict get $buffers $cell input]]
}
puts $report ""

# wire classes for the model
# A buffer reaches the wire through a stack of single cuts from Metal1, which is lumped at the driver.
proc stack_ohms {layer} {
  set ohms 0.0
  foreach {cut top} {Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    set ohms [expr {$ohms + [dict get $::cut_ohms $cut]}]
    if {$top eq $layer} {
      return $ohms
    }
  }
  error "clock stage delays: no via stack to $layer"
}

set classes {}
foreach {layer rule} {Metal5 default Metal5 clock_trunk TopMetal1 default TopMetal1 clock_trunk} {
  if {![dict exists $per_micron $rule $layer] || [lindex [dict get $per_micron $rule $layer] 2] ne "fit"} {
    puts $report "no fitted figure for $layer under rule $rule; it is left out of the model"
    continue
  }
  lassign [dict get $per_micron $rule $layer] ohms femtofarads
  dict set classes "$layer $rule" [list $ohms $femtofarads [stack_ohms $layer]]
}

# steady slew of a chain of equal stages, from the slew limit
proc chain_stage {cell layer_class length load} {
  lassign $layer_class ohms femtofarads stack
  set slew $::slew_limit
  for {set round 0} {$round < 20} {incr round} {
    set figures [stage $cell $slew $stack [expr {$ohms * $length}] [expr {$femtofarads * $length}] $load]
    set slew [lindex $figures 1]
  }
  return $figures
}

puts $report "wire driven by buf_16 into one buf_16, model on the fitted figures (rise, input slew 60 ps)"
puts $report [format "  %-22s %9s %9s %8s %9s %9s %9s %9s %9s" class ohm_per_um fF_per_um stack_ohm bare_ns with_100um \
  per_100um driver wire]
set buf16_input [dict get $buffers sg13g2_buf_16 input]
dict for {name layer_class} $classes {
  lassign $layer_class ohms femtofarads stack
  lassign [stage sg13g2_buf_16 0.060 $stack 0.0 0.0 $buf16_input] bare bare_slew bare_cell bare_wire
  lassign [stage sg13g2_buf_16 0.060 $stack [expr {$ohms * 100.0}] [expr {$femtofarads * 100.0}] $buf16_input] \
    wired wired_slew wired_cell wired_wire
  puts $report [format "  %-22s %9.4f %9.4f %8.0f %9.4f %9.4f %9.4f %9.4f %9.4f" $name $ohms $femtofarads $stack $bare $wired \
    [expr {$wired - $bare}] [expr {$wired_cell - $bare_cell}] [expr {$wired_wire - $bare_wire}]]
}
puts $report ""

# repeater spacing: least delay a micron, and the longest wire within the slew limit, in a chain
puts $report "repeater spacing in a chain of equal stages, steady slew, buf_16 into one buf_16 or eight"
puts $report [format "  %-22s %-8s %10s %10s %12s %10s %10s %10s %10s" class end best_um ns_per_100 slew_at_best reach_um \
  delay_at_reach unlimited_um unlimited_per_100]
puts $report "  best is the least delay a micron within the slew limit, unlimited the same without it"
set spacing {}
dict for {name layer_class} $classes {
  foreach {end load} [list "one" $buf16_input "eight" [expr {8 * $buf16_input + $stub_wire}]] {
    set best ""
    set reach ""
    set unlimited ""
    for {set length 20.0} {$length <= 5000.0} {set length [expr {$length + 10.0}]} {
      lassign [chain_stage sg13g2_buf_16 $layer_class $length $load] delay slew
      if {$unlimited eq "" || $delay / $length < [lindex $unlimited 1]} {
        set unlimited [list $length [expr {$delay / $length}]]
      }
      if {$slew <= $slew_limit} {
        set reach [list $length $delay]
        set rate [expr {$delay / $length}]
        if {$best eq "" || $rate < [lindex $best 1]} {
          set best [list $length $rate $slew]
        }
      }
    }
    if {$best eq ""} {
      error "clock stage delays: no spacing of $name within the slew limit"
    }
    dict set spacing $name $end [list [lindex $best 0] [lindex $reach 0]]
    puts $report [format "  %-22s %-8s %10.0f %10.4f %12.4f %10.0f %10.4f %10.0f %10.4f" $name $end [lindex $best 0] \
      [expr {[lindex $best 1] * 100.0}] [lindex $best 2] [lindex $reach 0] [lindex $reach 1] [lindex $unlimited 0] \
      [expr {[lindex $unlimited 1] * 100.0}]]
  }
}
puts $report ""

# the group tree from the core centre to a sink at the tree distance
# Fanout levels follow from the sink count. On the path the tap buffer drives its children on a
# short stub, each further level ends its segment at eight buffer inputs and their stubs, and the
# leaf drives its sinks on a measured leaf net; repeaters of one load fill the rest, and the segments
# share the distance less the leaf's reach equally.
set levels [expr {int(ceil(log($tree_sinks) / log($fanout_limit) - 1e-9))}]
set tap_fanout [expr {int(ceil(double($tree_sinks) / $fanout_limit ** ($levels - 1)))}]
puts $report [format "group tree: %d sinks at fanout %d need %d buffer levels (%d at the tap, then %d); path %.0f um" \
  $tree_sinks $fanout_limit $levels $tap_fanout $fanout_limit $tree_distance]

proc tree_path {layer_class segments repeater leaf tap_slew} {
  lassign $layer_class ohms femtofarads stack
  set distance [expr {$::tree_distance - $::leaf_reach}]
  set length [expr {$distance / $segments}]
  set branches [expr {$::levels - 2}]
  set leaf_input [dict get $::buffers $leaf input]
  set repeater_input [dict get $::buffers $repeater input]
  set stages [list [list sg13g2_buf_16 0.0 $::stub_ohms $::stub_wire [expr {$::tap_fanout * $repeater_input}] \
    $::tap_fanout]]
  for {set segment 0} {$segment < $segments} {incr segment} {
    set branch_index [expr {$segment - ($segments - $branches)}]
    if {$branch_index < 0} {
      set load $repeater_input
    } elseif {$branch_index < $branches - 1} {
      set load [expr {$::fanout_limit * $repeater_input + $::stub_wire}]
    } else {
      set load [expr {$::fanout_limit * $leaf_input + $::stub_wire}]
    }
    lappend stages [list $repeater $stack [expr {$ohms * $length}] [expr {$femtofarads * $length}] $load]
  }
  lappend stages [list $leaf $::leaf_vias $::leaf_ohms $::leaf_wire [expr {$::fanout_limit * $::sink_capacitance}] \
    $::fanout_limit]
  set slew $tap_slew
  set delay 0.0
  set worst 0.0
  foreach item $stages {
    lassign [stage {*}[linsert $item 1 $slew]] stage_delay slew
    set delay [expr {$delay + $stage_delay}]
    set worst [expr {max($worst, $slew)}]
  }
  return [list $delay $worst $length [llength $stages]]
}

# trunk ends: the tap buffers at the core centre, their input slew, and the group trees below them
source flow/clock_network.tcl
set ::clock_root_nets [clock_roots]
set taps {}
foreach {group root} [lrange $::clock_root_nets 0 7] {
  set pattern "(^|/)clock_trunk_end_[string tolower $group]\\d*\$"
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock stage delays: [llength $found] trunk end buffers of $group"
  }
  dict set taps $group [lindex $found 0]
}
set tap_slew 0.0
dict for {group inst} $taps {
  set tap_slew [expr {max($tap_slew, [late_slew [sta::find_pin [$inst getName]/A] rise])}]
}
puts $report [format "tap input slew, worst of the four trunk ends: %.4f ns" $tap_slew]
puts $report ""

puts $report "least delay from the tap input to a sink at [format %.0f $tree_distance] um, by wire class and segment count"
puts $report [format "  %-22s %-13s %-13s %8s %8s %8s %8s %s" class repeater leaf segments levels spacing delay_ns slew_ns]
set best_paths {}
dict for {name layer_class} $classes {
  set best ""
  foreach repeater {sg13g2_buf_8 sg13g2_buf_16} {
    foreach leaf {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      for {set segments [expr {$levels - 2}]} {$segments <= 24} {incr segments} {
        lassign [tree_path $layer_class $segments $repeater $leaf $tap_slew] delay worst length count
        if {$worst > $slew_limit} {
          continue
        }
        if {$best eq "" || $delay < [lindex $best 0]} {
          set best [list $delay $worst $length $count $segments $repeater $leaf]
        }
      }
    }
  }
  if {$best eq ""} {
    puts $report [format "  %-22s no path within the slew limit" $name]
    continue
  }
  lassign $best delay worst length count segments repeater leaf
  dict set best_paths $name $best
  foreach offset {-2 -1 0 1 2 4} {
    set trial [expr {$segments + $offset}]
    if {$trial < $levels - 2} {
      continue
    }
    lassign [tree_path $layer_class $trial $repeater $leaf $tap_slew] delay worst length count
    puts $report [format "  %-22s %-13s %-13s %8d %8d %8.0f %8.4f %.4f%s%s" $name $repeater $leaf $trial $count $length $delay \
      $worst [expr {$worst > $slew_limit ? " over the limit" : ""}] [expr {$offset == 0 ? " least" : ""}]]
  }
}
puts $report ""

# the current tree's spacing in the same model, buf_16 repeaters and leaves on Metal5
puts $report "the same path with repeaters every [format %.0f $current_spacing] um (buf_16, Metal5 default)"
set current_segments [expr {int(round(($tree_distance - $leaf_reach) / $current_spacing))}]
foreach leaf {sg13g2_buf_8 sg13g2_buf_16} {
  lassign [tree_path [dict get $classes "Metal5 default"] $current_segments sg13g2_buf_16 $leaf $tap_slew] delay worst length count
  puts $report [format "  leaf %-13s %d segments of %.0f um, %d levels: %.4f ns, worst slew %.4f ns" $leaf $current_segments $length \
    $count $delay $worst]
}
puts $report ""

# the routed tree: the sink farthest from each tap, and the latest, traced back to the tap
proc trace_to {iterm stop nets} {
  set cells {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock stage delays: undriven clock net [[$iterm getNet] getName]"
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {$inst eq $stop} {
      return [lreverse $cells]
    }
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [lsearch -exact $nets [$input getNet]] >= 0} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      error "clock stage delays: no clock input on [$inst getName]"
    }
    set iterm $next
  }
  error "clock stage delays: no tap above [[$iterm getInst] getName]"
}

puts $report "routed group trees, from the tap input (trunk end A) to the sink, rising edge"
puts $report [format "  %-6s %-8s %8s %10s %8s %8s %s" group sink distance delay_ns levels slew_ns "cells on the path"]
dict for {group tap} $taps {
  set tap_input [sta::find_pin [$tap getName]/A]
  set start [late_arrival $tap_input rise]
  lassign [clock_network [[$tap findITerm X] getNet]] tree_nets sinks
  set tap_nets [concat [list [[$tap findITerm A] getNet]] $tree_nets]
  set tap_centre [centre [$tap findITerm X]]
  set farthest ""
  set latest ""
  foreach iterm $sinks {
    set distance [manhattan $tap_centre [centre $iterm]]
    set arrival [expr {[late_arrival [sta_pin $iterm] rise] - $start}]
    if {$farthest eq "" || $distance > [lindex $farthest 1]} {
      set farthest [list $iterm $distance $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 2]} {
      set latest [list $iterm $distance $arrival]
    }
  }
  foreach {label item} [list farthest $farthest latest $latest] {
    lassign $item iterm distance arrival
    set cells [trace_to $iterm $tap $tap_nets]
    set counts {}
    foreach inst $cells {
      dict incr counts [[$inst getMaster] getName]
    }
    puts $report [format "  %-6s %-8s %8.0f %10.4f %8d %8.4f %s" $group $label $distance $arrival [llength $cells] \
      [late_slew [sta_pin $iterm] rise] $counts]
  }
}
puts $report ""

# probes: a buf_16 beside a real short stage, driving buf_16 inputs or flop clock pins on a net whose
# wire is set to the short wire of its loads; they come last, since each adds a load to a real net,
# and each is removed before the next
set source [dict get $nets $short_source]
set source_net [[[[dict get $source driver] getInst] findITerm A] getNet]
set sink_masters {}
dict for {name record} $nets {
  foreach iterm [dict get $record loads] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [get_property [sta_pin $iterm] is_register_clock]} {
      dict lappend sink_masters [$master getName] [[$iterm getMTerm] getName]
    }
  }
}
set flop ""
dict for {master pins} $sink_masters {
  if {$flop eq "" || [llength $pins] > [llength [dict get $sink_masters $flop]]} {
    set flop $master
  }
}
set flop_pin [lindex [dict get $sink_masters $flop] 0]
puts $report "probes on the input net of $short_source, wire [format %.2f $short_wire] fF a load set on the net"
puts $report [format "  %-28s %3s %8s %8s %8s %8s %8s %8s" loads fo wire_fF load_fF slew_in cell cell_fall slew_out]
set database [ord::get_db]
foreach {fanout master pin} [list 1 sg13g2_buf_16 A 4 sg13g2_buf_16 A 8 sg13g2_buf_16 A 4 $flop $flop_pin 8 $flop $flop_pin] {
  set tag probe_${fanout}_$master
  set driver [odb::dbInst_create $block [$database findMaster sg13g2_buf_16] ${tag}_driver]
  [$driver findITerm A] connect $source_net
  set net [odb::dbNet_create $block ${tag}_net]
  [$driver findITerm X] connect $net
  set load 0.0
  set probe_loads {}
  for {set index 0} {$index < $fanout} {incr index} {
    set inst [odb::dbInst_create $block [$database findMaster $master] ${tag}_load_$index]
    [$inst findITerm $pin] connect $net
    set load [expr {$load + [pin_capacitance [$inst findITerm $pin]]}]
    lappend probe_loads $inst
  }
  set wire [expr {$fanout * $short_wire}]
  set_load [expr {$wire / 1000.0}] [get_nets ${tag}_net]
  sta::find_timing_cmd 1
  set input [sta::find_pin ${tag}_driver/A]
  set output [sta::find_pin ${tag}_driver/X]
  puts $report [format "  %-28s %3d %8.2f %8.2f %8.4f %8.4f %8.4f %8.4f" $master/$pin $fanout $wire $load \
    [late_slew $input rise] [expr {[late_arrival $output rise] - [late_arrival $input rise]}] \
    [expr {[late_arrival $output fall] - [late_arrival $input fall]}] [late_slew $output rise]]
  foreach inst [concat $probe_loads [list $driver]] {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
close $report

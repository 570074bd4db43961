# capture registers at the macro outputs
# Every macro output is registered with no logic after the macro but the register's own hold mux, and the
# input chip buffers leave 1.9 ns for it at the slow corner. The placer pulled such registers toward
# their loads, 1.3 mm from the pins in one case, so each register and its mux cells move beside the
# output pin that feeds them before legalizing.

proc macro_output_cone {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    if {[$master isSequential]} {
      lappend cells $inst
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      set below [$output getNet]
      if {[$output isOutputSignal] && $below ne "NULL" && [llength [$below getITerms]] <= 3} {
        set cone [macro_output_cone $below [expr {$depth - 1}]]
        if {[llength $cone] > 0} {
          lappend cells $inst {*}$cone
        }
      }
    }
  }
  return $cells
}

proc pull_macro_registers {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($distance * $dbu)}]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $step}]
      } else {
        set y [expr {[$box yMax] + $step}]
      }
      foreach inst [lsort -unique [macro_output_cone $net 2]] {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "macro registers: $moved cells moved beside the macro output pins"
}

source flow/load.tcl
source flow/clock_network.tcl
source flow/eco_common.tcl

# every mode at both corners on the routed extraction, as the sign-off times them
open_scenes route route

routing_settings
report_scenes $report_dir/eco_scenes_before.txt route

# ECO_REPAIR=off passes the routed database on unchanged, for debugging only
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "on"}]
if {$repair eq "off"} {
  puts "eco: repair left off"
  file copy -force $db_dir/route.odb $db_dir/eco.odb
  foreach corner {slow fast} {
    file copy -force $db_dir/route_$corner.spef $db_dir/eco_$corner.spef
  }
  exit 0
}

set masters [record_masters]

# drivers of slow nets on the paths under a setup margin get a buffer beside them for all their loads
# The kit's nand3_1, nand4_1 and a221oi_1 have no larger size, and one of them driving a long wire takes
# 1.5 to 2.5 ns of transition at the slow corner, which the setup repair neither sizes nor buffers. The
# worst func path of trial 0 passed three such nets.
proc buffer_slow_drivers {bar margin prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set drivers {}
  foreach mode $::timing_modes {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin -scenes [sta::find_scene ${mode}_slow]]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $bar} {
          dict set drivers [get_full_name $pin] 1
        }
      }
    }
  }
  set count 0
  dict for {pin_name flag} $drivers {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set db_net [$iterm getNet]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [pin_centre $iterm] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}

# small buffers on the paths under a bar get the drive of sg13g2_buf_4
# The repair of placement and synthesis leaves fanout trees of sg13g2_buf_1 and sg13g2_buf_2 in series
# behind single registers. On trial 3 of the power recovery the worst func path after the electrical
# stage (+0.085 ns) ran from lane 2's sample register through a buf_2 and two buf_1, each driving eight
# loads at 0.4 to 0.58 ns of transition and taking 0.55 to 0.64 ns, 1.8 ns of a 7.4 ns path, and the
# setup repair left them. Their inputs take a few femtofarads more, against 60 to 120 fF on the nets
# that drive them.
proc size_path_buffers {bar} {
  set names {}
  foreach mode $::timing_modes {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $bar -scenes [sta::find_scene ${mode}_slow]]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2} && ![$inst isDoNotTouch] \
          && $net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
          dict set names [$inst getName] 1
        }
      }
    }
  }
  foreach name [dict keys $names] {
    replace_cell $name sg13g2_buf_4
  }
  return [dict size $names]
}

# clock pins whose slew at the slow corner is over the bar get a buffer beside them
# The sign-off's clock pin slew limit is 150 ps at the typical corner. On the first ECO's layout the
# flow's slow-corner extraction read 0.466 ns on a capture register's clock pin where the sign-off read
# 0.386 ns at the typical corner, on the same clock net, which the ECO had left alone: 1.2 times, so the
# bar here is 0.18 ns at the slow corner.
proc buffer_far_clock_sinks {bar} {
  set block [ord::get_db_block]
  set groups {}
  foreach {name root} $::clock_root_nets {
    lassign [clock_network $root] nets sinks
    foreach iterm $sinks {
      set net [$iterm getNet]
      if {[$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $pin_name]
      if {[llength $pin] != 1} {
        error "clock sink buffers: no pin $pin_name"
      }
      if {[get_property $pin slew_max] > $bar} {
        dict lappend groups [$net getName] $iterm
      }
    }
  }
  set count 0
  dict for {net_name iterms} $groups {
    set xs 0
    set ys 0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set n [llength $iterms]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {$xs / $n / double($dbu)}] [expr {$ys / $n / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins -location $location \
      -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count
    puts "clock sink buffers: $n pins of $net_name at $location"
    incr count
  }
  return $count
}

# buffers ahead of the early clock branches that flow/clock_skew.tcl listed, each beside the pin it drives
# An sg13g2_buf_4 there drives one input over a short wire, so the net above keeps its wire and load.
proc buffer_early_branches {file_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $file_name]
  set lines [split [read $handle] "\n"]
  close $handle
  if {![string match "buffers *" [lindex $lines end-1]]} {
    error "clock skew: $file_name has no closing count"
  }
  set added 0
  foreach line $lines {
    if {[lindex $line 0] ne "pin"} {
      continue
    }
    lassign $line - inst_name pin_name - count
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "clock skew: no pin $inst_name/$pin_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [$inst getLocation] x y
      set inserted [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $inst_name/$pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_skew_buffer -net_name clock_skew_net]
      set buffer [$block findInst [get_full_name $inserted]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr added
    }
  }
  if {$added != [lindex [lindex $lines end-1] 1]} {
    error "clock skew: $added buffers inserted where $file_name lists [lindex [lindex $lines end-1] 1]"
  }
  return $added
}

# edits from here on are routed again by the incremental global route
global_route -start_incremental
set ::clock_root_nets [clock_roots]
set skew_buffers [buffer_early_branches $report_dir/eco_clock_skew.txt]
puts "eco: $skew_buffers clock buffers ahead of early branches"
set sink_buffers [buffer_far_clock_sinks 0.18]
puts "eco: $sink_buffers clock sink buffers"

# the clock network stays as built and routed, apart from the sink buffers above
set clock_nets [keep_clock_network]
puts "eco: $clock_nets clock nets and their drivers kept"
save_ndr_guides

# slew, capacitance and fanout on the extracted wires, then hold in every mode, then setup, by buffers
# and sizing only
# Buffer removal is left out of the setup repair, since it crashes in the resizer with several modes loaded.
# The hold margin of 0.1 ns covers the rerouted wires: with 0.03 ns a first ECO read 0.033 ns on its
# estimate and -0.067 ns after the route.
repair_design -max_wire_length 800
set design_buffers [widen_repair_buffers $masters]
puts "eco: $design_buffers buffers of the design repair set to sg13g2_buf_4"
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
# Both take the paths within 0.05 ns of the setup margin, since the route after the repair reads tens of
# ps apart: on the trial 3 layout with the buffer sizing below, the worst path after the ECO (+0.090 ns)
# passed a nand2_1 and an a22oi_1 at 1.2 to 1.3 ns of transition that the slow-driver step had not taken.
set slow_drivers [buffer_slow_drivers 0.8 [expr {$setup_margin + 0.05}] slow_driver_buffer]
puts "eco: $slow_drivers drivers of slow nets on paths within 0.05 ns of the setup margin got a buffer beside them"
# The sizing takes the paths within 0.2 ns of the margin: on the trial 3 layout, with a bar 0.05 ns over
# the margin, the worst path after the ECO (+0.083 ns) still passed five buf_1 in a lane's multiplier
# input that had stood over the bar before the ECO.
set sized_buffers [size_path_buffers [expr {$setup_margin + 0.2}]]
puts "eco: $sized_buffers buffers on paths within 0.2 ns of the setup margin set to sg13g2_buf_4"
# Setup is repaired to 0.1 ns, since later extractions read tens of ps apart and release 1.1 met only +0.008 ns.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
report_scenes $report_dir/eco_scenes_repaired.txt eco-estimate

lassign [legalize_and_route $masters $report_dir/eco] cells nets violations antennas rounds

write_db $db_dir/eco.odb
set report [open $report_dir/eco_summary.txt w]
puts $report "cells changed $cells"
puts $report "nets rerouted $nets"
puts $report "router violations $violations"
puts $report "antenna violations $antennas, after $rounds rounds of repair"
close $report

extract_corners $db_dir eco

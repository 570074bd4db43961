source flow/load.tcl
source flow/clock_network.tcl
source flow/eco_common.tcl

# The last round of the electrical stage, on the stage's routed layout and its new extraction. The
# stage's buffers beside the drivers move the long wire from the driver's net to the buffer's, which its
# own hold repair, timed on the extraction from before its edits, cannot see, and its route can take a
# load pin over its slew limit again. Here every mode and corner is timed on the extraction of the routed
# result; a load pin over its slew limit whose driver is within its own gets a buffer beside it, setup
# and hold under the margins of the ECO rounds are repaired to them, and the new cells are legalized and
# routed as in the stage. With no miss the layout and its extraction stay as they are. The stage runs it
# twice (ECO_LAST_ROUND 1 and 2), since a round's own route can leave a new miss.
# Setup counts as a miss too: on a trial of the spare pool the stage's design repair put a buffer on a
# flop output of 0.237 pF, and the buffer's own net of eight loads came out at 0.210 pF once routed, so
# func setup read +0.172 ns on the stage's estimate and -0.147 ns on the extraction.
set round_number $::env(ECO_LAST_ROUND)
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "off"} {
  puts "electrical last round $round_number: repair left off"
  exit 0
}
open_scenes electrical electrical

routing_settings
report_scenes $report_dir/electrical_last${round_number}_before.txt electrical

set worst_hold 1e9
set worst_setup 1e9
foreach mode $timing_modes {
  foreach corner {slow fast} {
    set worst_hold [expr {min($worst_hold, [scene_slack $mode $corner min])}]
    set worst_setup [expr {min($worst_setup, [scene_slack $mode $corner max])}]
  }
}
set slew_count [llength [slew_misses]]
set report [open $report_dir/electrical_last${round_number}_summary.txt w]
puts $report [format "before the round: worst setup %.3f ns and hold %.3f ns against the %.3f and %.3f ns margins, %d slew misses" \
  $worst_setup $worst_hold $setup_margin $hold_margin $slew_count]
if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && $slew_count == 0} {
  puts $report "no setup, hold or slew miss: layout and extraction kept"
  close $report
  puts "electrical last round $round_number: no setup, hold or slew miss, layout kept"
  exit 0
}

set masters [record_masters]
global_route -start_incremental
keep_clock_network
save_ndr_guides
set pin_buffers [buffer_load_pins last${round_number}_slew]
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
report_scenes $report_dir/electrical_last${round_number}_repaired.txt electrical-last-estimate
lassign [legalize_and_route $masters $report_dir/electrical_last$round_number] cells nets violations antennas rounds
write_db $db_dir/electrical.odb
puts $report "load pins buffered $pin_buffers"
puts $report "cells changed $cells"
puts $report "nets rerouted $nets"
puts $report "router violations $violations"
puts $report "antenna violations $antennas, after $rounds rounds of repair"
close $report

extract_corners $db_dir electrical

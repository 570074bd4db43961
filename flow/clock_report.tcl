source flow/load.tcl
source flow/clock_network.tcl

set stage $::env(CLOCK_REPORT_STAGE)
set db $::env(CLOCK_REPORT_DB)
set modes {func shift}
set corners {slow fast}

# one session per mode and corner, since the latest path over several loaded together mixes them
if {[info exists ::env(CLOCK_REPORT_SESSION)]} {
  lassign [split $::env(CLOCK_REPORT_SESSION) :] mode corner
  read_db $db
  foreach lib $orfs([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc constraints/demod_chip_$mode.sdc
  time_spare_gates
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  info default corner_rc scenes scales
  corner_rc [list [sta::cmd_scene] [dict get $scales $corner]]

  # the clock tree stage leaves guides on the trunk nets alone, which carry a non-default rule
  set parasitics placement
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" && [llength [$net getGuides]] > 0} {
      set parasitics global_routing
      break
    }
  }
  estimate_parasitics -$parasitics

  set ::clock_root_nets [clock_roots]
  report_clock_parts $report_dir/${stage}_clock_parts_${mode}_$corner.txt \
    "stage $stage, mode $mode, $corner corner, parasitics estimated from [string map {_ " "} $parasitics]"
  exit 0
}

set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions $mode:$corner
  }
}
set jobs [sta::thread_count]
while {[llength $sessions] > 0} {
  set running {}
  foreach session [lrange $sessions 0 [expr {$jobs - 1}]] {
    set ::env(CLOCK_REPORT_SESSION) $session
    set log $report_dir/${stage}_clock_parts_[string map {: _} $session].log
    lappend running $session [open "|openroad -no_init -no_splash -threads 1 -exit [info script] >& $log" w]
  }
  unset ::env(CLOCK_REPORT_SESSION)
  set failed {}
  foreach {session channel} $running {
    if {[catch {close $channel}]} {
      set log [open $report_dir/${stage}_clock_parts_[string map {: _} $session].log]
      set last [lindex [lsearch -all -inline [split [read $log] "\n"] Error:*] end]
      close $log
      lappend failed "$session ($last)"
    }
  }
  if {[llength $failed] > 0} {
    error "clock parts: sessions stopped: [join $failed {, }]; logs in $report_dir"
  }
  set sessions [lrange $sessions $jobs end]
}

# one report per mode, a table per corner
foreach mode $modes {
  set report [open $report_dir/${stage}_clock_parts_$mode.txt w]
  foreach corner $corners {
    set name $report_dir/${stage}_clock_parts_${mode}_$corner
    set part [open $name.txt]
    puts $report [read $part]
    close $part
    file delete $name.txt $name.log
  }
  close $report
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "POWER ESTIMATE FAIL: $message"
  exit 1
}

foreach name {FLOW_HOME PDK_ROOT FLOW_BUILD FLOW_VIEWS POWER_DB POWER_SAIF POWER_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(POWER_DB)
set saif $::env(POWER_SAIF)
set work_dir $::env(POWER_WORK)
set parasitics [setting POWER_PARASITICS global_route]
set spef [setting POWER_SPEF ""]
set scope [setting POWER_SCOPE demod_chip_tb/dut]
set sdc [setting POWER_SDC constraints/demod_chip_func.sdc]
foreach path [list $database $saif $sdc $::env(FLOW_VIEWS)] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
if {$parasitics ni {global_route placement spef}} {
  fail "POWER_PARASITICS is $parasitics, not global_route, placement or spef"
}
if {$parasitics eq "spef" && ![file exists $spef]} {
  fail "the SPEF '$spef' is missing"
}
set session [open $work_dir/session.txt w]

proc note {key value} {
  puts "$key: $value"
  puts $::session "$key: $value"
  flush $::session
}

# flow settings and the fitted wire values of corner_rc
source flow/load.tcl

# typical views
read_db $database
set block [ord::get_db_block]
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach lib $orfs(SLOW_LIB_FILES) {
  if {[regexp {^(.*/RM_IHPSG13_\w+)_slow_1p08V_125C\.lib$} $lib -> stem]} {
    lappend libraries ${stem}_typ_1p20V_25C.lib
  }
}
foreach lib $libraries {
  if {![file exists $lib]} {
    fail "$lib is missing"
  }
  read_liberty $lib
}
note libraries $libraries

# every macro needs its typical view, or its power is silently zero
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $masters] {
  if {[get_lib_cells -quiet */$master] eq ""} {
    fail "no typical Liberty cell for the macro $master"
  }
}

# functional constraints, with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc

# parasitics
# The global route database keeps its guides, which estimate_parasitics reads. read_guides would load
# the guide file in a form that gives no parasitics, and leaves thousands of drivers part annotated.
if {$parasitics eq "spef"} {
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef stopped: $message"
  }
  note parasitics "spef $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  corner_rc [list [sta::cmd_scene] 1.0]
  if {$parasitics eq "global_route"} {
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]] > 0} {
        incr guided
      }
    }
    if {$guided == 0} {
      fail "$database holds no global route guides"
    }
    estimate_parasitics -global_routing
    note parasitics "global_route, estimated from the guides of $guided nets, fitted wire values at nominal capacitance"
  } else {
    estimate_parasitics -placement
    note parasitics "placement, estimated with the fitted wire values at nominal capacitance"
  }
}
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_drivers] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers]} {
  fail "report_parasitic_annotation gave no driver counts: $text"
}
note drivers "$unannotated_drivers without parasitics, $partial_drivers with partial parasitics"
if {$partial_drivers > 0} {
  fail "$partial_drivers drivers have partial parasitics"
}

# activity
if {[catch {read_saif -scope $scope $saif} message]} {
  fail "read_saif $saif stopped: $message"
}

# annotated share, from the list of unannotated pins as in the IR check
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set text [sta::redirect_string_end]
set lines [split $text \n]
set header [lsearch -exact $lines "Unannotated pins:"]
if {$header < 0} {
  fail "report_activity_annotation gave no list of unannotated pins"
}
set unannotated_pins [lrange $lines [expr {$header + 1}] end]
set unannotated [llength [lsearch -all -regexp $unannotated_pins {^\s+\S}]]
set ports [get_ports -filter "direction != power && direction != ground"]
set pins [expr {[llength [get_pins -hierarchical *]] + [llength $ports]}]
note annotated "[expr {$pins - $unannotated}] $pins"
set handle [open $work_dir/unannotated.txt w]
puts $handle [join $unannotated_pins \n]
close $handle

# power
sta::redirect_string_begin
report_power -digits 4
set table [sta::redirect_string_end]
set handle [open $work_dir/power_table.txt w]
puts -nonewline $handle $table
close $handle
note design_power [sta::design_power [sta::cmd_scene]]

# each instance
set handle [open $work_dir/instances.tsv w]
puts $handle [join {instance cell internal_w switching_w leakage_w total_w} \t]
set count 0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $handle [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $inst] [get_property $inst ref_name] \
    $internal $switching $leakage $total]
  incr count
}
close $handle
note instances "$count [llength [$block getInsts]]"
close $session
exit 0

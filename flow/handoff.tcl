source flow/load.tcl

# one corner a session, since with several corners loaded the fast view takes the slow delays
set corner $::env(HANDOFF_CORNER)
set result_dir $build_dir/results/$design

# the flow's views name no typical libraries, so each slow one is swapped for the kit's typical one of
# the same cells (standard cells and pads from the flow platform, SRAMs from the kit)
switch -- $corner {
  slow -
  fast {
    set libs $orfs([string toupper $corner]_LIB_FILES)
  }
  typical {
    set libs {}
    foreach lib $orfs(SLOW_LIB_FILES) {
      set typical_lib [string map {_slow_1p08V_3p0V_125C _typ_1p2V_3p3V_25C _slow_1p08V_125C _typ_1p20V_25C} $lib]
      if {$typical_lib eq $lib || ![file readable $typical_lib]} {
        error "handoff: no typical library for $lib"
      }
      lappend libs $typical_lib
    }
  }
  default {
    error "handoff: unknown corner $corner (slow, fast or typical)"
  }
}

read_db $db_dir/final.odb
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc constraints/demod_chip_func.sdc
# the extraction of this corner, as the sign-off times it
read_spef [dict get [list slow $result_dir/final_slow.spef fast $result_dir/final_fast.spef \
  typical $result_dir/final.spef] $corner]

write_timing_model -scene $corner -library_name ${design}_$corner $result_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/$design.lef
  # the final netlist with supply pins, for LVS; fill cells carry no logic and are left out, as in final.v
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $physical_only $result_dir/final_pg.v
}

set lib_file $::env(SPARE_LIB)
set work $::env(SPARE_WORK)
set report_file $::env(SPARE_REPORT)

# the flow's fitted signal wire at the slow corner (corner_rc in flow/load.tcl): 0.44 ohm/um, and
# 0.180 fF/um scaled by 1.12; the platform's 0.173 fF/um would put the reach about 12% too far
set wire_r 4.4e-04
set wire_c [expr {1.80e-04 * 1.12}]
set segments 10

# limits
set period 8.333
set uncertainty 0.25
set eco_margin 0.1
set design_transition 1.0

# driver, its input, its output and the side inputs held at their non-controlling level
set drivers {
  sg13g2_inv_1    A  Y {}
  sg13g2_nand2_1  A  Y {B one}
  sg13g2_nor2_1   A  Y {B zero}
  sg13g2_a21oi_1  A1 Y {A2 one B1 zero}
  sg13g2_xor2_1   A  X {B zero}
  sg13g2_mux2_1   A0 X {A1 zero S zero}
  sg13g2_buf_4    A  X {}
}
set lengths {}
for {set length 20} {$length <= 4000} {incr length 20} {
  lappend lengths $length
}

# netlist: each driver at each length into the D pin of one far flop, and the two revision B paths
set verilog [open $work/spare_reach.v w]
puts $verilog "module spare_reach (clk, a, one, zero);"
puts $verilog "  input clk, a, one, zero;"
set nets {}
foreach {cell input output sides} $drivers {
  foreach length $lengths {
    set name [string range $cell 7 end]_$length
    set pins ".$input\(a\), .$output\(w_$name\)"
    foreach {pin level} $sides {
      append pins ", .$pin\($level\)"
    }
    puts $verilog "  wire w_$name;"
    puts $verilog "  $cell d_$name ($pins);"
    puts $verilog "  sg13g2_sdfrbpq_1 l_$name (.CLK(clk), .D(w_$name), .SCD(zero), .SCE(zero), .RESET_B(one));"
    lappend nets w_$name d_$name:$output l_$name:D $length
  }
}

# read path: address register, three decode levels, the merge into the old D net, the read word register
puts $verilog "  wire p0, p1, p2, p3, p4, p5;"
puts $verilog "  sg13g2_sdfrbpq_1 r_address (.CLK(clk), .D(zero), .SCD(zero), .SCE(zero), .RESET_B(one), .Q(p0));"
puts $verilog "  sg13g2_nor2_1 g_decode_1 (.A(p0), .B(zero), .Y(p1));"
puts $verilog "  sg13g2_nand2_1 g_decode_2 (.A(p1), .B(one), .Y(p2));"
puts $verilog "  sg13g2_nor2_1 g_decode_3 (.A(p2), .B(zero), .Y(p3));"
puts $verilog "  sg13g2_a21oi_1 g_merge (.A1(p3), .A2(one), .B1(zero), .Y(p4));"
puts $verilog "  sg13g2_inv_1 g_merge_out (.A(p4), .Y(p5));"
puts $verilog "  sg13g2_sdfrbpq_1 r_read_word (.CLK(clk), .D(p5), .SCD(zero), .SCE(zero), .RESET_B(one));"
lappend nets p0 r_address:Q g_decode_1:A 20 p1 g_decode_1:Y g_decode_2:A 20 p2 g_decode_2:Y g_decode_3:A 20
lappend nets p3 g_decode_3:Y g_merge:A1 20 p4 g_merge:Y g_merge_out:A 20 p5 g_merge_out:Y r_read_word:D 20

# enable path: the overflow pulse register and the saturation term into the clock gate
puts $verilog "  wire e0, e1;"
puts $verilog "  sg13g2_sdfrbpq_1 r_overflow (.CLK(clk), .D(zero), .SCD(zero), .SCE(zero), .RESET_B(one), .Q(e0));"
puts $verilog "  sg13g2_nor2_1 g_enable (.A(e0), .B(zero), .Y(e1));"
puts $verilog "  sg13g2_slgcp_1 g_gate (.CLK(clk), .GATE(e1), .SCE(zero));"
puts $verilog "endmodule"
close $verilog
lappend nets e0 r_overflow:Q g_enable:A 20 e1 g_enable:Y g_gate:GATE 20

# distributed wire of each net, as a ladder of equal segments
set spef [open $work/spare_reach.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"spare_reach.tcl\""
puts $spef "*VERSION \"1\"\n*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach {net driver load length} $nets {
  set resistance [expr {$wire_r * $length / $segments}]
  set capacitance [expr {$wire_c * $length / $segments}]
  puts $spef "*D_NET $net [expr {$wire_c * $length}]"
  puts $spef "*CONN\n*I $driver O\n*I $load I"
  puts $spef "*CAP"
  set nodes [list $driver]
  for {set node 1} {$node < $segments} {incr node} {
    lappend nodes $net:$node
  }
  lappend nodes $load
  set index 1
  foreach node $nodes {
    set share [expr {$node eq $driver || $node eq $load ? $capacitance / 2.0 : $capacitance}]
    puts $spef "$index $node $share"
    incr index
  }
  puts $spef "*RES"
  for {set node 0} {$node < $segments} {incr node} {
    puts $spef "[expr {$node + 1}] [lindex $nodes $node] [lindex $nodes [expr {$node + 1}]] $resistance"
  }
  puts $spef "*END\n"
}
close $spef

read_liberty $lib_file
read_verilog $work/spare_reach.v
link_design spare_reach
read_spef $work/spare_reach.spef

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {$uncertainty + $eco_margin}] [get_clocks clk]
set_input_delay 0.0 -clock clk [get_ports a]
set_input_transition 0.2 [get_ports a]
set_case_analysis 1 [get_ports one]
set_case_analysis 0 [get_ports zero]

# max_capacitance of an output pin, from the library text
proc max_capacitance {lib_file cell pin} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} {
    set start [string first "cell ($cell)" $text]
  }
  set pin_start [string first "pin (\"$pin\")" $text $start]
  if {$pin_start < 0} {
    set pin_start [string first "pin ($pin)" $text $start]
  }
  regexp -start $pin_start {max_capacitance\s*:\s*([0-9.eE+-]+)} $text -> value
  return $value
}

proc arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

set read_slack [get_property [get_pins r_read_word/D] slack_max]
set enable_slack [get_property [get_pins g_gate/GATE] slack_max]
set lines {}
lappend lines "Spare cell reach at the slow corner, 1.08 V and 125 C"
lappend lines ""
lappend lines "Wire $wire_r kohm/um and $wire_c pF/um, one sg13g2_sdfrbpq_1 D pin at the far end, input slew 0.2 ns."
lappend lines "Setup budget $period ns less $uncertainty ns uncertainty less $eco_margin ns margin, ideal clock."
lappend lines [format "Read path slack without a long wire %.3f ns (address register, three decode levels, merge, read word setup)" $read_slack]
lappend lines [format "Enable path slack without a long wire %.3f ns (overflow register, enable gate, clock gate GATE setup)" $enable_slack]
lappend lines "A spare with a long wire is added to the read path, and its delay to the far pin comes off that slack."
lappend lines ""
lappend lines [format "%-16s %6s %9s %9s %9s %9s" cell "um" "cell ns" "wire ns" "slew ns" "cap pF"]

set summary {}
foreach {cell input output sides} $drivers {
  set limit_cap [max_capacitance $lib_file $cell $output]
  set reach_design 0
  set reach_limit 0
  set reach_cap 0
  set reach_budget 0
  set short [string range $cell 7 end]
  foreach length $lengths {
    set driver_pin [get_pins d_${short}_$length/$output]
    set load_pin [get_pins l_${short}_$length/D]
    set at_driver [arrival $driver_pin]
    set at_load [arrival $load_pin]
    set slew [get_property $load_pin slew_max]
    set load_cap [expr {$wire_c * $length + [get_property [get_lib_pins sg13g2_sdfrbpq_1/D] capacitance]}]
    if {$slew < $design_transition} {
      set reach_design $length
    }
    if {$slew < 2.5074} {
      set reach_limit $length
    }
    if {$load_cap <= $limit_cap} {
      set reach_cap $length
    }
    if {$read_slack - $at_load >= 0.0 && $enable_slack - $at_load >= 0.0} {
      set reach_budget $length
    }
    if {$length in {20 200 500 1000 1500 2000 3000 4000}} {
      lappend lines [format "%-16s %6d %9.3f %9.3f %9.3f %9.4f" $cell $length $at_driver [expr {$at_load - $at_driver}] $slew $load_cap]
    }
  }
  lappend summary [format "%-16s %12d %12d %12d %12d %9.3f" $cell $reach_design $reach_limit $reach_cap $reach_budget $limit_cap]
  if {$reach_design == 0} {
    lappend summary "FAIL spare-reach: $cell misses a transition of $design_transition ns even at the shortest wire"
  }
}

lappend lines ""
lappend lines "Longest wire in um, in steps of 20 um, below each bar, where 4000 means the bar holds over the whole sweep"
lappend lines [format "%-16s %12s %12s %12s %12s %9s" cell "slew 1.0 ns" "slew 2.5 ns" "max cap" "setup" "max pF"]
set lines [concat $lines $summary]
if {$read_slack < 0.0 || $enable_slack < 0.0} {
  lappend lines "FAIL spare-reach: the revision B paths miss the budget without a long wire"
}
set output [open $report_file w]
puts $output [join $lines "\n"]
close $output

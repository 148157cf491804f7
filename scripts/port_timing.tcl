# ===========================================================================
# port_timing.tcl  Port setup, hold and clock to output at one corner
# ===========================================================================

# With SPEF the routed netlist is timed, with VIEW_LIB a top that holds one
# instance of the timing view. Both read the same ports and constraints.

set corner   $::env(CORNER)
set netlist  $::env(NETLIST)
set out_file $::env(OUT)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set periods  [list core_clk $::env(CORE_PERIOD_PS) trig_clk 6400]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The kit's cells are read on both sides, for the input drivers at least.
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {[info exists ::env(VIEW_LIB)]} {
  read_liberty $::env(VIEW_LIB)

  # One instance of the view, with the netlist's ports
  set source [open $netlist]
  set text [read $source]
  close $source
  set names {}
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  if {[llength $names] == 0} {
    error "port_timing: no ports in $netlist"
  }
  set top_file [file rootname $out_file].top.v
  set target [open $top_file w]
  puts $target "module cte_view ([join $names ", "]);"
  puts $target [join $declarations \n]
  puts $target "  cte u_block ([join $connections ", "]);"
  puts $target "endmodule"
  close $target
  read_verilog $top_file
  link_design cte_view
  set side view
} else {
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_verilog $netlist
  link_design cte
  read_spef $::env(SPEF)
  set side netlist
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# As the functional mode, but with every port delay at zero and no
# uncertainty, so that each figure is the port's own.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $macros]} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late  1.10 -cell_delay $macros
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Path ends live only until the next search, so each figure is taken at once.
proc worst {field args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "port_timing: no path $args"
  }
  return [format %.2f [sta::time_sta_ui [[lindex $ends 0] $field]]]
}

set lines {}
foreach pair $::env(PORTS) {
  lassign [split $pair /] clock name
  set port [get_ports $name]
  set period [dict get $periods $clock]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
      set setup [worst slack -${edge}_from $port -to [get_clocks $clock] -path_delay max]
      lappend lines [list $name $clock setup $edge [expr {$period - $setup}]]
      set hold [worst slack -${edge}_from $port -to [get_clocks $clock] -path_delay min]
      lappend lines [list $name $clock hold $edge [expr {-$hold}]]
    }
  } else {
    set_output_delay 0 -clock $clock $port
    foreach edge {rise fall} {
      set late [worst data_arrival_time -from [get_clocks $clock] -${edge}_to $port -path_delay max]
      lappend lines [list $name $clock output_late $edge $late]
      set early [worst data_arrival_time -from [get_clocks $clock] -${edge}_to $port -path_delay min]
      lappend lines [list $name $clock output_early $edge $early]
    }
  }
}

set target [open $out_file w]
puts $target "# $side $corner"
foreach line $lines {
  puts $target [format "%-16s %-9s %-13s %-5s %9.2f" {*}$line]
}
close $target
puts "port_timing: [llength $lines] figures of the $side at $corner in $out_file"

# ===========================================================================
# cts.tcl  Clock trees, macro clocks and repair of cte
# ===========================================================================

source flow/setup.tcl
source flow/backend.tcl
read_corner_views {SS FF}
read_db $build/detail_place.odb
read_constraints
set_cell_choice
source_rule padding
source_rule clock_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# The register files come off core_clk before the tree is built, so that the
# builder does not balance them on a tree of their own, and are hung on the
# register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off core_clk"

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# LVT buffers keep the insertion delay inside the budget.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

clock_tree_synthesis \
  -root_buf  BUFx16f_ASAP7_75t_L \
  -buf_list  $clock_buffers \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repeater {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }

# Ungated leaf buffers of core_clk: repeaters whose output reaches register
# clock pins and that no clock gate feeds
proc ungated_leaf_buffers {block} {
  set leaves {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        set drives_register 1
      }
    }
    set driver [driver_iterm $net]
    if {$drives_register && $driver ne "" && [is_repeater [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Late clock arrival at a pin in one corner, from the arrival report
proc clock_arrival {pin_name scene {clock core_clk}} {
  sta::redirect_string_begin
  catch {report_arrival -scene $scene [get_pins $pin_name]}
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}

proc latest_arrival {pins {scene ff} {clock core_clk}} {
  set latest ""
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene $clock]
    if {$arrival eq ""} continue
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$latest eq ""} { error "cts: no clock arrival at [lindex $pins 0] and the rest" }
  return $latest
}

proc mean_arrival {pins {scene ff} {clock core_clk}} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene $clock]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { error "cts: no clock arrival at [lindex $pins 0] and the rest" }
  return [expr {$total / $count}]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Clock gates by depth
# ---------------------------------------------------------------------------
# Clock pins of the gates by their depth, counted in repeaters from the port
proc gates_by_depth {block} {
  set depths [dict create]
  set queue [list [list [[$block findBTerm core_clk] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend depths $depth $iterm
      }
    }
  }
  return [lsort -integer -stride 2 -index 0 $depths]
}

# The builder balances the branch behind each gate against the rest of the
# tree, so a gate with a larger branch sits higher up. The gates stay at the
# depths it gives them: a buffer put ahead of a high gate to bring every gate
# to one depth delays that gate's registers by a stage, which took the skew
# to 82 ps at SS (run W4).
set census {}
dict for {depth iterms} [gates_by_depth $block] { lappend census "$depth:[llength $iterms]" }
puts "cts: clock gates by depth [join $census {, }]"

# ---------------------------------------------------------------------------
# Macro clocks on the register tree
# ---------------------------------------------------------------------------
# Each register file gets a buffer of its own, driven from the tree a few
# levels above the leaf that clocks its bank, so that the macro is clocked at
# least 40 ps ahead of the bank flops at FF. The lead covers most of the
# macro hold time on the write pins, and the write paths pay for it in setup.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set macro_lead     40.0
set lead_reserve    3.0
set leaves [ungated_leaf_buffers $block]
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_index 0
set lead_lines {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_name [$inst getName]

  # Bank flops: the registers of the unit that owns the macro
  set unit $macro_name
  regsub {\.u_sram\.u_macro$} $unit {} unit
  regsub {\.g_half\\\[[0-9]+\\\]$} $unit {} unit
  set bank_pins {}
  foreach other [$block getInsts] {
    if {[string first "$unit." [$other getName]] == 0 && [string match SDFH* [[$other getMaster] getName]]} {
      lappend bank_pins "[$other getName]/CLK"
    }
  }
  set bank_mean [mean_arrival $bank_pins]

  # Nearest ungated leaf buffer to the clock pins
  lassign [centre [[$inst findITerm wclk] getBBox]] pin_x pin_y
  set nearest ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }

  # The macro buffer stands beside the clock pins and climbs the tree from
  # that leaf until the macro leads its bank by enough
  set name "macro_clock_buffer_$macro_index"
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  set net [odb::dbNet_create $block "macro_clock_$macro_index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} { [$inst findITerm $pin] connect $net }
  set site_x [expr {[[$inst getBBox] xMin] - [ord::microns_to_dbu 2.0]}]
  $buffer setLocation $site_x [expr {$pin_y - [ord::microns_to_dbu 0.135]}]
  $buffer setPlacementStatus PLACED

  set ancestor $nearest
  while 1 {
    set source_net [[$ancestor findITerm A] getNet]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $source_net
    estimate_parasitics -placement
    set arrival [clock_arrival "$macro_name/wclk" ff]
    puts "cts: $macro_name on [$source_net getName], lead [expr {$bank_mean - $arrival}] ps"
    if {$bank_mean - $arrival >= $macro_lead + $lead_reserve} break
    set driver [driver_iterm $source_net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set ancestor [$driver getInst]
  }
  lappend lead_lines [list $inst $name $bank_pins]
  incr macro_index
}

# The later macros load the upper tree and slow the banks of the earlier
# ones, so each buffer that lost its lead climbs once more.
foreach line $lead_lines {
  lassign $line inst name bank_pins
  set bank_mean [mean_arrival $bank_pins]
  set arrival [clock_arrival "[$inst getName]/wclk" ff]
  if {$bank_mean - $arrival >= $macro_lead} continue
  set input [[$block findInst $name] findITerm A]
  set driver [driver_iterm [$input getNet]]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
  set source_net [[[$driver getInst] findITerm A] getNet]
  $input disconnect
  $input connect $source_net
  estimate_parasitics -placement
  puts "cts: $name climbs to [$source_net getName]"
}

source_rule padding
detailed_placement
global_connect
estimate_parasitics -placement

set report $build/reports/cts_timing.rpt
set out [open $report w]
puts $out [format "%-44s %-16s %10s %10s %8s" Macro Buffer "Bank ps" "Macro ps" "Lead ps"]
foreach line $lead_lines {
  lassign $line inst name bank_pins
  set bank_mean [mean_arrival $bank_pins]
  set arrival [clock_arrival "[$inst getName]/wclk" ff]
  puts $out [format "%-44s %-16s %10.1f %10.1f %8.1f" [$inst getName] $name $bank_mean $arrival [expr {$bank_mean - $arrival}]]
}
close $out

# ---------------------------------------------------------------------------
# trig_clk latency
# ---------------------------------------------------------------------------
# In shift mode both clocks come from one tester source, so the scan step of
# chain 7 and the synchronizer inputs are timed between them. A buffer chain
# at the trig_clk root brings its small tree up to the latest of the core_clk
# registers of the trigger domain at SS and at FF. Their synchronizers
# capture from trig_clk, and their handshake registers launch into it with a
# clock-to-output of margin, so both ways stay clear of hold. Those registers
# sit by the south edge on late leaves: against the mean of all core_clk
# registers, hold missed by 7 ps at FF (run W5). The chain is of the tree's
# own flavour, so that it scales with the tree from corner to corner.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set trig_pins [register_clock_pins trig_clk]
set crossing_pins {}
foreach pin [register_clock_pins core_clk] {
  if {[string match u_trig_domain.* $pin]} { lappend crossing_pins $pin }
}
set core_ss [latest_arrival $crossing_pins ss]
set core_ff [latest_arrival $crossing_pins ff]

# Each new buffer takes over every load of the port net
proc delay_port {port master name} {
  global block
  set bterm  [$block findBTerm $port]
  set net    [$bterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMax] + [ord::microns_to_dbu 1.0]}]
  $buffer setPlacementStatus PLACED
}

set delay_cell  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_count 0
set trig_ss     [mean_arrival $trig_pins ss trig_clk]
set trig_ff     [mean_arrival $trig_pins ff trig_clk]
while {($trig_ss < $core_ss || $trig_ff < $core_ff) && $chain_count < 32} {
  delay_port trig_clk $delay_cell "trig_clk_delay_$chain_count"
  incr chain_count
  estimate_parasitics -placement
  set trig_ss [mean_arrival $trig_pins ss trig_clk]
  set trig_ff [mean_arrival $trig_pins ff trig_clk]
}
puts [format "cts: trig_clk delayed by %d buffers to %.1f ps at SS and %.1f ps at FF" $chain_count $trig_ss $trig_ff]
puts [format "cts: latest core_clk register of the trigger domain at %.1f ps at SS and %.1f ps at FF" $core_ss $core_ff]

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------
# A data port that meets combinational logic gets a buffer of its own, as
# the hand-off asks for a buffer at each port that switches.
set buffered [buffer_bare_ports port_buffer]
puts "cts: [llength $buffered] ports buffered: $buffered"

# scan_en is constant under the case analysis of both modes, so the repair
# would leave its slew alone. It is repaired once without it.
read_clocked_constraints
set_cell_choice
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# The constraints are read again, so that the port delays follow the tree.
read_clocked_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

source_rule padding
detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set report $build/reports/cts_timing.rpt
set out [open $report a]
puts $out "\nClock gates by depth, counted in repeaters from the port:"
dict for {depth iterms} [gates_by_depth $block] {
  puts $out [format "  depth %d  %4d gates" $depth [llength $iterms]]
}
close $out
foreach scene {ss ff} {
  report_clock_latency -scenes $scene                         >> $report
}
report_worst_slack -max                                        >> $report
report_worst_slack -min                                        >> $report
report_tns                                                     >> $report
report_check_types -max_slew -max_capacitance -violators       >> $report
report_checks -path_delay max -group_path_count 10 -digits 1   >> $report
report_checks -path_delay min -group_path_count 10 -digits 1   >> $report
report_design_area                                             >> $report

write_db $build/cts.odb

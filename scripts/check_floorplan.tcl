# ===========================================================================
# check_floorplan.tcl  Floorplan and scan targets on the placed layout
# ===========================================================================

# LAYOUT names the placed .odb or .def. MIN_ROUTING_LAYER and
# MAX_ROUTING_LAYER, when the flow exports them, are checked too.

source [file join [file dirname [info script]] layout_common.tcl]

# Targets
set utilization_pct   52.0
set utilization_band  1.0
set aspect_ratio      1.6
set aspect_band       0.05
set keepout_um        1.0
set flush_um          0.27
set signal_layers     {M1 M7}
set clock_ports       {core_clk trig_clk}
set scan_chains       8
set trig_chain        7
set lockup_master     DLLx1*
set sides {
  west  {lane*}
  east  {evt_* trig_line*}
  south {bp_trig_* scan_* core_clk trig_clk core_rst_n trig_rst_n}
}
set side_layers {
  west  {M4 M6}
  east  {M4 M6}
  south {M5 M7}
}

set misses 0
proc item {name figure pass} {
  global misses
  if {!$pass} {
    incr misses
  }
  puts [format "%-22s %-6s %s" $name [expr {$pass ? "PASS" : "MISS"}] $figure]
}

proc macros {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend result $inst
    }
  }
  return $result
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

proc check_outline {block} {
  global utilization_pct utilization_band aspect_ratio aspect_band
  set core [$block getCoreArea]
  set die  [$block getDieArea]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set dbu2 [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
  item utilization [format "%.1f%% (cells %.0f um2 in %d, macros %.0f um2, core %.0f um2; target %.0f%%)" \
    $percent [expr {$cell_area / $dbu2}] $cells [expr {$macro_area / $dbu2}] [expr {$core_area / $dbu2}] $utilization_pct] \
    [expr {abs($percent - $utilization_pct) <= $utilization_band}]

  set ratio [expr {double([$die dx]) / [$die dy]}]
  set core_ratio [expr {double([$core dx]) / [$core dy]}]
  item outline [format "%.3f:1, %s x %s um die, long edges %s (core %.3f:1)" $ratio \
    [dbu_to_um [$die dx]] [dbu_to_um [$die dy]] [expr {$ratio >= 1 ? "north/south" : "east/west"}] $core_ratio] \
    [expr {abs($ratio - $aspect_ratio) <= $aspect_band}]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc check_macros {block} {
  global keepout_um flush_um
  set core [$block getCoreArea]
  set list [macros $block]
  if {[llength $list] == 0} {
    item macros "none placed" 0
    return
  }

  # Nearest standard cell, for the record
  set nearest ""
  set nearest_pair ""
  foreach macro $list {
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      set dx [expr {max(0, max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax]))}]
      set distance [expr {max($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_pair "[$inst getName] by [$macro getName]"
      }
    }
  }
  # Halo setting and rows cut back
  set keepout [um_to_dbu $keepout_um]
  set halo_least ""
  set rows_inside 0
  foreach macro $list {
    set halo [$macro getHalo]
    set least 0
    if {$halo ne "NULL"} {
      set least [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    }
    if {$halo_least eq "" || $least < $halo_least} {
      set halo_least $least
    }
    set box [$macro getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $keepout && [$row_box xMax] > [$box xMin] - $keepout
          && [$row_box yMin] < [$box yMax] + $keepout && [$row_box yMax] > [$box yMin] - $keepout} {
        incr rows_inside
      }
    }
  }
  item macro_keepout "halo [dbu_to_um $halo_least] um, $rows_inside rows inside [format %.1f $keepout_um] um, nearest cell [dbu_to_um $nearest] um ($nearest_pair)" \
    [expr {$halo_least >= $keepout && $rows_inside == 0}]

  # Orientation: every signal pin on the west edge
  set orients {}
  set facing_west 0
  set flush_north 0
  set flush_south 0
  set gaps {}
  foreach macro $list {
    lappend orients [$macro getOrient]
    set box [$macro getBBox]
    set west 1
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getBBox] xMin] - [$box xMin] > [um_to_dbu 0.1]} {
        set west 0
      }
    }
    incr facing_west $west
    set north [expr {[$core yMax] - [$box yMax]}]
    set south [expr {[$box yMin] - [$core yMin]}]
    if {abs($north) <= [um_to_dbu $flush_um]} {
      incr flush_north
    } elseif {abs($south) <= [um_to_dbu $flush_um]} {
      incr flush_south
    } else {
      lappend gaps "[$macro getName] [dbu_to_um [expr {min($north, $south)}]] um"
    }
  }
  set total [llength $list]
  item macro_orientation "$facing_west of $total with pins west ([join [lsort -unique $orients] {, }])" \
    [expr {$facing_west == $total}]
  item macro_rows "$flush_north flush north, $flush_south flush south, [llength $gaps] off the edges [join $gaps {, }]" \
    [expr {[llength $gaps] == 0}]
}

# ---------------------------------------------------------------------------
# Pins and routing layers
# ---------------------------------------------------------------------------

proc pin_side {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc check_pins {block} {
  global sides side_layers
  set die [$block getDieArea]
  array set placed {west 0 east 0 south 0 north 0 inside 0}
  set wrong_side {}
  set wrong_layer {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend wrong_side "$name unplaced"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set side [pin_side $box $die]
        incr placed($side)
        if {$side ne $wanted} {
          lappend wrong_side "$name $side"
        }
        set layer [[$box getTechLayer] getName]
        if {$wanted ne "" && $layer ni [dict get $side_layers $wanted]} {
          lappend wrong_layer "$name $layer"
        }
      }
    }
  }
  item pin_sides "west $placed(west), east $placed(east), south $placed(south), north $placed(north), [llength $wrong_side] misplaced [join [lrange $wrong_side 0 9] {, }]" \
    [expr {[llength $wrong_side] == 0}]
  item pin_layers "[llength $wrong_layer] off [join [lrange $wrong_layer 0 9] {, }]" \
    [expr {[llength $wrong_layer] == 0}]
}

proc check_routing_layers {block} {
  global signal_layers
  set tech [ord::get_db_tech]
  set low  [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
  set high [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
  set figures {}
  set pass 1
  set min_level [$block getMinRoutingLayer]
  set max_level [$block getMaxRoutingLayer]
  if {$min_level > 0 && $max_level > 0} {
    lappend figures "block M$min_level-M$max_level"
    if {$min_level < $low || $max_level != $high} {
      set pass 0
    }
  } else {
    lappend figures "block unset"
  }
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      set level [[$tech findLayer $::env($name)] getRoutingLevel]
      lappend figures "$name $::env($name)"
      if {$level < $low || $level > $high || ($name eq "MAX_ROUTING_LAYER" && $level != $high)} {
        set pass 0
      }
    }
  }
  if {$min_level <= 0 && ![info exists ::env(MAX_ROUTING_LAYER)]} {
    set pass 0
  }
  item routing_layers "[join $figures {, }], signals [join $signal_layers -]" $pass
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

proc scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI"}]
}

proc lockup_input {iterm} {
  global lockup_master
  set master [[$iterm getInst] getMaster]
  return [expr {[string match $lockup_master [$master getName]] && [[$iterm getMTerm] getName] eq "D"}]
}

# Chain elements and scan outputs reached from a net through repeaters
proc next_elements {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[scan_input $iterm] || [lockup_input $iterm]} {
        lappend found [list cell [$iterm getInst]]
      } elseif {[repeater_master [[$iterm getInst] getMaster]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return "NULL"
}

# Port behind a pin, traced back through repeaters
proc driving_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [repeater_master [[$other getInst] getMaster]]} {
        foreach input [[$other getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# First synchronizer stage: named so in the RTL, or fed by a register of
# another clock or straight by an input port
proc first_sync_stage {inst} {
  if {[string match -nocase *meta* [$inst getName]]} {
    return 1
  }
  set own [clock_source [pin_of $inst CLK]]
  set data [pin_of $inst D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  if {[driving_port $data] ne ""} {
    return 1
  }
  set net [$data getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {![repeater_master [$driver getMaster]]} {
      break
    }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  set clock [pin_of $driver CLK]
  if {$clock eq "NULL"} {
    return 0
  }
  set other [clock_source $clock]
  return [expr {$other ne "" && $other ne $own}]
}

proc check_scan {block} {
  global scan_chains trig_chain
  set scan_cells {}
  foreach inst [$block getInsts] {
    if {[pin_of $inst SI] ne "NULL"} {
      lappend scan_cells $inst
    }
  }
  array set chained {}
  set lengths {}
  set broken {}
  set se_misses 0
  set ends_on_sync {}
  set order_text "chain missing"
  set order_pass 0
  set runs {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] missing"
      lappend lengths 0
      continue
    }
    set sequence {}
    set net [$port getNet]
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
      set found [next_elements $net]
      if {[llength $found] != 1} {
        lappend broken "chain $chain splits or stops after [llength $sequence] cells"
        break
      }
      lassign [lindex $found 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[info exists chained($object)]} {
        lappend broken "chain $chain loops at [$object getName]"
        break
      }
      set chained($object) $chain
      lappend sequence $object
      set net [output_net $object]
      if {$net eq "NULL"} {
        lappend broken "chain $chain stops at [$object getName]"
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends at '$end'"
    }

    # Length, enables, clocks
    set flops {}
    set domains {}
    foreach cell $sequence {
      set enable [pin_of $cell SE]
      if {$enable ne "NULL"} {
        lappend flops $cell
        if {[driving_port $enable] ne "scan_en"} {
          incr se_misses
        }
      }
      set clock [pin_of $cell CLK]
      set source [expr {$clock eq "NULL" ? "" : [clock_source $clock]}]
      lappend domains [expr {[pin_of $cell SE] eq "NULL" ? "latch" : $source}]
    }
    lappend lengths [llength $flops]
    if {[llength $flops] > 0 && [first_sync_stage [lindex $flops end]]} {
      lappend ends_on_sync "chain $chain on [[lindex $flops end] getName]"
    }
    if {$chain == $trig_chain} {
      set runs {}
      foreach domain $domains {
        if {[lindex $runs end 0] ne $domain} {
          lappend runs [list $domain 0]
        }
        lset runs end 1 [expr {[lindex $runs end 1] + 1}]
      }
      set order_text [join [lmap run $runs {join $run " x"}] ", "]
      set order_pass [expr {[llength $runs] == 3
        && [lindex $runs 0 0] eq "trig_clk" && [lindex $runs 1] eq {latch 1}
        && [lindex $runs 2 0] eq "core_clk"}]
    } else {
      foreach domain $domains {
        if {$domain ne "core_clk"} {
          lappend broken "chain $chain holds a $domain cell"
          break
        }
      }
    }
  }

  set unchained 0
  set trig_flops 0
  foreach inst $scan_cells {
    if {![info exists chained($inst)]} {
      incr unchained
    }
    if {[clock_source [pin_of $inst CLK]] eq "trig_clk"} {
      incr trig_flops
    }
  }
  set shortest [lindex [lsort -integer $lengths] 0]
  set longest [lindex [lsort -integer $lengths] end]
  item scan_chains "[llength $lengths] chains of $shortest to $longest flops, $unchained scan flops unchained, [llength $broken] faults [join [lrange $broken 0 4] {; }]" \
    [expr {[llength $broken] == 0 && $unchained == 0 && $longest - $shortest <= 1 && $shortest > 0}]
  item scan_enable "$se_misses chain flops with SE not from scan_en" [expr {$se_misses == 0}]
  item scan_chain_$trig_chain "$order_text (of $trig_flops trig_clk flops)" \
    [expr {$order_pass && [lindex [lindex $runs 0] 1] == $trig_flops}]
  item scan_chain_ends "[llength $ends_on_sync] on a first synchronizer stage [join $ends_on_sync {, }]" \
    [expr {[llength $ends_on_sync] == 0}]
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

proc run_check {} {
  global misses
  set block [load_layout [required_env LAYOUT]]

  # Starting utilization is judged on the scan netlist before placement repair
  set groups {outline macros pins routing_layers scan}
  if {[info exists ::env(CHECK_GROUPS)]} {
    set groups $::env(CHECK_GROUPS)
  }
  foreach group $groups {
    if {[lsearch -exact {outline macros pins routing_layers scan} $group] < 0} {
      error "unknown check group $group"
    }
    check_$group $block
  }
  puts [expr {$misses == 0 ? "FLOORPLAN PASS" : "FLOORPLAN FAIL: $misses items missed"}]
  return $misses
}

if {[catch {run_check} result]} {
  puts "check_floorplan: cannot run: $result"
  exit 2
}
exit [expr {$result == 0 ? 0 : 1}]

# ===========================================================================
# layout_common.tcl  Shared procedures of the layout checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "set $name"
  }
  return $::env($name)
}

proc kit_lefs {} {
  if {[info exists ::env(LEF_FILES)] && $::env(LEF_FILES) ne ""} {
    return $::env(LEF_FILES)
  }
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  return [concat \
    [list $lef_dir/asap7_tech_1x_201209.lef] \
    [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef]] \
    [lsort [glob $lef_dir/fakeregfile_*.lef]]]
}

# A DEF needs the LEFs first; an .odb carries them.
proc load_layout {path} {
  if {![file exists $path]} {
    error "no layout at $path"
  }
  if {[file extension $path] eq ".def"} {
    foreach lef [kit_lefs] {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in $path"
  }
  return $block
}

# ---------------------------------------------------------------------------
# Units and boxes
# ---------------------------------------------------------------------------

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grow_box {rect amount} {
  return [list [expr {[$rect xMin] - $amount}] [expr {[$rect yMin] - $amount}] \
               [expr {[$rect xMax] + $amount}] [expr {[$rect yMax] + $amount}]]
}

proc box_inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer a0 b0 a1 b1
  return [expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([dbu_to_um $x0] [dbu_to_um $y0]) ([dbu_to_um $x1] [dbu_to_um $y1])"
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

# Every shape of a routed wire as {kind layer box}: a segment gives one
# entry, a via one entry for each of its metal and cut boxes.
proc wire_shapes {wire} {
  set shapes {}
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$piece cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach part [$via getBoxes] {
          lappend shapes [list via [[$part getTechLayer] getName] \
            [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                  [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]]
        }
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  return $shapes
}

# Rectangles of a special wire box on one layer, via parts included
proc sbox_rects {sbox layer_name} {
  set rects {}
  if {[$sbox isVia]} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    lassign [$sbox getViaXY] x y
    foreach part [$via getBoxes] {
      if {[[$part getTechLayer] getName] eq $layer_name} {
        lappend rects [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                            [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
      }
    }
  } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
    lappend rects [box_list $sbox]
  }
  return $rects
}

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc clock_gate_master {master} {
  return [string match ICG* [$master getName]]
}

proc padded_master {master} {
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [expr {[clock_gate_master $master] || [signal_pin_count $master] >= 6}]
}

# A buffer, inverter or delay cell: one signal input and one output
proc repeater_master {master} {
  if {[$master getType] ne "CORE" || [clock_gate_master $master]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT   { incr inputs }
      OUTPUT  { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Output net of a clock tree cell that passes the clock on, or "" for a sink
proc passed_clock_net {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set through [repeater_master $master]
  if {[clock_gate_master $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    set through 1
  }
  if {!$through} {
    return ""
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getNet]
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# Clock nets by a forward trace from each input port through buffers,
# inverters and clock gates. A port is a clock when the trace reaches a
# clock pin. The result is a dict of port name to its list of nets.
proc clock_trees {block} {
  set trees [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets {}
    set queue [list [$bterm getNet]]
    set clocked 0
    array unset seen
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[info exists seen($net)] || $net eq "NULL"} {
        continue
      }
      set seen($net) 1
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clocked 1
        }
        set next [passed_clock_net $iterm]
        if {$next ne "" && $next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    if {$clocked} {
      dict set trees [$bterm getName] $nets
    }
  }
  return $trees
}

# A clock net is a leaf when any of its loads is a sink: a register, latch
# or macro pin rather than a buffer, inverter or clock gate input.
proc leaf_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set next [passed_clock_net $iterm]
    if {$next eq ""} {
      return 1
    }
  }
  return 0
}

proc nonleaf_clock_nets {block} {
  set nonleaf {}
  dict for {port nets} [clock_trees $block] {
    foreach net $nets {
      if {![leaf_clock_net $net]} {
        lappend nonleaf $net
      }
    }
  }
  return $nonleaf
}

# Clock port that reaches a pin, traced back through the tree, or ""
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set next "NULL"
    foreach input [$inst getITerms] {
      set mterm [$input getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[repeater_master $master] || ([clock_gate_master $master] && [$mterm getSigType] eq "CLOCK")} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

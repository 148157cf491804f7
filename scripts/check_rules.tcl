# ===========================================================================
# check_rules.tcl  Manufacturability rule check on a routed layout
# ===========================================================================

# Inputs come from the environment, because the tool takes no script
# arguments: LAYOUT (.odb or .def), REPORT (text file written for hand-off),
# and for a DEF, LEF_FILES (default: the kit's technology, cell and register
# file LEFs).

source [file join [file dirname [info script]] layout_common.tcl]

set clock_layers   {M6 M7}
set reserved_layer M7
set reserved_every 4
set pin_reach_um   0.5
set listed_max     50

# ---------------------------------------------------------------------------
# Clock layers
# ---------------------------------------------------------------------------

# A shape below M6 passes only within pin_reach_um of one of the net's own
# pins, which covers the via stack and the router's pin access patch.
proc check_clock_layers {block} {
  global clock_layers pin_reach_um
  set reach [um_to_dbu $pin_reach_um]
  set allowed $clock_layers
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getName] in $clock_layers
        && [[$layer getUpperLayer] getName] in $clock_layers} {
      lappend allowed [$layer getName]
    }
  }
  set nonleaf [nonleaf_clock_nets $block]
  set lines {}
  set shapes 0
  set count 0
  foreach net $nonleaf {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [grow_box [$iterm getBBox] $reach]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [grow_box [$bterm getBBox] $reach]
    }
    foreach item [wire_shapes $wire] {
      lassign $item kind layer box
      incr shapes
      if {$layer in $allowed} {
        continue
      }
      set near 0
      foreach pin $pins {
        if {[box_inside $box $pin]} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr count
        lappend lines [format "  %-40s %-4s %-4s %s" [$net getName] $kind $layer [box_text $box]]
      }
    }
  }
  return [list [llength $nonleaf] $shapes $count $lines]
}

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------

proc check_padding {block} {
  set site_width  0
  set row_height  0
  set row_base    ""
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set y [lindex [$row getOrigin] 1]
    if {$row_base eq "" || $y < $row_base} {
      set row_base $y
    }
  }
  if {$site_width == 0} {
    error "check_padding: the block has no rows"
  }

  # Row occupancy, fill and decap left out
  array set occupancy {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $row_base) / $row_height))}]
    set last  [expr {int(ceil(double([$box yMax] - $row_base) / $row_height)) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
      lappend occupancy($row) [list [$box xMin] [$box xMax] $inst]
    }
  }
  foreach row [array names occupancy] {
    set occupancy($row) [lsort -integer -index 0 $occupancy($row)]
  }

  set checked 0
  set count 0
  set lines {}
  foreach row [array names occupancy] {
    set cells $occupancy($row)
    set total [llength $cells]
    for {set i 0} {$i < $total} {incr i} {
      lassign [lindex $cells $i] left right inst
      if {![padded_master [$inst getMaster]]} {
        continue
      }
      incr checked
      set gaps {}
      if {$i > 0} {
        lassign [lindex $cells [expr {$i - 1}]] other_left other_right other
        if {$left - $other_right < $site_width} {
          lappend gaps "west [$other getName] gap [dbu_to_um [expr {$left - $other_right}]]"
        }
      }
      if {$i < $total - 1} {
        lassign [lindex $cells [expr {$i + 1}]] other_left other_right other
        if {$other_left - $right < $site_width} {
          lappend gaps "east [$other getName] gap [dbu_to_um [expr {$other_left - $right}]]"
        }
      }
      foreach gap $gaps {
        incr count
        lappend lines [format "  %-40s %-28s %s" [$inst getName] [[$inst getMaster] getName] $gap]
      }
    }
  }
  return [list $checked [dbu_to_um $site_width] $count $lines]
}

# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------

proc check_reserved_tracks {block} {
  global reserved_layer reserved_every
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "check_reserved_tracks: the block has no $reserved_layer track grid"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set across {0 2}
  } else {
    set tracks [$grid getGridY]
    set across {1 3}
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set half  [expr {[$layer getWidth] / 2}]
  set reserved [expr {[llength $tracks] / $reserved_every}]

  # Shapes on the layer: signal wiring, supply wiring and block pins
  set shapes {}
  foreach net [$block getNets] {
    set kind [expr {[$net isSpecial] ? "supply" : "signal"}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach item [wire_shapes $wire] {
        lassign $item shape_kind layer_name box
        if {$layer_name eq $reserved_layer} {
          lappend shapes [list [$net getName] "$kind $shape_kind" $box]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach box [sbox_rects $sbox $reserved_layer] {
          lappend shapes [list [$net getName] "supply [expr {[$sbox isVia] ? "via" : "wire"}]" $box]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $reserved_layer} {
          lappend shapes [list [$bterm getName] "pin" [box_list $box]]
        }
      }
    }
  }

  set count 0
  set lines {}
  foreach item $shapes {
    lassign $item name kind box
    set low  [lindex $box [lindex $across 0]]
    set high [lindex $box [lindex $across 1]]
    set index [expr {int(ceil(double($low - $half - $first) / $pitch))}]
    if {$index < 0} {
      set index 0
    }
    for {} {$index < [llength $tracks]} {incr index} {
      set track [expr {$first + $index * $pitch}]
      if {$track - $half >= $high} {
        break
      }
      if {$track + $half > $low && $index % $reserved_every == $reserved_every - 1} {
        incr count
        lappend lines [format "  %-40s %-14s track %5d at %s  %s" $name $kind $index [dbu_to_um $track] [box_text $box]]
      }
    }
  }

  # Obstructions in place, for the record
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      incr blocked
    }
  }
  return [list [llength $tracks] $reserved $blocked [llength $shapes] $count $lines]
}

# ---------------------------------------------------------------------------
# Run and report
# ---------------------------------------------------------------------------

proc run_check {} {
  global listed_max clock_layers reserved_layer reserved_every pin_reach_um
  set layout [required_env LAYOUT]
  set report [required_env REPORT]
  set block [load_layout $layout]

  lassign [check_clock_layers $block] nonleaf_nets clock_shapes clock_count clock_lines
  lassign [check_padding $block] padded_cells site_um pad_count pad_lines
  lassign [check_reserved_tracks $block] track_count reserved blocked layer_shapes track_count_bad track_lines

  set total [expr {$clock_count + $pad_count + $track_count_bad}]
  set text {}
  lappend text "Manufacturability rule check"
  lappend text "Design  [$block getName]"
  lappend text "Layout  $layout"
  lappend text ""
  lappend text "Rule                                           Checked          Violations"
  lappend text [format "%-46s %-16s %d" "Non-leaf clock nets on [join $clock_layers -] only" "$nonleaf_nets nets" $clock_count]
  lappend text [format "%-46s %-16s %d" "One free site beside padded cells" "$padded_cells cells" $pad_count]
  lappend text [format "%-46s %-16s %d" "Every ${reserved_every}th $reserved_layer track free" "$reserved tracks" $track_count_bad]
  lappend text ""
  lappend text "Clock layers: $clock_shapes shapes of $nonleaf_nets non-leaf clock nets, pin reach $pin_reach_um um"
  lappend text {*}[lrange $clock_lines 0 [expr {$listed_max - 1}]]
  lappend text "Padding: site width $site_um um"
  lappend text {*}[lrange $pad_lines 0 [expr {$listed_max - 1}]]
  lappend text "Reserved tracks: $reserved of $track_count $reserved_layer tracks, $blocked obstructions, $layer_shapes shapes on $reserved_layer"
  lappend text {*}[lrange $track_lines 0 [expr {$listed_max - 1}]]
  lappend text ""
  if {$total == 0} {
    lappend text "RULES PASS"
  } else {
    lappend text "RULES FAIL: $total violations"
  }

  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out [join $text \n]
  close $out
  puts [join $text \n]
  return $total
}

if {[catch {run_check} result]} {
  puts "check_rules: cannot run: $result"
  exit 2
}
exit [expr {$result == 0 ? 0 : 1}]

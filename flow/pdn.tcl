# ===========================================================================
# pdn.tcl  Power grid of cte
# ===========================================================================

source flow/setup.tcl
read_timing_views
read_db $build/floorplan.odb

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strap positions
# ---------------------------------------------------------------------------
# M5 straps rise to M8 through via stacks only, so their M7 landing must sit
# on a free M7 track. Straps are 0.12 um wide, centred on the middle track of
# a group of four, and every pitch and gap is a whole number of groups
# (0.256 um).
set strap_width   0.12
set strap_gap     [expr {$m7_period - $strap_width}]
set free_centre   [expr {[m7_reserved_phase] + 2 * $m7_pitch}]
set core_box      [[ord::get_db_block] getCoreArea]
set core_left     [ord::dbu_to_microns [$core_box xMin]]

proc strap_offset {left} {
  global free_centre strap_width m7_period
  set offset [expr {fmod($free_centre - $strap_width / 2 - $left, $m7_period)}]
  if {$offset < 0} { set offset [expr {$offset + $m7_period}] }
  return [expr {$offset + 2 * $m7_period}]
}

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
# The 2.816 um pitch puts about three strap pairs over each register file;
# at twice that pitch the drop at the FIFO files read 3.5%.
add_pdn_stripe -grid core_grid -layer M5 -width $strap_width -spacing $strap_gap \
  -pitch [expr {11 * $m7_period}] -offset [strap_offset $core_left]
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.5

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------
# The register files have their supplies as M4 bars across the whole macro.
# The M5 pitch puts at least one pair of core straps over every macro, and
# this grid only drops vias from them onto the bars.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo 1.0

add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# M5 to M8 stacks
# ---------------------------------------------------------------------------
# The grid generator makes no via stack from the 0.12 um M5 straps to M8
# (no M6 or M7 rule fits that width), so single-cut stacks are dropped at
# every crossing, centred on the strap and hence on a free M7 track, at a
# pitch well above the cut spacing.
set stack_vias [lmap name {VIA56 VIA67 VIA78} { [[ord::get_db] getTech] findVia $name }]

# The via pads alone on M6 and M7 are under the minimum area of those layers,
# so each stack gets a short bar on both, along the layer's direction.
set tech      [[ord::get_db] getTech]
set m6        [$tech findLayer M6]
set m7        [$tech findLayer M7]
set pad_half  [ord::microns_to_dbu 0.036]
set pad_width [ord::microns_to_dbu 0.016]
set stack_pitch [ord::microns_to_dbu 0.32]
set stack_edge  [ord::microns_to_dbu 0.2]

proc strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq $layer_name} { lappend boxes $box }
    }
  }
  return $boxes
}

set stack_count 0
foreach net_name {VDD VSS} {
  set net    [[ord::get_db_block] findNet $net_name]
  set m5     [strap_boxes $net M5]
  set m8     [strap_boxes $net M8]
  set stacks [odb::dbSWire_create $net ROUTED]
  foreach strap $m5 {
    set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
    foreach bar $m8 {
      if {[$bar xMin] > $x || [$bar xMax] < $x} continue
      if {[$strap yMin] > [$bar yMin] || [$strap yMax] < [$bar yMax]} continue
      for {set y [expr {[$bar yMin] + $stack_edge}]} {$y <= [$bar yMax] - $stack_edge} {incr y $stack_pitch} {
        foreach via $stack_vias { odb::dbSBox_create $stacks $via $x $y STRIPE }
        odb::dbSBox_create $stacks $m6 [expr {$x - $pad_half}] [expr {$y - $pad_width}] \
          [expr {$x + $pad_half}] [expr {$y + $pad_width}] STRIPE
        odb::dbSBox_create $stacks $m7 [expr {$x - $pad_width}] [expr {$y - $pad_half}] \
          [expr {$x + $pad_width}] [expr {$y + $pad_half}] STRIPE
        incr stack_count
      }
    }
  }
}
puts "pdn: $stack_count M5 to M8 via stacks"
if {$stack_count == 0} { error "pdn: no M5 to M8 via stacks" }

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# No supply shape on M7 may touch a reserved track, and M6 and M7 carry vias
# only.
set reserved_centre [m7_reserved_phase]
set clash 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
      set left  [ord::dbu_to_microns [$box xMin]]
      set right [ord::dbu_to_microns [$box xMax]]
      set first [expr {ceil(($left - $reserved_centre - 0.048) / $m7_period)}]
      if {$reserved_centre + $first * $m7_period - 0.048 < $right} { incr clash }
    }
  }
}
if {$clash} { error "pdn: $clash supply shapes on M7 touch a reserved track" }

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} { error "pdn: $net_name has unconnected shapes" }
}

write_db $build/pdn.odb

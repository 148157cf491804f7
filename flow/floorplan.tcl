# ===========================================================================
# floorplan.tcl  Outline, rows, macros and pins of cte
# ===========================================================================

source flow/setup.tcl
read_layout_views
read_timing_views
read_verilog $build/synth.v
link_design cte
read_constraints

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core holds the scan netlist at 52% utilization, so each flop counts
# with the area of its scan twin.
set utilization 0.52
set aspect      1.6
set margin      1.08
set site_width  0.054
set row_height  0.27

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_(.*)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster SDFH${size}_$flavour]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized this way at RTL freeze and is now held at the frozen
# figures, so that a later netlist changes the utilization, not the outline.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set sized_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set sized_rows  [expr {round($core_area / $sized_width / $row_height)}]
set core_sites  3442
set core_rows   430
set core_width  [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f%% on the frozen outline, which 52%% would size as %.2f x %.2f um" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $sized_width [expr {$sized_rows * $row_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source_rule m7_tracks

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Four tracker macros per row at the bank pitch fix the bank region. The
# rest of the width is shared between the ingress and match logic to the
# west and the class match, sequencer and FIFO to the east, in the ratio of
# their planned areas.
set bank_pitch   22.0
set bank_width   [expr {4 * $bank_pitch}]
set west_share   [expr {52.0 / (52.0 + 37.0)}]
set core_left    $margin
set core_right   [expr {$margin + $core_width}]
set core_bottom  $margin
set core_top     [expr {$margin + $core_height}]
set bank_left    [expr {$core_left + $west_share * ($core_width - $bank_width)}]
set east_left    [expr {$bank_left + $bank_width}]
set east_width   [expr {$core_right - $east_left}]
puts [format "floorplan: west %.1f um, banks %.1f um, east %.1f um" \
  [expr {$bank_left - $core_left}] $bank_width $east_width]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Every macro stays in R0, which puts its pins on the west edge, towards the
# logic that drives it.
set halo 1.0

proc macro_list {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]
  }}} $found]
}

proc put_macro {inst x top_or_bottom} {
  global core_top core_bottom site_width halo
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {$site_width * round($x / $site_width)}]
  set y [expr {$top_or_bottom eq "north" ? $core_top - $height : $core_bottom}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0

  # Keep-out halo, written into the DEF with the macro
  set margin [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
  puts [format "macro: %-28s %s  x %7.3f  y %7.3f" [$inst getName] $top_or_bottom $x $y]
}

set banks [macro_list fakeregfile_128x64]
set fifos [macro_list fakeregfile_64x64]
if {[llength $banks] != 8 || [llength $fifos] != 2} {
  error "floorplan: expected 8 tracker and 2 FIFO macros, found [llength $banks] and [llength $fifos]"
}

# Banks 0 to 3 along the north edge and 4 to 7 along the south edge, each
# at the east end of its column so that its logic has the channel west of it.
set macro_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$bank_left + ($column + 1) * $bank_pitch - $macro_width - $halo}]
  put_macro $inst $x [expr {$index < 4 ? "north" : "south"}]
}

# FIFO halves a third of the way into the east region, leaving the east
# edge to the output registers.
foreach inst $fifos side {north south} {
  put_macro $inst [expr {$east_left + ($east_width - $macro_width) / 3.0}] $side
}

# ---------------------------------------------------------------------------
# Tap cells
# ---------------------------------------------------------------------------
# The taps also cut the rows one halo away from each macro.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Side pins alternate between two horizontal layers and south pins between
# two vertical ones, each snapped to a track of its layer.
set track_offset {M4 0.012 M5 0.012 M6 0.016}
set track_pitch  {M4 0.048 M5 0.048 M6 0.064}

proc snap_track {layer value} {
  global track_offset track_pitch
  if {$layer eq "M7"} { return [m7_free_track $value] }
  set offset [dict get $track_offset $layer]
  set pitch  [dict get $track_pitch $layer]
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc pin_size {layer} {
  return [dict get {M4 {0.240 0.024} M6 {0.240 0.032} M5 {0.024 0.240} M7 {0.032 0.240}} $layer]
}

# Names in the order of their places, spread evenly from first to last.
proc place_side {names side layers first last} {
  global die_width
  set count [llength $names]
  set step  [expr {($last - $first) / ($count - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [snap_track $layer [expr {$first + $index * $step}]]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size [pin_size $layer] -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# West, lane 0 northmost
set west_pins {}
foreach lane {0 1 2 3} {
  lappend west_pins lane${lane}_valid {*}[bus lane${lane}_msg 96]
}
place_side $west_pins west {M4 M6} [expr {$core_top - 1.0}] [expr {$core_bottom + 1.0}]

# East, events north of the trigger lines
set east_pins [list evt_valid {*}[bus evt_data 128] evt_ready {*}[bus trig_line 8]]
place_side $east_pins east {M4 M6} [expr {$core_top - 1.0}] [expr {$core_bottom + 1.0}]

# South: one scan pair at the middle of each chain's eighth of the width,
# the core clock, reset and scan enable at the middle, and the trig_clk pins
# in the east region under the trigger domain.
proc place_south {name x layer} {
  set x [snap_track $layer $x]
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size [pin_size $layer] -force_to_die_boundary
}

for {set chain 0} {$chain < 8} {incr chain} {
  set middle [expr {$core_left + ($chain + 0.5) * $core_width / 8}]
  place_south "scan_in\[$chain\]"  [expr {$middle - 0.6}] M5
  place_south "scan_out\[$chain\]" [expr {$middle + 0.6}] M5
}

set middle [expr {$core_left + $core_width / 2}]
place_south core_rst_n [expr {$middle - 1.2}] M5
place_south core_clk   $middle                M7
place_south scan_en    [expr {$middle + 1.2}] M5

set trig_pins [list trig_clk trig_rst_n {*}[bus bp_trig_in 4] {*}[bus bp_trig_out 4]]
set x [expr {$east_left + 2.0}]
foreach name $trig_pins layer {M7 M5 M5 M5 M5 M5 M5 M5 M5 M5} {
  place_south $name $x $layer
  set x [expr {$x + 0.8}]
}

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

write_db  $build/floorplan.odb
write_def $build/floorplan.def

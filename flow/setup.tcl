# ===========================================================================
# setup.tcl  Views, settings and shared procedures of the layout
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set lib_dir  $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------------------
# Speed grades
# ---------------------------------------------------------------------------
# A speed grade names its own functional constraints (FUNC_SDC) and a file
# of options (FLOW_OPTIONS) that sets only where it differs. Every default
# is release 1.0's, so its build and the ECO's on it are unchanged.
set func_sdc constraints/func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set func_sdc $::env(FUNC_SDC)
}

array set flow_option {}
if {[info exists ::env(FLOW_OPTIONS)] && $::env(FLOW_OPTIONS) ne ""} {
  source $::env(FLOW_OPTIONS)
  puts "options: [array get flow_option] from $::env(FLOW_OPTIONS)"
}

# The option's value, or the default where the grade leaves it
proc flow_option {name default} {
  global flow_option
  if {[info exists flow_option($name)]} { return $flow_option($name) }
  return $default
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
proc read_layout_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
}

# Slow corner only: the placed timing is judged at SS.
proc read_timing_views {} {
  global lib_dir
  foreach tag {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
}

proc read_constraints {} {
  global platform func_sdc
  read_sdc $func_sdc
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops power grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Repair and legalization pick from the same cells as synthesis, and scan
# flops, latches and clock gates stay with the scan steps and the source.
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
  set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* SDF* DHL* DLL* ICG*}
}

# ---------------------------------------------------------------------------
# Manufacturability rules
# ---------------------------------------------------------------------------
# The rule files are generated at build time. Before their generator lands
# a missing file is only reported, afterwards it stops the stage.
proc source_rule {name} {
  global build
  set file $build/rules/$name.tcl
  if {[file exists $file]} {
    puts "rules: $file"
    uplevel #0 [list source $file]
  } elseif {[file isdirectory flow/rules]} {
    error "rules: $file is missing; run the rule generator first"
  } else {
    puts "rules: $file not generated yet, stage runs without it"
  }
}

# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------
# Every fourth M7 track is kept free for the chip. The phase is taken from
# the M7 blockages of the rule file where they exist, else track 0 of each
# group of four is taken as reserved.
set m7_pitch   0.064
set m7_offset  0.016
set m7_period  [expr {4 * $m7_pitch}]

proc m7_reserved_phase {} {
  global m7_offset m7_period
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set m7    [$tech findLayer M7]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
    if {$width > 0.1} continue
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    return [expr {fmod($centre, $m7_period)}]
  }
  return [expr {fmod($m7_offset, $m7_period)}]
}

# x of the free M7 track nearest x, two tracks away from the reserved ones
proc m7_free_track {x} {
  global m7_pitch m7_period
  set phase [expr {[m7_reserved_phase] + 2 * $m7_pitch}]
  return [expr {$phase + $m7_period * round(($x - $phase) / $m7_period)}]
}

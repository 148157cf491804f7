# ===========================================================================
# spare.tcl  Spare cell groups in release 1.2's routed database
# ===========================================================================

source flow/setup.tcl
source flow/backend.tcl
set base $::env(SPARE_BASE)
read_corner_views {SS FF}
read_db $base/eco.odb
read_clocked_constraints
set_cell_choice
set_routing_layers -signal M2-M7
source_rule clock_layers

set block    [ord::get_db_block]
set db       [ord::get_db]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set rc_rules $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
# Every cell lies within reach_um (Manhattan) of a spare of each type of the
# small mix. Groups for reach are planned at plan_um from their centre, which
# leaves room for their own spread, and a shorter plan follows for any cell
# still out of reach. Each tie cell drives at most tie_fanout spare inputs.
# Four spare flops go into each scan chain, so the chains stay equal within
# one flop. Spares are LVT, the flavour of the critical cones.
set reach_um      12.0
set plan_um       10.5
set bin_um        0.5
set step_um       2.0
set tie_fanout    16
set flops_a_chain 4
set flavour       L
set prefix        spare

# Group of each bank: two for each bank, each holding the largest count of
# every type that the sample fix takes in any one bank
set bank_mix {
  INVx1 11  AO21x1 8  AO32x1 8  OR2x2 6  AND2x2 5  OR3x1 5  OA21x2 4  AND3x1 3
  AND5x1 3  AO332x1 3  NAND2x1 3  NOR2x1 3  OA211x2 3  OA331x1 3  OA332x1 3
  OAI21x1 3  AND4x1 2  AO221x1 2  AO331x1 2  AO33x2 2  OA33x2 2  AOI21x1 1
  OA222x2 1  OA22x2 1  OR4x1 1  OR5x1 1  XOR2x1 1  BUFx2 1
}

# Group of every other place
set small_mix {
  INVx1 2  BUFx2 1  NAND2x1 1  NOR2x1 1  AO21x1 1  OAI21x1 1  AO32x1 1  XOR2x1 1
}

# Units of the data flow that get a group at the centre of their flops
set unit_groups {
  ingress   {u_ingress.port_* u_ingress.g_lane*}
  compare   {u_cond_match.*}
  router    {u_router.*}
  align     {u_align.*}
  class     {u_class_match.*}
  sequencer {u_sequencer.*}
  fifo      {u_event_fifo.*}
  trigger   {u_trig_domain.*}
}

proc cell_master {type} {
  global db flavour
  set master [$db findMaster ${type}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} { error "spare: no master ${type}_ASAP7_75t_$flavour" }
  return $master
}

proc um {dbu_value} {
  global dbu
  return [expr {double($dbu_value) / $dbu}]
}

# ---------------------------------------------------------------------------
# Cells of the design
# ---------------------------------------------------------------------------
# Standard cells that logic could be changed at, taps and fill left out
set cell_points {}
set flop_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend cell_points [list $x $y]
  if {[string match SDFH* [$master getName]]} {
    lappend flop_points [list [string map {\\ {}} [$inst getName]] $x $y]
  }
}
puts "spare: [llength $cell_points] cells, [llength $flop_points] flops"

proc centre_of {points} {
  set sx 0.0; set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# ---------------------------------------------------------------------------
# Groups of the data flow
# ---------------------------------------------------------------------------
# The registers of each bank's update stage are split at their median
# height, and each half gets a group at its centre, beside the register
# file. The overflow maps are left out, because they lie with the router.
# The units get one each.
set bank_registers {read_msg read_kind forward_entry forward result}
set groups {}
for {set bank 0} {$bank < 8} {incr bank} {
  set points {}
  foreach flop $flop_points {
    lassign $flop name x y
    if {![regexp {^g_bank\[(\d+)\]\.u_bank\.([a-z_]+)} $name -> index register]} continue
    if {$index == $bank && $register in $bank_registers} { lappend points [list $x $y] }
  }
  if {[llength $points] < 2} { error "spare: no flops found for bank $bank" }
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  lappend groups [list bank${bank}a bank {*}[centre_of [lrange $points 0 [expr {$half - 1}]]]]
  lappend groups [list bank${bank}b bank {*}[centre_of [lrange $points $half end]]]
}
foreach {unit patterns} $unit_groups {
  set points {}
  foreach flop $flop_points {
    lassign $flop name x y
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend points [list $x $y]; break }
    }
  }
  if {[llength $points] == 0} { error "spare: no flops found for $unit" }
  lappend groups [list $unit unit {*}[centre_of $points]]
}

# ---------------------------------------------------------------------------
# Group cells
# ---------------------------------------------------------------------------
# A group's cells start at its centre. Every input is tied low, at most
# tie_fanout inputs to a tie cell, and every output stays open.
proc add_cells {name mix x y} {
  global block prefix tie_fanout dbu
  set created {}
  set inputs {}
  dict for {type count} $mix {
    set master [cell_master $type]
    set first 0
    while {[$block findInst ${prefix}_${name}_${type}_$first] ne "NULL"} { incr first }
    for {set index $first} {$index < $first + $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${name}_${type}_$index]
      lappend created $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}} { lappend inputs $iterm }
      }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    while {[$block findInst ${prefix}_${name}_tie_$tie_index] ne "NULL"} { incr tie_index }
    set tie_name ${prefix}_${name}_tie_$tie_index
    set tie [odb::dbInst_create $block [cell_master TIELOx1] $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_net]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] { $iterm connect $net }
    lappend created $tie
  }
  foreach inst $created {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  return $created
}

# Only the new cells move: every other cell is locked around the
# legalization, which puts each new cell on the free site nearest its
# start with the padding rule applied.
proc legalize_new {created} {
  global block
  set new [dict create]
  foreach inst $created { dict set new [$inst getName] 1 }
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  source_rule padding
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# Centre of each group's placed cells
proc placed_centres {} {
  global block prefix
  array set sx {}; array set sy {}; array set count {}
  foreach inst [$block getInsts] {
    if {![regexp "^${prefix}_(\[a-z0-9\]+)_" [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {![info exists count($group)]} { set count($group) 0; set sx($group) 0.0; set sy($group) 0.0 }
    incr count($group)
    set sx($group) [expr {$sx($group) + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sy($group) [expr {$sy($group) + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set centres {}
  foreach group [lsort [array names count]] {
    lappend centres [list $group [expr {$sx($group) / $count($group)}] [expr {$sy($group) / $count($group)}]]
  }
  return $centres
}

global_route -start_incremental
set spare_cells {}
set data_flow_cells {}
foreach group $groups {
  lassign $group name kind gx gy
  lappend data_flow_cells {*}[add_cells $name [expr {$kind eq "bank" ? $bank_mix : $small_mix}] $gx $gy]
}
legalize_new $data_flow_cells
lappend spare_cells {*}$data_flow_cells

# ---------------------------------------------------------------------------
# Groups for reach
# ---------------------------------------------------------------------------
# The distance from every bin of 0.5 um to the nearest spare of each type
# of the small mix is a Manhattan distance transform over the core. While
# some cell lies farther than reach_um from a type, a group goes to the
# candidate point, on a grid of 2 um off the macros, that brings the most
# such cells within plan_um of its centre. The new groups are placed, and
# the round is repeated with a shorter plan.
set core [$block getCoreArea]
set columns [expr {int(ceil([um [$core xMax]] / $bin_um)) + 2}]
set rows    [expr {int(ceil([um [$core yMax]] / $bin_um)) + 2}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - 1.0}] [expr {[um [$box yMin]] - 1.0}] \
    [expr {[um [$box xMax]] + 1.0}] [expr {[um [$box yMax]] + 1.0}]]
}

proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Distance in um from each bin to the nearest spare of one type, as a flat
# list over the bins, row by row
proc type_distances {type} {
  global block prefix columns rows bin_um flavour
  set far 1e9
  set grid [lrepeat [expr {$columns * $rows}] $far]
  foreach inst [$block getInsts] {
    if {![string match "${prefix}_*_${type}_*" [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "${type}_ASAP7_75t_$flavour"} continue
    set box [$inst getBBox]
    set i [expr {int([um [expr {([$box xMin] + [$box xMax]) / 2}]] / $bin_um)}]
    set j [expr {int([um [expr {([$box yMin] + [$box yMax]) / 2}]] / $bin_um)}]
    lset grid [expr {$j * $columns + $i}] 0.0
  }
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set k [expr {$j * $columns + $i}]
      set d [lindex $grid $k]
      if {$i > 0} { set d [expr {min($d, [lindex $grid [expr {$k - 1}]] + $bin_um)}] }
      if {$j > 0} { set d [expr {min($d, [lindex $grid [expr {$k - $columns}]] + $bin_um)}] }
      lset grid $k $d
    }
  }
  for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    for {set i [expr {$columns - 1}]} {$i >= 0} {incr i -1} {
      set k [expr {$j * $columns + $i}]
      set d [lindex $grid $k]
      if {$i < $columns - 1} { set d [expr {min($d, [lindex $grid [expr {$k + 1}]] + $bin_um)}] }
      if {$j < $rows - 1} { set d [expr {min($d, [lindex $grid [expr {$k + $columns}]] + $bin_um)}] }
      lset grid $k $d
    }
  }
  return $grid
}

# Cells farther than reach_um from a spare of some type of the small mix.
# A bin's distance is taken one bin longer, for the cell's place within it.
proc cells_out_of_reach {} {
  global cell_points small_mix columns bin_um reach_um
  set far {}
  set grids {}
  foreach type [dict keys $small_mix] { lappend grids [type_distances $type] }
  set farthest 0.0
  foreach point $cell_points {
    lassign $point x y
    set k [expr {int($y / $bin_um) * $columns + int($x / $bin_um)}]
    set worst 0.0
    foreach grid $grids { set worst [expr {max($worst, [lindex $grid $k])}] }
    set worst [expr {$worst + $bin_um}]
    set farthest [expr {max($farthest, $worst)}]
    if {$worst > $reach_um} { lappend far $point }
  }
  return [list $farthest $far]
}

set cover_index 0
set reach_rounds 0
set plan $plan_um
lassign [cells_out_of_reach] farthest far
puts "spare: data flow groups leave [llength $far] cells out of reach, farthest $farthest um"
while {[llength $far]} {
  incr reach_rounds
  if {$reach_rounds > 4} { error "spare: [llength $far] cells still out of reach after four rounds" }
  array unset uncovered
  array set uncovered {}
  foreach point $far {
    lassign $point x y
    set key [expr {int($x)}],[expr {int($y)}]
    if {[info exists uncovered($key)]} { incr uncovered($key) } else { set uncovered($key) 1 }
  }
  set candidates {}
  for {set cx [expr {[um [$core xMin]] + $step_um / 2}]} {$cx < [um [$core xMax]]} {set cx [expr {$cx + $step_um}]} {
    for {set cy [expr {[um [$core yMin]] + $step_um / 2}]} {$cy < [um [$core yMax]]} {set cy [expr {$cy + $step_um}]} {
      if {[on_macro $cx $cy]} continue
      set keys {}
      set reach [expr {int($plan) + 1}]
      for {set i [expr {int($cx) - $reach}]} {$i <= int($cx) + $reach} {incr i} {
        for {set j [expr {int($cy) - $reach}]} {$j <= int($cy) + $reach} {incr j} {
          if {abs($i + 0.5 - $cx) + abs($j + 0.5 - $cy) <= $plan} { lappend keys $i,$j }
        }
      }
      lappend candidates [list $cx $cy $keys]
    }
  }
  set round_cells {}
  while {[array size uncovered]} {
    set best ""
    set best_count 0
    foreach candidate $candidates {
      lassign $candidate cx cy keys
      set count 0
      foreach key $keys {
        if {[info exists uncovered($key)]} { incr count $uncovered($key) }
      }
      if {$count > $best_count} { set best_count $count; set best $candidate }
    }
    if {$best eq ""} { error "spare: [array size uncovered] bins cannot be reached" }
    incr cover_index
    lassign $best cx cy keys
    set name [format area%03d $cover_index]
    lappend groups [list $name area $cx $cy]
    lappend round_cells {*}[add_cells $name $small_mix $cx $cy]
    foreach key $keys { unset -nocomplain uncovered($key) }
  }
  legalize_new $round_cells
  lappend spare_cells {*}$round_cells
  set plan [expr {$plan - 1.0}]
  lassign [cells_out_of_reach] farthest far
  puts "spare: reach round $reach_rounds, $cover_index groups for reach, [llength $far] cells out of reach, farthest $farthest um"
}
puts "spare: [llength $groups] groups, $cover_index of them for reach"

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
# Each chain takes its flops in the groups nearest to most of its members,
# data flow groups with at least 20 members within 10 um first, a group
# holding one flop at most. Chain 7 takes them among its core_clk flops,
# after the lockup latch.
set chain_file [open $base/scan_chains.txt r]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set chains {}
foreach line $chain_lines {
  set words [regexp -all -inline {\S+} $line]
  lappend chains [lmap word [lrange $words 3 end] { string map {\\ {}} $word }]
}
if {[llength $chains] != 8} { error "spare: [llength $chains] chains in $base/scan_chains.txt" }

set centres [placed_centres]
array set flop_group {}
set flop_cells {}
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  set after_latch [expr {$chain != 7}]
  foreach name [lindex $chains $chain] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare: chain $chain member $name is not in the database" }
    if {[string match DLL* [[$inst getMaster] getName]]} { set after_latch 1; continue }
    if {!$after_latch} continue
    lassign [$inst getLocation] x y
    lappend members [list $name [um $x] [um $y]]
  }
  set chain_members($chain) $members
  set ranking {}
  foreach centre $centres {
    lassign $centre name gx gy
    if {[info exists flop_group($name)]} continue
    set near 0
    foreach member $members {
      lassign $member member_name x y
      if {abs($x - $gx) + abs($y - $gy) <= 10.0} { incr near }
    }
    set data_flow [expr {![string match area* $name] && $near >= 20}]
    lappend ranking [list $name $data_flow $near $gx $gy]
  }
  set ranking [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $ranking]]
  set chain_flops($chain) {}
  foreach pick [lrange $ranking 0 [expr {$flops_a_chain - 1}]] {
    lassign $pick name data_flow near gx gy
    set flop_group($name) $chain
    set created [add_cells $name {SDFHx1 1} $gx $gy]
    lappend flop_cells {*}$created
    foreach inst $created {
      if {[string match SDFH* [[$inst getMaster] getName]]} { lappend chain_flops($chain) $inst }
    }
  }
}
legalize_new $flop_cells
lappend spare_cells {*}$flop_cells
global_connect
puts "spare: [llength $spare_cells] cells created, tie cells included"

# ---------------------------------------------------------------------------
# Clock and scan of the spare flops
# ---------------------------------------------------------------------------
# Each spare flop is stitched into its chain ahead of the nearest member
# that an ungated leaf of core_clk clocks, and hangs on that member's leaf,
# so that a fix can use it without a clock change. The member's scan input
# net feeds the spare, the spare feeds the member, and the spare's scan
# enable is the member's. Both links then see the skew of one leaf. A spare
# on the nearest free leaf instead missed hold by 9.7 ps at FF into a member
# behind a clock gate.
proc ungated_leaf_nets {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [$net getName] 1
    }
  }
  return $leaves
}

set leaves [ungated_leaf_nets]
puts "spare: [dict size $leaves] ungated leaf nets of core_clk"
set touched_nets {}
set stitched {}
for {set chain 0} {$chain < 8} {incr chain} {
  set used {}
  foreach flop $chain_flops($chain) {
    lassign [$flop getLocation] fx fy
    set fx [um $fx]; set fy [um $fy]

    set member ""; set best_distance 1e9
    foreach entry $chain_members($chain) {
      lassign $entry name x y
      if {$name in $used} continue
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance >= $best_distance} continue
      set clock_net [[[$block findInst $name] findITerm CLK] getNet]
      if {![dict exists $leaves [$clock_net getName]]} continue
      set member $name
      set best_distance $distance
    }
    if {$member eq ""} { error "spare: chain $chain has no member on an ungated leaf" }
    lappend used $member
    set member_inst [$block findInst $member]
    set clock_net [[$member_inst findITerm CLK] getNet]
    set scan_in   [$member_inst findITerm SI]
    set scan_net  [$scan_in getNet]
    set enable    [[$member_inst findITerm SE] getNet]
    set link      [odb::dbNet_create $block [$flop getName]_scan]
    [$flop findITerm CLK] connect $clock_net
    $scan_in disconnect
    [$flop findITerm SI] connect $scan_net
    [$flop findITerm QN] connect $link
    $scan_in connect $link
    [$flop findITerm SE] connect $enable
    lappend touched_nets [$clock_net getName] [$scan_net getName] [$enable getName]
    lappend stitched [list $chain [$flop getName] $member [format %.1f $best_distance]]
  }
}

# Chain list with the spares ahead of their members
set out [open $build/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  foreach name [lindex $chains $chain] {
    foreach entry $stitched {
      lassign $entry entry_chain flop member
      if {$entry_chain == $chain && $member eq $name} { lappend members $flop }
    }
    lappend members $name
  }
  set escaped [lmap name $members { regsub -all {([\[\]])} $name {\\\1} }]
  puts $out "chain $chain [llength $members] [join $escaped { }]"
}
close $out

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
proc destroy_wires {net_names} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
  }
  return $count
}

proc route_changed {report} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $report \
    -verbose 1
  drt::detailed_route_num_drvs
}

proc extracted_slack {} {
  global rc_rules build
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build/spare.spef
  foreach scene {ss ff} { read_spef -corner $scene $build/spare.spef }
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

puts "spare: wires of [destroy_wires $touched_nets] nets removed"
global_route -end_incremental
set routed_violations [route_changed $build/reports/spare_drc.rpt]
set violations $routed_violations
lassign [extracted_slack] setup_placed hold_placed
puts [format "spare: routed, setup %.1f ps, hold %.1f ps, %d routing violations" \
  $setup_placed $hold_placed $routed_violations]
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/spare_routed_hold.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/spare_routed_setup.rpt
write_db $build/spare_routed.odb

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# As in the ECO stages: hold below 5 ps and setup below 10 ps only. Every
# cell is untouchable, so the repair can only add buffers, and the cells it
# adds are legalized with all others locked.
set hold_margin  5.0
set setup_margin 10.0
set repaired 0
if {$setup_placed < $setup_margin || $hold_placed < $hold_margin} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  set_dont_touch [get_cells *]
  if {$setup_placed < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
  if {$hold_placed < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }
  unset_dont_touch [get_cells *]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set nets {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED; continue }
    if {[dict exists $before [$inst getName]]
        && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [[$iterm getNet] getName] }
    }
  }
  set repaired [llength [lsort -unique $nets]]
  destroy_wires $nets
  global_route -end_incremental
  set violations [route_changed $build/reports/spare_drc.rpt]
}
lassign [extracted_slack] setup_after hold_after
puts [format "spare: after, setup %.1f ps, hold %.1f ps, %d routing violations" \
  $setup_after $hold_after $violations]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Each group with its placed centre and spread, the cells by type, and the
# farthest cell of the design from its nearest group.
array set members_of {}
foreach inst [$block getInsts] {
  if {![regexp "^${prefix}_(\[a-z0-9\]+)_" [$inst getName] -> group]} continue
  lappend members_of($group) $inst
}
set report $build/reports/spare.rpt
set out [open $report w]
puts $out [format "%-10s %-5s %7s %7s %7s %7s %6s %5s %9s" Group Kind "x um" "y um" "Plan x" "Plan y" Cells Ties "Area um2"]
set placed_centres {}
set total_area 0.0
array set type_count {}
foreach group $groups {
  lassign $group name kind gx gy
  set points {}
  set area 0.0
  set ties 0
  foreach inst $members_of($name) {
    set box [$inst getBBox]
    lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set type [regsub {_ASAP7_75t_.*} [$master getName] {}]
    if {[info exists type_count($kind,$type)]} { incr type_count($kind,$type) } else { set type_count($kind,$type) 1 }
    if {[string match TIELO* $type]} { incr ties }
  }
  lassign [centre_of $points] px py
  lappend placed_centres [list $name $px $py]
  set total_area [expr {$total_area + $area}]
  puts $out [format "%-10s %-5s %7.1f %7.1f %7.1f %7.1f %6d %5d %9.3f" $name $kind $px $py $gx $gy \
    [expr {[llength $members_of($name)] - $ties}] $ties $area]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $out ""
puts $out [format "Groups %d, spare cells and ties %d, area %.3f um2 (%.2f%% of the core)" \
  [llength $groups] [llength $spare_cells] $total_area [expr {100.0 * $total_area / $core_area}]]
puts $out [format "Farthest cell from a spare of some type of the small mix %.1f um, reach %.1f um, %d rounds for reach" \
  $farthest $reach_um $reach_rounds]
puts $out ""
puts $out "Cells by kind of group and type"
foreach key [lsort [array names type_count]] {
  puts $out [format "  %-24s %5d" $key $type_count($key)]
}
puts $out ""
puts $out "Spare flops: chain, flop, stitched ahead of, distance um, clock net"
foreach entry $stitched {
  lassign $entry chain flop member distance
  puts $out [format "  %d %-26s %-56s %5s %s" $chain $flop $member $distance [[[[$block findInst $flop] findITerm CLK] getNet] getName]]
}
puts $out ""
puts $out [format "%-10s %12s %12s" Stage "Setup ps" "Hold ps"]
puts $out [format "%-10s %12.1f %12.1f" routed $setup_placed $hold_placed]
puts $out [format "%-10s %12.1f %12.1f" repaired $setup_after $hold_after]
puts $out "Nets with cells changed in the repair round $repaired"
puts $out "Routing violations $routed_violations after the spares, $violations at the end"
close $out
report_tns                                                     >> $report
report_checks -path_delay max -group_path_count 5 -digits 1    >> $report
report_checks -path_delay min -group_path_count 5 -digits 1    >> $report
if {$setup_after < 0 || $hold_after < 0 || $violations} {
  puts "spare: the layout misses timing or routing, see $report"
}

write_db $build/eco.odb

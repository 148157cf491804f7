# ===========================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ===========================================================================

source flow/setup.tcl
read_timing_views
read_db $build/global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8

# ---------------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------------
proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell [$iterm getInst]] }
  }
  return ""
}

# Input port behind a net, through clock gates, buffers and inverters
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    lassign $driver kind what
    if {$kind eq "port"} { return $what }
    set master [[$what getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$what findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$what findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_of {inst} { source_port [[$inst findITerm CLK] getNet] }

# ---------------------------------------------------------------------------
# Scan flops by domain
# ---------------------------------------------------------------------------
set core_flops {}
set trig_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_of $inst] {
    core_clk { lappend core_flops $inst }
    trig_clk { lappend trig_flops $inst }
    default  { error "scan_stitch: [$inst getName] has no clock from a port" }
  }
}

# A synchronizer's first stage reads another domain or a reset port; no chain
# may end on one.
proc first_stage {inst own_clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    lassign $driver kind what
    if {$kind eq "port"} { return [string match *rst_n $what] }
    set master [[$what getMaster] getName]
    if {[string match SDFH* $master]} { return [expr {[clock_of $what] ne $own_clock}] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [[$what findITerm A] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }
proc by_y {a b} { expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]} }

# Up the west half of a strip and back down the east half, so that a chain
# starts and ends by its pins on the south edge.
proc serpentine {flops} {
  set flops [lsort -command by_x $flops]
  set half  [expr {[llength $flops] / 2}]
  set up    [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
  set down  [lreverse [lsort -command by_y [lrange $flops $half end]]]
  concat $up $down
}

# ---------------------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------------------
# Every chain gets the same number of flops within one. Chain 7 holds all
# trig_clk flops and fills up with core_clk flops from the east strip.
set total  [expr {[llength $core_flops] + [llength $trig_flops]}]
set base   [expr {$total / $chain_count}]
set extra  [expr {$total % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
}
if {[llength $trig_flops] >= [lindex $lengths end]} {
  error "scan_stitch: [llength $trig_flops] trig_clk flops exceed one chain"
}

set core_flops [lsort -command by_x $core_flops]
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $chain_count - 1} { set count [expr {$count - [llength $trig_flops]}] }
  lappend chains [serpentine [lrange $core_flops $next [expr {$next + $count - 1}]]]
  incr next $count
}

# ---------------------------------------------------------------------------
# Chain ends
# ---------------------------------------------------------------------------
# A chain ends on a register with a synchronous reset, so that its scan
# output is known after reset in functional mode, and never on a
# synchronizer's first stage. Synthesis names such registers $_SDFF*. The
# register must also take the clock straight from the tree: a gated one
# whose gate stays shut during reset keeps its unknown start value.
proc ungated {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} { return 0 }
  lassign $driver kind what
  if {$kind eq "port"} { return 1 }
  expr {![string match ICG* [[$what getMaster] getName]]}
}

proc good_end {inst} {
  expr {[string match {*$_SDFF*} [$inst getName]] && [ungated $inst] && ![first_stage $inst core_clk]}
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set last  [expr {[llength $order] - 1}]
  if {[good_end [lindex $order $last]]} continue
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {[good_end [lindex $order $index]]} break
  }
  if {$index < 0} { error "scan_stitch: chain $chain has no register with a reset to end on" }
  set swap  [lindex $order $index]
  set order [lreplace $order $index $index [lindex $order $last]]
  lset order $last $swap
  lset chains $chain $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Lockup latch on trig_clk, open while trig_clk is low, so the last trig_clk
# flop holds its value for half a cycle into the first core_clk flop.
proc lockup_latch {after} {
  global block db
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$after getMaster] getName] -> flavour
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_$flavour] scan_lockup_trig_core]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $after QN]
  lassign [centre $after] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

set order_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set names {}
  set members [lindex $chains $chain]
  if {$chain == $chain_count - 1} {
    # trig_clk flops from the scan input onwards, nearest first
    set trig_order [serpentine $trig_flops]
    foreach flop $trig_order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      lappend names [$flop getName]
    }
    set latch [lockup_latch [lindex $trig_order end]]
    set previous [odb::dbNet_create $block scan_lockup_trig_core_q]
    [$latch findITerm Q] connect $previous
    lappend names [$latch getName]
  }
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    lappend names [$flop getName]
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  $bterm disconnect
  $bterm connect $previous
  puts $order_file "chain $chain [llength $names] [join $names { }]"
  puts [format "scan_stitch: chain %d, %d cells" $chain [llength $names]]
}
close $order_file

# ---------------------------------------------------------------------------
# Tied scan outputs
# ---------------------------------------------------------------------------
# The source ties scan_out low; those buffers and tie cells now drive
# nothing and go.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

global_connect
write_db $build/scan_stitch.odb
write_verilog $build/scan_stitch.v

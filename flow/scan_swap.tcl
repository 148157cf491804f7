# ===========================================================================
# scan_swap.tcl  Replace every flop by its scan twin
# ===========================================================================

source flow/setup.tcl
read_timing_views
read_db $build/pdn.odb

# Each DFFHQNxN becomes SDFHxN of the same flavour, under the same name and
# at the same place. SE joins scan_en, SI stays open until the chains are
# stitched by location after global placement.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} continue
  set master [$db findMaster SDFH${size}_$flavour]
  if {$master eq "NULL"} { error "scan_swap: no SDFH${size}_$flavour" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  $inst rename "${name}_unswapped"
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DLL|DHL)} [[$inst getMaster] getName]]} { incr left }
}
puts "scan_swap: $swapped flops swapped, $left non-scan storage cells left"
if {$left} { error "scan_swap: $left flops have no scan twin" }

global_connect
write_db $build/scan_swap.odb
write_def $build/scan_swap.def

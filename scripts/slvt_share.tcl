# ===========================================================================
# slvt_share.tcl  SLVT share of the standard cells
# ===========================================================================

# LAYOUT names the .odb or .def. Fill, decap and tap cells are not counted.

source [file join [file dirname [info script]] layout_common.tcl]

set limit_pct 35.0

proc run_check {} {
  global limit_pct
  set block [load_layout [required_env LAYOUT]]
  array set count {}
  array set area {}
  set total 0
  set total_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
      continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      set flavour other
    }
    incr count($flavour)
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    set area($flavour) [expr {[info exists area($flavour)] ? $area($flavour) + $size : $size}]
    incr total
    set total_area [expr {$total_area + $size}]
  }
  if {$total == 0} {
    error "no standard cells"
  }

  puts [format "%-8s %8s %8s %8s" Flavour Cells Share Area]
  foreach flavour [lsort [array names count]] {
    puts [format "%-8s %8d %7.1f%% %7.1f%%" $flavour $count($flavour) \
      [expr {100.0 * $count($flavour) / $total}] [expr {100.0 * $area($flavour) / $total_area}]]
  }
  set slvt [expr {[info exists count(SL)] ? $count(SL) : 0}]
  set share [expr {100.0 * $slvt / $total}]
  set pass [expr {$share <= $limit_pct}]
  puts [format "slvt_share_pct %.1f (%d of %d cells, limit %.0f%%) %s" $share $slvt $total $limit_pct \
    [expr {$pass ? "PASS" : "FAIL"}]]
  return $pass
}

if {[catch {run_check} result]} {
  puts "slvt_share: cannot run: $result"
  exit 2
}
exit [expr {$result ? 0 : 1}]

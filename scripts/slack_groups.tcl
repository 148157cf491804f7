# ===========================================================================
# slack_groups.tcl  Setup endpoints below a slack, grouped by start and end
# ===========================================================================

# LAYOUT names a .def or .odb of the flow, SDC the functional constraints,
# SPEF the SS parasitics and SLACK the bound in ps. Without SPEF, as for a
# trial at placement or global route, the wires are estimated from the
# placement and the report says so. Every endpoint whose
# worst setup path at SS has less slack is counted under the family of its
# start and end: instance names with every index replaced by '*'. The
# report gives each family's count, worst slack, and the worst path's cells
# and wire delay. One corner is loaded, as at sign-off.

source [file join [file dirname [info script]] layout_common.tcl]

proc family {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]}]"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]}]
  set name [regsub -all {_[0-9]+_} $name {_*_}]
  if {[[$inst getMaster] isBlock]} {
    return "macro [regsub -all {/[A-Za-z_]+(\[\*\])?$} $name {}]/[$pin port_name]"
  }
  return $name
}

proc run_report {} {
  set corner SS
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    }
  }
  foreach lib [lsort [glob $lib_dir/fakeregfile_*.lib]] { read_liberty $lib }
  load_layout [required_env LAYOUT]
  set ::clock_tree_built 1
  read_sdc [required_env SDC]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics: $::env(SPEF)"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
  }
  set bound [required_env SLACK]

  set ends [find_timing_paths -path_delay max -group_path_count 200000 \
              -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
  puts "endpoints below $bound ps at $corner: [llength $ends]"
  set families {}
  foreach path_end $ends {
    set key "[family [get_property $path_end startpoint]] -> [family [get_property $path_end endpoint]]"
    set slack [get_property $path_end slack]
    if {![dict exists $families $key]} {
      set cells 0; set wire 0.0; set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![$pin is_top_level_port]} {
          if {[sta::pin_direction $pin] eq "output"} { incr cells } elseif {$previous ne ""} {
            set wire [expr {$wire + $arrival - $previous}]
          }
        }
        set previous $arrival
      }
      dict set families $key [list 0 $slack $cells $wire]
    }
    lassign [dict get $families $key] count worst cells wire
    dict set families $key [list [incr count] $worst $cells $wire]
  }
  puts [format "%6s %9s %5s %8s  %s" Count "Worst ps" Cells "Wire ps" "Start -> end"]
  foreach key [lsort -command {apply {{a b} {
      upvar families f
      expr {[lindex [dict get $f $a] 1] < [lindex [dict get $f $b] 1] ? -1 : 1}}}} [dict keys $families]] {
    lassign [dict get $families $key] count worst cells wire
    puts [format "%6d %9.1f %5d %8.1f  %s" $count $worst $cells $wire $key]
  }
}

if {[catch {run_report} result]} {
  puts "slack_groups: cannot run: $result"
  exit 2
}
exit 0

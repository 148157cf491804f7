# ===========================================================================
# clock_report.tcl  core_clk insertion delay and skew by corner
# ===========================================================================

# LAYOUT names a .odb or .def with a built tree and SDC the flow's
# constraints. SPEF_SS, SPEF_TT and SPEF_FF are read when given, otherwise
# parasitics are estimated from placement. MACRO_LIBS overrides the kit's
# register file Liberty.

source [file join [file dirname [info script]] layout_common.tcl]

set clock_name    core_clk
set corners       {SS TT FF}
set insertion_ps  350.0
set skew_ps       80.0

# ---------------------------------------------------------------------------
# Libraries by corner
# ---------------------------------------------------------------------------

# Every flavour is read, because the layout is loaded after the libraries.
# The releases are those of the platform's own lists, since the kit holds a
# later SIMPLE release for FF only.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set flavours {RVT LVT SLVT}

proc corner_libs {corner} {
  global releases flavours
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach flavour $flavours {
    dict for {group release} $releases {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    }
  }
  if {[info exists ::env(MACRO_LIBS)] && $::env(MACRO_LIBS) ne ""} {
    lappend libs {*}$::env(MACRO_LIBS)
  } else {
    lappend libs {*}[lsort [glob $lib_dir/fakeregfile_*.lib]]
  }
  return $libs
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

proc clock_sinks {block} {
  global clock_name
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend registers $pin
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
          && [clock_source $iterm] eq $clock_name} {
        lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $registers $macro_pins]
}

# Late rising arrival of the clock at a pin in one scene
proc clock_arrival {pin scene} {
  global clock_name
  sta::redirect_string_begin
  catch {sta::report_arrival -scene $scene $pin}
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock_name \\^\\) r (\\S+):(\\S+)" $line -> early late] && [string is double -strict $late]} {
      return $late
    }
  }
  return ""
}

proc spread {pins scene} {
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} {
      continue
    }
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
  }
  return [list $low $high]
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

proc run_check {} {
  global clock_name corners insertion_ps skew_ps
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
  set block [load_layout [required_env LAYOUT]]
  read_sdc [required_env SDC]
  set_propagated_clock [all_clocks]

  set spef_read 1
  foreach corner $corners {
    if {[info exists ::env(SPEF_$corner)] && $::env(SPEF_$corner) ne ""} {
      read_spef -corner [string tolower $corner] $::env(SPEF_$corner)
    } else {
      set spef_read 0
    }
  }
  if {!$spef_read} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }

  lassign [clock_sinks $block] registers macro_pins
  if {[llength $registers] == 0} {
    error "no register is clocked by $clock_name"
  }
  puts "Clock $clock_name: [llength $registers] register pins, [llength $macro_pins] macro clock pins, parasitics [expr {$spef_read ? "SPEF" : "estimated"}]"
  puts [format "%-6s %-10s %12s %12s %10s" Corner Sinks "Least ps" "Insertion ps" "Skew ps"]

  set pass 1
  foreach corner $corners {
    foreach {group pins} [list registers $registers macros $macro_pins] {
      if {[llength $pins] == 0} {
        continue
      }
      lassign [spread $pins [string tolower $corner]] low high
      if {$low eq ""} {
        error "no arrival at $group pins at $corner"
      }
      set skew [expr {$high - $low}]
      set fine [expr {$high <= $insertion_ps && $skew <= $skew_ps}]
      if {!$fine} {
        set pass 0
      }
      puts [format "%-6s %-10s %12.1f %12.1f %10.1f %s" $corner $group $low $high $skew [expr {$fine ? "" : "FAIL"}]]
    }
  }
  puts [format "clock_report %s (limits %.0f ps insertion, %.0f ps skew)" [expr {$pass ? "PASS" : "FAIL"}] $insertion_ps $skew_ps]
  return $pass
}

if {[catch {run_check} result]} {
  puts "clock_report: cannot run: $result"
  exit 2
}
exit [expr {$result ? 0 : 1}]

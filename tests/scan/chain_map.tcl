# ===========================================================================
# chain_map.tcl  Scan chain lengths and inversion from a netlist
# ===========================================================================
# tclsh chain_map.tcl NETLIST CHAIN_FILE OUT_SVH

source [file join [file dirname [info script]] netlist_read.tcl]

lassign $argv netlist chain_file out_svh
foreach path [list $netlist $chain_file] {
  if {![file readable $path]} {
    puts stderr "chain_map: $path is missing"
    exit 1
  }
}

read_netlist $netlist {Y Q QN GCLK H L CON SN}

# ---------------------------------------------------------------------------
# Link tracing
# ---------------------------------------------------------------------------
# From a chain input back through buffers and inverters to its source,
# giving the source and the number of inverters on the way.
proc trace_back {net} {
  global drivers masters alias
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    while {[info exists alias($net)]} { set net $alias($net) }
    if {![info exists drivers($net)]} { return [list none $inverters] }
    lassign $drivers($net) inst pin
    if {$inst eq "port"} { return [list [list port $pin] $inverters] }
    set master $masters($inst)
    if {[regexp {^INV} $master]} {
      incr inverters
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list [list $inst $pin] $inverters]
    }
    set net [pin_net $inst A]
  }
  return [list loop $inverters]
}

proc cell_role {master} {
  if {[string match SDFH* $master]} { return flop }
  if {[regexp {^D[HL]Lx} $master]} { return latch }
  return other
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set file [open $chain_file r]
set lines [split [string trim [read $file]] "\n"]
close $file

set stages {}
set inverts {}
set status 0
puts [format "%-6s %6s %6s %8s %10s %7s" chain cells flops latches inverters parity]
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  lassign $words keyword chain count
  set members [lmap word [lrange $words 3 end] { string map {\\ {}} $word }]
  if {$keyword ne "chain" || [llength $members] != $count} {
    puts stderr "chain_map: malformed line for chain $chain"
    exit 1
  }

  set flops 0
  set latches 0
  set inverters 0
  set source [list port "scan_in\[$chain\]"]
  foreach member $members {
    if {![info exists masters($member)]} {
      puts stderr "chain_map: chain $chain member $member is not in the netlist"
      exit 1
    }
    switch [cell_role $masters($member)] {
      flop  { incr flops;   set input SI; set output QN }
      latch { incr latches; set input D;  set output Q }
      default {
        puts stderr "chain_map: chain $chain member $member is a $masters($member)"
        exit 1
      }
    }

    # Link faults are only reported here, because the shift simulation is
    # what passes or fails the chain.
    lassign [trace_back [pin_net $member $input]] found count_inv
    incr inverters $count_inv
    if {$found ne $source} {
      puts stderr "chain_map: chain $chain $input of $member traces to {$found}, not {$source}"
    }
    set source [list $member $output]
  }

  lassign [trace_back "scan_out\[$chain\]"] found count_inv
  incr inverters $count_inv
  if {$found ne $source} {
    puts stderr "chain_map: chain $chain scan_out traces to {$found}, not {$source}"
  }

  # Flops invert (QN only), latches and buffers do not
  set parity [expr {($flops + $inverters) % 2}]
  lappend stages $flops
  lappend inverts $parity
  puts [format "%-6d %6d %6d %8d %10d %7s" $chain [llength $members] $flops $latches \
    $inverters [expr {$parity ? "invert" : "true"}]]
}

if {[llength $stages] != 8} {
  puts stderr "chain_map: [llength $stages] chains in $chain_file, 8 expected"
  exit 1
}

# ---------------------------------------------------------------------------
# Testbench parameters
# ---------------------------------------------------------------------------
set out [open $out_svh w]
puts $out "localparam int CHAIN_STAGES \[8\] = '{[join $stages {, }]};"
puts $out "localparam bit CHAIN_INVERT \[8\] = '{[join $inverts {, }]};"
close $out

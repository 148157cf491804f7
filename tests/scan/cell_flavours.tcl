# ===========================================================================
# cell_flavours.tcl  LVT and SLVT cells mapped onto RVT models
# ===========================================================================
# tclsh cell_flavours.tcl NETLIST OUT_V MODEL_FILE..

# The kit ships simulation models for its RVT cells only. Every LVT or SLVT
# cell of the netlist becomes a module that instantiates its RVT twin, which
# has the same function and pins.

lassign $argv netlist out_v
set model_files [lrange $argv 2 end]

# ---------------------------------------------------------------------------
# Masters in use
# ---------------------------------------------------------------------------
set file [open $netlist r]
set text [read $file]
close $file
set flavoured {}
foreach {-> master} [regexp -all -line -inline {^\s*(\w+_ASAP7_75t_(?:L|SL))\s} $text] {
  dict set flavoured $master 1
}

# ---------------------------------------------------------------------------
# RVT module headers
# ---------------------------------------------------------------------------
foreach path $model_files {
  set file [open $path r]
  set text [read $file]
  close $file
  foreach {-> name ports declarations} [regexp -all -inline {module\s+(\w+_ASAP7_75t_R)\s*(?:\(([^)]*)\))?\s*;((?:\s*(?:input|output)[^;]*;)*)} $text] {
    set header($name) [list [regexp -all -inline {\w+} $ports] $declarations]
  }
}

# ---------------------------------------------------------------------------
# Wrappers
# ---------------------------------------------------------------------------
set out [open $out_v w]
set missing 0
foreach master [lsort [dict keys $flavoured]] {
  regsub {_ASAP7_75t_S?L$} $master {_ASAP7_75t_R} twin
  if {![info exists header($twin)]} {
    puts stderr "cell_flavours: no model for $twin ($master)"
    incr missing
    continue
  }
  lassign $header($twin) ports declarations
  set connections [lmap port $ports { format ".%s(%s)" $port $port }]
  if {[llength $ports] > 0} {
    puts $out "module $master ([join $ports {, }]);"
  } else {
    puts $out "module $master;"
  }
  foreach declaration [split [string trim $declarations] ";"] {
    if {[string trim $declaration] ne ""} { puts $out "  [string trim $declaration];" }
  }
  puts $out "  $twin base ([join $connections {, }]);"
  puts $out "endmodule\n"
}
close $out
puts "cell_flavours: [dict size $flavoured] LVT and SLVT masters"
exit [expr {$missing > 0}]

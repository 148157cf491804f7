# ===========================================================================
# netlist_read.tcl  Flat gate netlist reader for the scan tests
# ===========================================================================

# Fills masters(INST), pins(INST) as a pin/net list and drivers(NET) as
# {INST PIN} for cell outputs and {port NAME} for input ports. Escaped names
# lose their backslash and trailing blank, and assigned nets are merged.
proc read_netlist {path output_pins} {
  global masters pins drivers alias
  array unset masters
  array unset pins
  array unset drivers
  array unset alias

  set file [open $path r]
  set text [read $file]
  close $file

  set statement ""
  foreach line [split $text "\n"] {
    append statement " " [string trim $line]
    if {![string match *\; $statement]} continue
    set current [string trim $statement]
    set statement ""

    # Ports and assigns
    if {[regexp {^input\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $current -> range high low name]} {
      if {$range eq ""} {
        set drivers($name) [list port $name]
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          set drivers($name\[$bit\]) [list port $name\[$bit\]]
        }
      }
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+);} $current -> left right]} {
      set alias($left) [clean_name $right]
      continue
    }
    if {[regexp {^(module|wire|output|endmodule)\y} $current]} continue

    # Cell instances
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\);$} $current -> master name body]} continue
    set name [clean_name $name]
    set masters($name) $master
    set connections {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)} $body] {
      set net [clean_name $net]
      lappend connections $pin $net
      if {[lsearch -exact $output_pins $pin] >= 0} {
        set drivers($net) [list $name $pin]
      }
    }
    set pins($name) $connections
  }
}

proc clean_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
  return $name
}

proc pin_net {inst pin} {
  global pins
  foreach {name net} $pins($inst) {
    if {$name eq $pin} { return $net }
  }
  return ""
}

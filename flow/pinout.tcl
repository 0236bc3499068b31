# pad order of each edge from the pinout table of the interface description
proc read_pinout {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set start [lsearch -exact $lines Pinout]
  if {$start < 0} {
    error "$file has no Pinout section"
  }
  set rules {}
  for {set index $start} {$index < [llength $lines]} {incr index} {
    if {[regexp {^=+\s+=+\s*$} [lindex $lines $index]]} {
      lappend rules $index
      if {[llength $rules] == 3} {
        break
      }
    }
  }
  if {[llength $rules] != 3} {
    error "the pinout table in $file is not closed"
  }

  set column [string length [lindex [regexp -inline {^=+\s+} [lindex $lines [lindex $rules 0]]] 0]]
  set order [dict create]
  set edge ""
  foreach line [lrange $lines [expr {[lindex $rules 1] + 1}] [expr {[lindex $rules 2] - 1}]] {
    set name [string trim [string range $line 0 [expr {$column - 1}]]]
    if {$name ne ""} {
      set edge $name
    }
    foreach pad [split [string range $line $column end] ,] {
      set pad [string trim $pad]
      if {$pad ne ""} {
        dict lappend order $edge $pad
      }
    }
  }
  return $order
}

# gap slots along an edge, one before each pad and one after the last
# a slot takes a filler beside a supply pad, or everywhere where the edge spreads its pads
proc gap_weights {names supplies spread} {
  set weights {}
  set count [llength $names]
  for {set slot 0} {$slot <= $count} {incr slot} {
    set before [expr {$slot > 0 && [lindex $names [expr {$slot - 1}]] in $supplies}]
    set after [expr {$slot < $count && [lindex $names $slot] in $supplies}]
    lappend weights [expr {$spread || $before || $after ? 1 : 0}]
  }
  return $weights
}

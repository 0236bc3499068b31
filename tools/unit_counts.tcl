# cells of each module, and the modules each instantiates
set own [dict create]
set children [dict create]
set module ""
set channel [open $out/$top.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
    set module $name
    dict set own $module 0
    dict set children $module {}
  } elseif {[regexp {^\s+\\?(\S+)\s+\\?\S+\s*\($} $line -> master]} {
    dict lappend children $module $master
  }
}
close $channel
dict for {module masters} $children {
  set cells 0
  set kept {}
  foreach master $masters {
    if {[dict exists $children $master]} {
      lappend kept $master
    } else {
      incr cells
    }
  }
  dict set own $module $cells
  dict set children $module $kept
}

proc total {module} {
  global own children
  set sum [dict get $own $module]
  foreach child [dict get $children $module] {
    incr sum [total $child]
  }
  return $sum
}

# one line per unit, its variants summed
set instances [dict create]
proc count_instances {module} {
  global children instances
  foreach child [dict get $children $module] {
    dict incr instances $child
    count_instances $child
  }
}
count_instances $top
set report [open $out/unit_counts.txt w]
puts $report [format "%-12s %9s %11s %11s" unit instances "cells each" "cells all"]
foreach unit [concat [list $top] $units] {
  set count 0
  set each {}
  set all 0
  dict for {module number} $instances {
    if {$module eq $unit || [string match "$unit\[\$_\]*" $module]} {
      incr count $number
      lappend each [total $module]
      incr all [expr {$number * [total $module]}]
    }
  }
  if {$unit eq $top} {
    set count 1
    set each [total $top]
    set all [total $top]
    set unit "$top (all)"
  }
  if {$count == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$each]
  set high [tcl::mathfunc::max {*}$each]
  puts $report [format "%-12s %9d %11s %11d" $unit $count [expr {$low == $high ? $low : "$low-$high"}] $all]
}
puts $report [format "%-12s %9s %11s %11d" "top glue" 1 "" [dict get $own $top]]
close $report

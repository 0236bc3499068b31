source scripts/timing_setup.tcl

set mode $::env(CHECK_MODE)
if {$mode ni {func shift}} {
  error "no mode $mode"
}
set place "$corner_name, $mode"

# clock pins of the output port
# The output registers and the clock input of the out_clk multiplexer must see
# the same clk edge, since any skew between them shifts the lag of out_d behind
# out_clk at the pins. The port is timed in func only.
if {$mode eq "func"} {
  set skew_limit 0.300
  set registers [get_cells {u_out_port.out_data_q* u_out_port.out_valid_q*}]
  set ports [get_ports {out_d[*] out_valid}]
  set register_pins [get_pins -of_objects $registers -filter "is_clock"]
  set mux_pins [get_pins {u_out_port.u_out_clock.u_cell/A0 u_out_port.u_out_clock.u_cell/A1}]
  if {[llength $register_pins] != [llength $ports] || [llength $mux_pins] != 2} {
    error "[llength $register_pins] output register clock pins for [llength $ports] ports and [llength $mux_pins] multiplexer inputs"
  }

  # spread of the arrivals, late and early alike
  set worst ""
  foreach delay {max min} {
    set arrivals {}
    foreach pin [concat $mux_pins $register_pins] {
      set value [get_property $pin arrival_${delay}_rise]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [list $value [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    puts [format "%s arrivals %.3f ns at %s to %.3f ns at %s" $delay \
      [lindex $arrivals 0 0] [lindex $arrivals 0 1] [lindex $arrivals end 0] [lindex $arrivals end 1]]
    if {$worst eq "" || $spread > [lindex $worst 0]} {
      set worst [list $spread $delay [lindex $arrivals 0 1] [lindex $arrivals end 1]]
    }
  }
  lassign $worst spread delay early late
  row port_skew [expr {$spread <= $skew_limit}] [format \
    "%.0f ps between %s and %s (%s arrivals), limit %.0f ps at %s" \
    [expr {$spread * 1000}] $early $late $delay [expr {$skew_limit * 1000}] $place]
}

# clock slew limit of the specification
regsub -all {\s+} [read_text $::env(CHECK_SPEC)] " " spec
if {![regexp {clock pin of every register, latch, clock gate and SRAM has a slew of at most (\d+) ps} \
        $spec -> spec_limit_ps]} {
  error "the specification states no clock slew limit"
}
set spec_limit [expr {$spec_limit_ps / 1000.0}]

# clock slew limits of the constraints
# A max transition on clock paths, on clocks or on the whole design limits the
# slew of every clock it names. Each clock keeps the tightest.
set clock_limits [dict create]
foreach line [split [read_text $::env(CHECK_SDC)] \n] {
  if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]} {
    continue
  }
  regsub -all {(^|\s)-(clock_path|data_path|rise|fall)(?=\s|$)} $arguments " " objects
  if {![regexp {^\s*(\S+)\s+(.*\S)\s*$} $objects -> value objects]} {
    error "set_max_transition $arguments not read"
  }
  set value [uplevel #0 [list subst $value]]
  if {![string is double -strict $value]} {
    error "no value in set_max_transition $arguments"
  }
  if {[regexp {(^|\s)-data_path(\s|$)} $arguments]} {
    continue
  }
  if {[regexp {current_design} $objects]} {
    set clocks [all_clocks]
  } elseif {[regexp {all_clocks|get_clocks} $objects]} {
    set clocks [uplevel #0 [list subst $objects]]
  } else {
    continue
  }
  foreach clock $clocks {
    set name [get_full_name $clock]
    if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
      dict set clock_limits $name $value
    }
  }
}
set unlimited {}
set loose {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![dict exists $clock_limits $name]} {
    lappend unlimited $name
  } elseif {[dict get $clock_limits $name] > $spec_limit} {
    lappend loose "$name [expr {round([dict get $clock_limits $name] * 1000)}] ps"
  }
}
if {[llength $unlimited] == 0 && [llength $loose] == 0} {
  row clock_slew_sdc 1 [format "all %d clocks limited to at most the specification's %d ps" \
    [llength [all_clocks]] $spec_limit_ps]
} else {
  set faults {}
  if {$unlimited ne ""} {
    lappend faults "no limit on [join $unlimited {, }]"
  }
  if {$loose ne ""} {
    lappend faults "[join $loose {, }] above the specification's $spec_limit_ps ps"
  }
  row clock_slew_sdc 0 "[join $faults {, and }], of [llength [all_clocks]] clocks"
}

# clock pins of every register, latch, clock gate and SRAM
# Liberty marks them as clock pins. A pin that no clock reaches in this mode is
# counted apart, and passes only if a tie cell drives it.
set counts [dict create]
set worst [dict create]
proc judge {kind pin clocks} {
  global counts worst clock_limits spec_limit
  set name [get_full_name $pin]
  set limit [tcl::mathfunc::min {*}[lmap clock $clocks {
    expr {[dict exists $clock_limits $clock] ? [dict get $clock_limits $clock] : $spec_limit}
  }]]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at $name"
  }
  dict incr counts $kind
  if {![dict exists $worst $kind] || $slew - $limit > [lindex [dict get $worst $kind] 0] - [lindex [dict get $worst $kind] 1]} {
    dict set worst $kind [list $slew $limit $name]
  }
}

set level_pins [lmap pin [all_registers -level_sensitive -clock_pins] {get_full_name $pin}]
set clock_pins [dict create]
set unclocked {}
set tied {}
set masters [lsort -unique [lmap cell [get_cells -hierarchical *] {get_property $cell ref_name}]]
foreach master $masters {
  set clock_ports [lmap port [get_lib_pins -quiet */$master/*] {
    if {![get_property $port is_clock]} continue
    get_property $port name
  }]
  if {$clock_ports eq ""} {
    continue
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    foreach port $clock_ports {
      set pin [get_pins -quiet [get_full_name $cell]/$port]
      if {[llength $pin] != 1} {
        error "no pin $port on [get_full_name $cell]"
      }
      set name [get_full_name $pin]
      dict set clock_pins $name 1
      if {$master eq $sram_master} {
        set kind SRAM
      } elseif {$master eq $clock_gate_cell} {
        set kind "clock gate"
      } elseif {$name in $level_pins} {
        set kind latch
      } else {
        set kind register
      }
      set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
      if {$clocks eq ""} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
          lappend tied $name
        } else {
          lappend unclocked $name
        }
        continue
      }
      judge $kind $pin $clocks
    }
  }
}
if {[dict size $counts] == 0} {
  error "no clock pins found"
}

# input pins of the clock tree's own cells
# Every other cell input that a clock reaches in this mode is a tree pin: the
# buffers and inverters, both clock multiplexers, the out_clk pad's core input
# and the antenna diodes on clock nets. The pad pins on the nets to and from
# the ports are left out, since their slew follows the constraints' board
# drive and load, not the layout.
set input_pins [get_pins -hierarchical -filter "direction == input" *]
if {[llength $input_pins] == 0} {
  error "no input pins found"
}
set port_side {}
foreach pin $input_pins {
  set name [get_full_name $pin]
  if {[dict exists $clock_pins $name]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {$clocks eq ""} {
    continue
  }
  if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0} {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at $name"
    }
    lappend port_side [list $slew $name]
    continue
  }
  judge tree $pin $clocks
}

# worst pin of each kind, and of all
set total 0
set overall ""
foreach kind {register latch "clock gate" SRAM tree} {
  if {![dict exists $counts $kind]} {
    error "no clock pin of a $kind is reached by a clock"
  }
  lassign [dict get $worst $kind] slew limit name
  incr total [dict get $counts $kind]
  puts [format "%-10s %5d pins, worst %4.0f ps at %s, limit %.0f ps" \
    $kind [dict get $counts $kind] [expr {$slew * 1000}] $name [expr {$limit * 1000}]]
  if {$overall eq "" || $slew - $limit > [lindex $overall 0] - [lindex $overall 1]} {
    set overall [list $slew $limit $name $kind]
  }
}
if {$port_side ne ""} {
  lassign [lindex [lsort -real -decreasing -index 0 $port_side] 0] slew name
  puts [format "%-10s %5d pins, worst %4.0f ps at %s, not judged" \
    "port nets" [llength $port_side] [expr {$slew * 1000}] $name]
}
lassign $overall slew limit name kind
row clock_slew [expr {$slew <= $limit}] [format \
  "worst %.0f ps at %s (%s) of %d clock and tree pins, limit %.0f ps at %s" \
  [expr {$slew * 1000}] $name $kind $total [expr {$limit * 1000}] $place]
row clock_unclocked [expr {[llength $unclocked] == 0}] [format \
  "%d clock pins reached by no clock%s, and %d tied off, such as %s" \
  [llength $unclocked] [expr {$unclocked eq "" ? "" : ", such as [lrange $unclocked 0 2]"}] \
  [llength $tied] [expr {$tied eq "" ? "none" : [lindex $tied 0]}]]

if {$failures > 0} {
  puts "check_port_clock: failed at $place"
  exit 1
}
puts "check_port_clock: passed at $place"

source scripts/timing_setup.tcl

# clock pins of the output port
# The output registers and the clock input of the out_clk multiplexer must see
# the same clk edge, since any skew between them shifts the lag of out_d behind
# out_clk at the pins.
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
  [expr {$spread * 1000}] $early $late $delay [expr {$skew_limit * 1000}] $corner_name]

# clock slew against the constraints' own limit
# Only a max transition that the constraints put on clock paths, on clocks or
# on the whole design limits the slew at the clock pins.
set slew_limit ""
set unjudged 0
foreach line [split [read_text $::env(CHECK_SDC)] \n] {
  if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]} {
    continue
  }
  set value [uplevel #0 [list subst [lindex [lsearch -all -inline -not -glob $arguments -*] 0]]]
  if {![string is double -strict $value]} {
    error "no value in set_max_transition $arguments"
  }
  if {"-clock_path" in $arguments || [regexp {all_clocks|get_clocks|current_design} $arguments]} {
    if {"-data_path" ni $arguments && ($slew_limit eq "" || $value < $slew_limit)} {
      set slew_limit $value
    }
  }
}
if {$slew_limit eq ""} {
  puts [format "%-4s %-16s %s" SKIP clock_slew \
    "nothing to judge, the constraints set no max transition on clock paths, so no clock pin has a limit of theirs"]
  incr unjudged
} else {
  set pins 0
  set worst ""
  foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] != 1} {
      error "clock net [$db_net getName] not found by the timer"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin]"
      }
      incr pins
      if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  if {$pins == 0} {
    error "no clock pins found"
  }
  row clock_slew [expr {[lindex $worst 0] <= $slew_limit}] [format \
    "worst %.0f ps at %s of %d clock pins, limit %.0f ps at %s" \
    [expr {[lindex $worst 0] * 1000}] [lindex $worst 1] $pins [expr {$slew_limit * 1000}] $corner_name]
}

if {$failures > 0} {
  puts "check_port_clock: failed at $corner_name"
  exit 1
}
puts "check_port_clock: passed at $corner_name, $unjudged not judged"

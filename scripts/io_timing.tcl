if {[info exists ::env(IO_TABLE)]} {
  # table text from the figures of every mode and corner
  set run $::env(IO_RUN)
  foreach session {func_slow func_fast shift_slow shift_fast} {
    set file [file join $::env(IO_TABLE) $session.tsv]
    if {![file exists $file]} {
      error "no figures of $session in $::env(IO_TABLE)"
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      lassign [split $line \t] name value
      set value_of($session,$name) $value
    }
    close $channel
  }
  proc value {session name} {
    global value_of
    if {![info exists value_of($session,$name)]} {
      error "no figure $name of $session"
    }
    return $value_of($session,$name)
  }
  proc extreme {function session names} {
    return [tcl::mathfunc::$function {*}[lmap name $names {value $session $name}]]
  }

  set rows {}
  foreach corner {slow fast} {
    set func func_$corner
    set shift shift_$corner
    set period [value $func clk_period]
    set scan_ins [lsort -unique [lmap key [array names value_of "$shift,scan_in*_setup"] {
      regsub {^[^,]+,(.*)_setup$} $key {\1}
    }]]
    set scan_outs [lsort -unique [lmap key [array names value_of "$shift,scan_out*_min"] {
      regsub {^[^,]+,(.*)_min$} $key {\1}
    }]]
    if {[llength $scan_ins] == 0 || [llength $scan_outs] == 0} {
      error "no scan pins in the figures of $shift"
    }
    set offsets_min [lmap port {spi_sclk spi_cs_n spi_mosi} {value $func ${port}_offset_min}]
    set offsets_max [lmap port {spi_sclk spi_cs_n spi_mosi} {value $func ${port}_offset_max}]
    set step [value $func lane_step_max]
    dict set rows $corner [list \
      out_lag [format "%.2f to %.2f" [value $func out_lag_min] [value $func out_lag_max]] \
      out_setup [format %.2f [value $func out_setup]] \
      out_high [format "%.2f to %.2f" [value $func out_clk_high_min] [value $func out_clk_high_max]] \
      out_low [format "%.2f to %.2f" [value $func out_clk_low_min] [value $func out_clk_low_max]] \
      lane_window [format "%.2f to %.2f" [value $func lane_window_start] [value $func lane_window_end]] \
      lane_span [format %.2f [value $func lane_window_span]] \
      lane_step [format %.3f $step] \
      tdi [format "%.2f, %.2f" [value $func tdi_setup] [value $func tdi_hold]] \
      tms [format "%.2f, %.2f" [value $func tms_setup] [value $func tms_hold]] \
      tdo [format "%.2f to %.2f" [value $func tdo_min] [value $func tdo_max]] \
      scan_in [format "%.2f, %.2f" [extreme max $shift [lmap port $scan_ins {set _ ${port}_setup}]] \
        [extreme max $shift [lmap port $scan_ins {set _ ${port}_hold}]]] \
      scan_en [format "%.2f, %.2f" [value $shift scan_en_setup] [value $shift scan_en_hold]] \
      scan_out [format "%.2f to %.2f" [extreme min $shift [lmap port $scan_outs {set _ ${port}_min}]] \
        [extreme max $shift [lmap port $scan_outs {set _ ${port}_max}]]] \
      spi_offset [format "%.2f to %.2f" [tcl::mathfunc::min {*}$offsets_min] [tcl::mathfunc::max {*}$offsets_max]] \
      mosi [format "%.2f, %.2f" \
        [expr {max(0.0, [value $func spi_mosi_offset_max] - [value $func spi_sclk_offset_min])}] \
        [expr {$period + [value $func spi_sclk_offset_max] - [value $func spi_mosi_offset_min]}]] \
      cs [format "%.2f, %.2f" \
        [expr {max(0.0, [value $func spi_cs_n_offset_max] - [value $func spi_sclk_offset_min])}] \
        [expr {$period + [value $func spi_sclk_offset_max] - [value $func spi_cs_n_offset_min]}]] \
      miso [format "%.2f to %.2f" \
        [expr {[value $func spi_sclk_offset_min] + 2 * $period + [value $func spi_miso_min]}] \
        [expr {[value $func spi_sclk_offset_max] + 3 * $period + [value $func spi_miso_max]}]]]
  }

  set last_tap [format %.0f [value func_slow lane_last_tap]]
  set labels [subst {
    out_lag     "out_d, out_valid change after out_clk rises"
    out_setup   "out_d, out_valid valid before the next out_clk rise"
    out_high    "out_clk high"
    out_low     "out_clk low"
    lane_window "lane_d instants that taps 0 to $last_tap sample, from a lane_clk edge"
    lane_span   "reach of the delay line, every lane"
    lane_step   "longest tap step"
    tdi         "tdi setup, hold at TCK rising"
    tms         "tms setup, hold at TCK rising"
    tdo         "tdo valid after TCK falls"
    scan_in     "scan_in setup, hold at the capturing clk edge, shift"
    scan_en     "scan_en setup, hold at the capturing clk edge, shift"
    scan_out    "scan_out valid after clk rises, shift"
    spi_offset  "spi_* pin edge to the first sampling clk edge"
    mosi        "spi_mosi setup, hold at SCLK rising"
    cs          "spi_cs_n setup to the first, hold after the last SCLK rise"
    miso        "spi_miso valid after SCLK falls"
  }]
  set table {}
  foreach {key label} $labels {
    lappend table [list $label [dict get $rows slow $key] [dict get $rows fast $key] $run]
  }
  set header {figure "slow, ns" "fast, ns" run}
  set widths [lmap column {0 1 2 3} {
    tcl::mathfunc::max {*}[lmap row [concat [list $header] $table] {string length [lindex $row $column]}]
  }]
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  proc table_line {cells widths} {
    return [string trimright [join [lmap cell $cells width $widths {format %-${width}s $cell}] "  "]]
  }
  set lines [list ".. generated by scripts/io_timing.tcl from the sign-off run $run, not edited by hand" "" $rule \
    [table_line $header $widths] $rule]
  foreach row $table {
    lappend lines [table_line $row $widths]
  }
  lappend lines $rule ""
  set channel [open $::env(IO_TABLE_OUT) w]
  puts $channel [join $lines \n]
  close $channel
  puts "io_timing: table of $run written to $::env(IO_TABLE_OUT)"
  return
}
source scripts/timing_setup.tcl

# pin figures without the constraints' clock uncertainty
# The figures are what the timer gives at the pins with the derates and the
# reconvergence credit, so the uncertainty, a margin of the constraints, is
# taken out.
set_clock_uncertainty 0 [all_clocks]

set mode $::env(IO_MODE)
set figures [open $::env(IO_OUT) w]
proc figure {name value {detail ""}} {
  global figures
  if {![string is double -strict $value]} {
    error "no value for $name"
  }
  puts $figures [join [list $name [format %.3f $value] $detail] \t]
  puts [format "%-24s %8.3f ns  %s" $name $value $detail]
}

proc pad_pin {port} {
  set net [get_nets -quiet $port]
  if {[llength $net] != 1} {
    error "no net of port $port"
  }
  set pins [get_pins -quiet -of_objects $net]
  set pad [lsearch -all -inline -glob [lmap pin $pins {get_full_name $pin}] u_pad_ring.*/pad]
  if {[llength $pad] != 1} {
    error "no single pad pin on port $port"
  }
  return [get_pins $pad]
}

proc pin_arrival {pin delay transition} {
  set value [get_property $pin arrival_${delay}_$transition]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $delay $transition arrival at [get_full_name $pin]"
  }
  return $value
}

# paths as plain values
# The timer frees its path ends at the next search, so each is read out at once.
proc path_values {end} {
  set points [lmap point [get_property $end points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }]
  set values [dict create points $points \
    startpoint [get_property $end startpoint] endpoint [get_property $end endpoint] \
    slack [ns [$end slack]] margin [ns [$end margin]] required [ns [$end data_required_time]] \
    arrival [ns [$end data_arrival_time]] target_delay [ns [$end target_clk_delay]] role [$end check_role]]
  return $values
}

proc is_port {object} {
  return [expr {[llength [get_ports -quiet [get_full_name $object]]] == 1 && [string first / [get_full_name $object]] < 0}]
}

# worst path between a port and a register
proc one_path {delay args} {
  set found ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {$found eq "" && ![is_port [get_property $end startpoint]] + ![is_port [get_property $end endpoint]] == 1} {
      set found [path_values $end]
    }
  }
  if {$found eq ""} {
    error "no $delay path between a port and a register $args"
  }
  return $found
}

# arrival of the path at a pin, such as where it leaves or enters a pad
# An input's own point lies ahead of the constraints' driver, so inputs are
# read at their pad's pin, where the clock latencies start too.
proc port_point {path port} {
  set value ""
  foreach point [dict get $path points] {
    if {[lindex $point 0] eq $port} {
      set value [lindex $point 1]
    }
  }
  if {$value eq ""} {
    error "path holds no point at $port"
  }
  return $value
}

proc last_arrival {path} {
  return [lindex [dict get $path points] end 1]
}

# edge of a clock pin's pad that clocks a register pin
# Of the pad's rising and falling arrival, the one that precedes the register's
# rising clock arrival by less than half a period is its edge. The arrival
# includes the edge's time within the first period.
proc clock_edge_at_pad {register_pin clock_port delay} {
  set pad [pad_pin $clock_port]
  set half [expr {[get_property [get_clocks $clock_port] period] / 2.0}]
  set at_register [pin_arrival $register_pin $delay rise]
  set edges {}
  foreach transition {rise fall} {
    set at_pad [pin_arrival $pad $delay $transition]
    set latency [expr {$at_register - $at_pad}]
    if {$latency >= 0 && $latency < $half} {
      lappend edges [list $at_pad $latency]
    }
  }
  if {[llength $edges] != 1} {
    error "no single $clock_port edge clocks [get_full_name $register_pin]"
  }
  return [lindex $edges 0]
}

# tap multiplexer inputs that a tap drives, through any buffers, past the next chain cell
proc tree_leaves {tap_pin} {
  set leaves {}
  set drivers [list $tap_pin]
  for {set depth 0} {$depth < 4 && [llength $drivers] > 0} {incr depth} {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[string match *u_delay_line.g_level\\\[0\\\]* $name]} {
          lappend leaves $load
        } elseif {![string match *u_delay_line.g_tap* $name]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set drivers $next
  }
  if {[llength $leaves] == 0} {
    error "no tap multiplexer behind [get_full_name $tap_pin]"
  }
  return $leaves
}

proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $pin] != 1} {
    error "no single clock pin on [get_full_name $cell]"
  }
  return $pin
}

# setup and hold at the pins of an input
# Data launched at a port has no common clock path, so the check's margin,
# the register's own setup or hold, and the clock latency from the clock pad
# are all that stand between the pin delay and the figure.
proc input_window {port clock_port} {
  set setup [one_path max -from [get_ports $port]]
  lassign [clock_edge_at_pad [clock_pin [dict get $setup endpoint]] $clock_port min] -> latency
  set pin_delay [expr {[last_arrival $setup] - [port_point $setup [get_full_name [pad_pin $port]]]}]
  set setup_time [expr {$pin_delay + [dict get $setup margin] - $latency}]

  set hold [one_path min -from [get_ports $port]]
  lassign [clock_edge_at_pad [clock_pin [dict get $hold endpoint]] $clock_port max] -> latency
  set pin_delay [expr {[last_arrival $hold] - [port_point $hold [get_full_name [pad_pin $port]]]}]
  set hold_time [expr {$latency + [dict get $hold margin] - $pin_delay}]
  return [list $setup_time $hold_time [get_full_name [dict get $setup endpoint]] [get_full_name [dict get $hold endpoint]]]
}

# clock to output at the pins
# The launching edge is the one at the clock pad that clocks the register where
# the path starts.
proc output_delay_range {port clock_port} {
  set result {}
  foreach delay {min max} {
    set path [one_path $delay -to [get_ports $port]]
    set register_clock [clock_pin [dict get $path startpoint]]
    lassign [clock_edge_at_pad $register_clock $clock_port $delay] edge
    lappend result [expr {[port_point $path $port] - $edge}]
  }
  return $result
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

if {$mode eq "func"} {
  # output port against the forwarded clock
  # The effective out_clk edge at its pin is the check's required time less the
  # output delay, one period back for setup, so the lag holds the credit too.
  set period [get_property [get_clocks out_clk] period]
  set lag_min ""
  set lag_max ""
  foreach port [get_ports {out_d[*] out_valid}] {
    set name [get_full_name $port]
    set setup [one_path max -to $port]
    set hold [one_path min -to $port]
    if {[dict get $setup role] ne "output setup" || [dict get $hold role] ne "output hold"} {
      error "$name is not checked against an output delay"
    }
    set clock_setup [expr {[dict get $setup required] + [dict get $setup margin] - $period}]
    set clock_hold [expr {[dict get $hold required] - [dict get $hold margin]}]
    set credit_setup [expr {$clock_setup - [dict get $setup target_delay]}]
    set credit_hold [expr {[dict get $hold target_delay] - $clock_hold}]
    if {$credit_setup < 0 || $credit_setup > 1 || $credit_hold < 0 || $credit_hold > 1} {
      error "out_clk edge at the pin of $name off its latency by $credit_setup and $credit_hold ns"
    }
    set late [expr {[dict get $setup arrival] - $clock_setup}]
    set early [expr {[dict get $hold arrival] - $clock_hold}]
    if {$lag_max eq "" || $late > [lindex $lag_max 0]} {
      set lag_max [list $late $name]
    }
    if {$lag_min eq "" || $early < [lindex $lag_min 0]} {
      set lag_min [list $early $name]
    }
  }
  figure out_lag_min [lindex $lag_min 0] [lindex $lag_min 1]
  figure out_lag_max [lindex $lag_max 0] [lindex $lag_max 1]
  figure out_setup [expr {$period - [lindex $lag_max 0]}] [lindex $lag_max 1]

  # out_clk high time for a clk of even duty at its pin
  set clk_pad [pad_pin clk]
  set out_pad [pad_pin out_clk]
  set high {}
  foreach delay {min max} {
    set added [expr {([pin_arrival $out_pad $delay fall] - [pin_arrival $clk_pad $delay fall]) \
      - ([pin_arrival $out_pad $delay rise] - [pin_arrival $clk_pad $delay rise])}]
    lappend high [expr {$period / 2.0 + $added}]
  }
  set high [lsort -real $high]
  figure out_clk_high_min [lindex $high 0]
  figure out_clk_high_max [lindex $high end]
  figure out_clk_low_min [expr {$period - [lindex $high end]}]
  figure out_clk_low_max [expr {$period - [lindex $high 0]}]

  # lane_d sampling window of the delay line
  # Tap t samples the pin at the capturing edge's latency to the register less
  # the delay from the pin through tap t to the register's input. Both come
  # late at the slow corner and early at the fast one, as the delay line check
  # takes them.
  set delay [expr {$corner eq "fast" ? "min" : "max"}]
  set last [expr {[llength [get_cells {g_lane[0].u_lane_rx.u_delay_line.g_tap*}]] - 1}]
  if {$last < 1} {
    error "no taps in lane 0"
  }
  set lanes [llength [get_ports {lane_d[*]}]]
  foreach cell [all_registers -cells] {
    if {[regexp {^g_lane\[(\d+)\]\.u_lane_rx\.(capture_rise_q|capture_fall_q)} [get_full_name $cell] -> lane register]} {
      dict lappend capture $lane,$register [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  set window_start ""
  set window_end ""
  set worst_step ""
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set port "lane_d\[$lane\]"
    foreach register {capture_rise_q capture_fall_q} {
      set data [expr {[dict exists $capture $lane,$register] ? [dict get $capture $lane,$register] : ""}]
      if {[llength $data] != 1} {
        error "no single $register in lane $lane"
      }
      set sample {}
      foreach tap [list 0 $last] {
        set through [get_pins "g_lane\\\[$lane\\\].u_lane_rx.u_delay_line.g_tap\\\[$tap\\\].u_cell/X"]
        set path [one_path $delay -from [get_ports $port] -through $through -through [tree_leaves $through] -to $data]
        lassign [clock_edge_at_pad [clock_pin $data] lane_clk $delay] -> latency
        set path_delay [expr {[last_arrival $path] - [port_point $path [get_full_name [pad_pin $port]]]}]
        lappend sample [expr {$latency - $path_delay}]
      }
      lassign $sample latest earliest
      if {$window_start eq "" || $earliest > [lindex $window_start 0]} {
        set window_start [list $earliest "lane $lane $register"]
      }
      if {$window_end eq "" || $latest < [lindex $window_end 0]} {
        set window_end [list $latest "lane $lane $register"]
      }
    }
    foreach transition {rise fall} {
      set previous ""
      for {set tap 0} {$tap <= $last} {incr tap} {
        set here [pin_arrival [get_pins "g_lane\\\[$lane\\\].u_lane_rx.u_delay_line.g_tap\\\[$tap\\\].u_cell/X"] $delay $transition]
        if {$previous ne "" && ($worst_step eq "" || $here - $previous > [lindex $worst_step 0])} {
          set worst_step [list [expr {$here - $previous}] "lane $lane tap $tap $transition"]
        }
        set previous $here
      }
    }
  }
  figure lane_window_start [lindex $window_start 0] [lindex $window_start 1]
  figure lane_window_end [lindex $window_end 0] [lindex $window_end 1]
  figure lane_window_span [expr {[lindex $window_end 0] - [lindex $window_start 0]}]
  figure lane_step_max [lindex $worst_step 0] [lindex $worst_step 1]
  figure lane_last_tap $last

  # TAP pins
  foreach port {tdi tms} {
    lassign [input_window $port tck] setup_time hold_time setup_end hold_end
    figure ${port}_setup $setup_time $setup_end
    figure ${port}_hold $hold_time $hold_end
  }
  lassign [output_delay_range tdo tck] early late
  figure tdo_min $early
  figure tdo_max $late

  # SPI pins into their synchronizers
  # The offset is the time from a pin's edge to the clk edge at the pad that
  # can first sample it, pad and clock latency included, the first stage's
  # setup aside.
  # Their hold exception is taken out here, since the timer keeps no early
  # arrivals behind it.
  unset_path_exceptions -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi}]
  foreach port {spi_sclk spi_cs_n spi_mosi} {
    set data [dict get [one_path max -from [get_ports $port]] endpoint]
    set pad [pad_pin $port]
    foreach delay {min max} {
      set pin_delays [lmap transition {rise fall} {
        expr {[pin_arrival $data $delay $transition] - [pin_arrival $pad $delay $transition]}
      }]
      set pin_delay [tcl::mathfunc::$delay {*}$pin_delays]
      lassign [clock_edge_at_pad [clock_pin $data] clk $delay] -> latency
      figure ${port}_offset_$delay [expr {$pin_delay - $latency}] [get_full_name $data]
    }
  }
  lassign [output_delay_range spi_miso clk] early late
  figure spi_miso_min $early
  figure spi_miso_max $late
  figure clk_period [get_property [get_clocks clk] period]
} elseif {$mode eq "shift"} {
  # scan pins in shift
  foreach port [concat scan_en [lmap port [get_ports {scan_in[*]}] {get_full_name $port}]] {
    lassign [input_window $port clk] setup_time hold_time setup_end hold_end
    figure ${port}_setup $setup_time $setup_end
    figure ${port}_hold $hold_time $hold_end
  }
  foreach port [get_ports {scan_out[*]}] {
    set name [get_full_name $port]
    lassign [output_delay_range $name clk] early late
    figure ${name}_min $early
    figure ${name}_max $late
  }
  figure shift_period [get_property [get_clocks clk] period]
} else {
  error "no mode $mode"
}

close $figures
puts "io_timing: $mode at $corner_name written to $::env(IO_OUT)"

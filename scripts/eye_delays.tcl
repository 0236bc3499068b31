package require json
source flow/config.tcl

proc read_text {file} {
  set channel [open $file]
  fconfigure $channel -encoding utf-8
  set text [read $channel]
  close $channel
  return $text
}

# views of one corner
# The back end names the fast views beside its own scenes. The typical views
# are used by no flow step, so they are named here.
set backend [read_text flow/backend.tcl]
if {![regexp {set fast_libs \[list[^\]]*\]} $backend command]} {
  error "flow/backend.tcl names no fast views"
}
eval $command
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set corner $::env(CHECK_CORNER)
if {![info exists ${corner}_libs]} {
  error "no views for corner $corner"
}
set libs [set ${corner}_libs]
foreach lib $libs {
  if {![file readable $lib]} {
    error "view $lib is missing"
  }
}
if {![regexp {sg13g2_stdcell_([^/]+)\.lib$} [lindex $libs 0] -> corner_name]} {
  error "no corner name in [lindex $libs 0]"
}

# sign-off layout and its parasitics
set signoff_out $::env(SIGNOFF_OUT)
read_db $signoff_out/layout/final.odb
foreach lib $libs {
  read_liberty $lib
}
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $signoff_out/parasitics/$corner_name.spef

# nominal delays
# The constraints' on-chip variation derate is taken off, so that every lag is
# the cells' and wires' own delay. The derate is kept only to compare with the
# delay line check, which measures with it.
set sdc_text [read_text $::env(CHECK_SDC)]
foreach {side name} {late late_derate early early_derate} {
  if {![regexp "set_timing_derate -$side (\[0-9.\]+) -cell_delay" $sdc_text -> $name]} {
    error "the constraints set no $side cell derate"
  }
}
unset_timing_derate

# every driven net annotated
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
  error "no parasitic annotation report:\n$annotation"
}
set unannotated [lmap name [split [string trim $names] \n] {
  set name [string trim $name]
  if {[string first / $name] < 0 || [string match */pad $name]} continue
  set name
}]
if {[llength $unannotated] > 0 || $partial > 0} {
  error "parasitics of $corner_name leave [llength $unannotated] drivers out, such as [lrange $unannotated 0 4], and $partial in part"
}

# cell counts of the RTL
set top_rtl [read_text rtl/$top.sv]
foreach parameter {LANE_TAPS LEAD_CELLS} {
  if {![regexp "localparam int $parameter = (\\d+);" $top_rtl -> rtl_count($parameter)]} {
    error "rtl/$top.sv sets no $parameter"
  }
}
set taps $rtl_count(LANE_TAPS)
set lanes [llength [get_ports {lane_d[*]}]]
set tree_levels 6

# The delay line check measures with min delays at the fast corner and max
# delays elsewhere, and so does this script, so that its steps compare.
set delay [expr {$corner eq "fast" ? "min" : "max"}]
if {[info exists ::env(EYE_DELAY)]} {
  set delay $::env(EYE_DELAY)
}

# timing sense of the cells on the lane paths
set inverting {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set non_inverting {sg13g2_IOPadIn sg13g2_dlygate4sd3_1 sg13g2_mux2_1 sg13g2_mux2_2
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "no single pin $name"
  }
  return $pin
}

proc pin_arrival {name edge} {
  global delay
  set value [get_property [pin_object $name] arrival_${delay}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $edge arrival at $name"
  }
  return $value
}

proc flip {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

proc ref_name {instance} {
  return [get_property [get_cells $instance] ref_name]
}

# sums of delay and instance counts by cell and output edge
proc add_cell {sums_name cell edge value} {
  upvar $sums_name sums
  set key $cell:$edge
  lassign [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0.0 0}}] total count
  dict set sums $key [list [expr {$total + $value}] [incr count]]
}

proc format_cells {sums} {
  return [join [lmap key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] total count
    format %s:%.4f:%d $key $total $count
  }] " "]
}

# report_checks in JSON, one check
proc json_check {args} {
  tee -quiet -variable text [concat report_checks $args -format json]
  set checks [dict get [json::json2dict $text] checks]
  if {[llength $checks] != 1} {
    error "no single check for report_checks $args"
  }
  return [lindex $checks 0]
}

# clock path of a capture register
# The arrivals come from the pins, since JSON rounds them to four digits. The
# edge at each pin follows from the port edge through the inverting cells.
proc clock_path {check port_edge} {
  global inverting non_inverting
  set points [dict get $check target_clock_path]
  set port [dict get [lindex $points 0] pin]
  if {$port ne "lane_clk"} {
    error "clock path starts at $port, not at lane_clk"
  }
  set edge $port_edge
  set names {}
  set edges {}
  set previous ""
  foreach point $points {
    set name [dict get $point pin]
    set instance [dict get $point instance]
    if {$previous ne "" && $instance ne "" && $instance eq [dict get $previous instance]} {
      set cell [ref_name $instance]
      if {$cell in $inverting} {
        set edge [flip $edge]
      } elseif {$cell ni $non_inverting} {
        error "clock cell $instance ($cell) of unknown sense"
      }
    }
    lappend names $name
    lappend edges $edge
    set previous $point
  }
  if {$edge ne "rise"} {
    error "the clock pin [lindex $names end] sees a falling edge"
  }
  # JSON precision is enough for the board driver, which tau leaves out
  set drive [expr {([dict get [lindex $points 1] arrival] - [dict get [lindex $points 0] arrival]) * 1e9}]
  set pad_pin [lindex $names 1]
  set core_pin [lindex $names 2]
  if {![string match u_pad_ring.u_pad_lane_clk/pad $pad_pin] || ![string match u_pad_ring.u_pad_lane_clk/p2c $core_pin]} {
    error "clock path does not pass the lane clock pad: $pad_pin $core_pin"
  }
  set start [pin_arrival $pad_pin [lindex $edges 1]]
  set pad [expr {[pin_arrival $core_pin [lindex $edges 2]] - $start}]
  set total [expr {[pin_arrival [lindex $names end] rise] - $start}]
  set reported [expr {([dict get [lindex $points end] arrival] - [dict get [lindex $points 1] arrival]) * 1e9}]
  if {abs($reported - $total) > 0.011} {
    error "clock arrival at [lindex $names end] is $total ns at the pins and $reported ns on the path"
  }
  set cells [dict create]
  add_cell cells sg13g2_IOPadIn [lindex $edges 2] $pad
  set tree_wire 0.0
  for {set i 3} {$i < [llength $names]} {incr i} {
    set step [expr {[pin_arrival [lindex $names $i] [lindex $edges $i]] - [pin_arrival [lindex $names [expr {$i - 1}]] [lindex $edges [expr {$i - 1}]]]}]
    set instance [dict get [lindex $points $i] instance]
    if {$instance eq [dict get [lindex $points [expr {$i - 1}]] instance]} {
      add_cell cells [ref_name $instance] [lindex $edges $i] $step
    } else {
      set tree_wire [expr {$tree_wire + $step}]
    }
  }
  return [list total $total drive $drive pad $pad tree [expr {$total - $pad}] tree_wire $tree_wire cells $cells \
    pin [lindex $names end] stages [llength $names]]
}

# data path from the pin through one tap
proc data_path {lane tap edge leaf_pin data_pin} {
  global delay non_inverting rtl_count tree_levels
  set path [find_timing_paths -${edge}_through $leaf_pin -to $data_pin -path_delay $delay]
  if {[llength $path] != 1} {
    error "no path through [get_full_name $leaf_pin] to [get_full_name $data_pin]"
  }
  set points [get_property $path points]
  set names [lmap point $points {get_full_name [get_property $point pin]}]
  set arrivals [lmap point $points {get_property $point arrival}]
  if {[lindex $names 0] ne "lane_d\[$lane\]" || [lindex $names end] ne [get_full_name $data_pin]} {
    error "path through [get_full_name $leaf_pin] runs from [lindex $names 0] to [lindex $names end]"
  }
  if {[lindex $names 1] ne "u_pad_ring.u_pad_lane_d_$lane/pad" || [lindex $names 2] ne "u_pad_ring.u_pad_lane_d_$lane/p2c"} {
    error "lane $lane tap $tap: the path does not enter through its pad"
  }
  set parts [dict create drive 0.0 pad 0.0 lead 0.0 chain 0.0 mux 0.0 wire 0.0 other 0.0]
  set counts [dict create lead 0 chain 0 mux 0 other 0]
  set chain_taps {}
  set cells [dict create]
  dict set parts drive [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
  for {set i 2} {$i < [llength $names]} {incr i} {
    set step [expr {[lindex $arrivals $i] - [lindex $arrivals [expr {$i - 1}]]}]
    set instance [lindex [split [lindex $names $i] /] 0]
    set before [lindex [split [lindex $names [expr {$i - 1}]] /] 0]
    if {$instance ne $before} {
      dict set parts wire [expr {[dict get $parts wire] + $step}]
      continue
    }
    set cell [ref_name $instance]
    if {$cell ni $non_inverting} {
      error "data cell $instance ($cell) of unknown sense"
    }
    add_cell cells $cell $edge $step
    if {[string match u_pad_ring.u_pad_lane_d_* $instance]} {
      set part pad
    } elseif {[regexp {u_delay_line\.g_lead\[\d+\]\.u_cell$} $instance]} {
      set part lead
    } elseif {[regexp {u_delay_line\.g_tap\[(\d+)\]\.u_cell$} $instance -> chain_tap]} {
      set part chain
      lappend chain_taps $chain_tap
    } elseif {[regexp {u_delay_line\.g_level\[\d+\]\.g_mux\[\d+\]\.u_cell$} $instance]} {
      set part mux
    } else {
      set part other
    }
    dict set parts $part [expr {[dict get $parts $part] + $step}]
    if {$part ne "pad"} {
      dict incr counts $part
    }
  }
  set expected_taps {}
  for {set t 0} {$t <= $tap} {incr t} {
    lappend expected_taps $t
  }
  if {[dict get $counts lead] != $rtl_count(LEAD_CELLS) || $chain_taps ne $expected_taps || [dict get $counts mux] != $tree_levels} {
    error "lane $lane tap $tap: the path passes $counts with taps $chain_taps"
  }
  dict set parts total [expr {[lindex $arrivals end] - [lindex $arrivals 1]}]
  dict set parts cells $cells
  return $parts
}

# capture registers and taps by lane
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach register {rise fall} {
    set cell [get_cells "g_lane?$lane?.u_lane_rx.capture_${register}_q*"]
    if {[llength $cell] != 1} {
      error "lane $lane has no single $register capture register"
    }
    set data_pin($lane,$register) [get_pins -of_objects $cell -filter "name == D"]
  }
  for {set tap 0} {$tap < $taps} {incr tap} {
    set leaf_pin($lane,$tap) [get_pins "g_lane\\\[$lane\\\].u_lane_rx.u_delay_line.g_level\\\[0\\\].g_mux\\\[[expr {$tap / 2}]\\\].u_cell/A[expr {$tap % 2}]"]
    if {[llength $leaf_pin($lane,$tap)] != 1} {
      error "lane $lane has no leaf for tap $tap"
    }
  }
}

# lags of every lane, register, data edge and tap
# tau is the data path from the pin to the register's D minus the clock path
# from lane_clk to its clock pin, both taken from the pad pin, so that the
# board driver's delay of the constraints stays out. The capture window is the
# register's own setup and hold from the views.
set out_dir $::env(EYE_OUT)
file mkdir $out_dir
set csv [open $out_dir/eye_delays_$corner.csv w]
puts $csv [join {corner lane tap data_edge clock_edge tau_ns data_ns clock_ns
  data_drive_ns data_pad_ns data_lead_ns data_chain_ns data_mux_ns data_wire_ns data_other_ns
  clock_drive_ns clock_pad_ns clock_tree_ns clock_tree_wire_ns setup_ns hold_ns
  data_cells clock_cells} ,]
set start_time [clock seconds]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach register {rise fall} {
    set pin $data_pin($lane,$register)
    foreach edge {rise fall} {
      set setup_check [json_check -path_delay max -${edge}_to $pin]
      set hold_check [json_check -path_delay min -${edge}_to $pin]
      foreach check [list $setup_check $hold_check] {
        if {[dict get $check target_clock] ne "lane_clk" || [dict get $check target_clock_edge] ne $register} {
          error "lane $lane: the $register capture register is clocked by [dict get $check target_clock] [dict get $check target_clock_edge]"
        }
      }
      set setup [expr {[dict get $setup_check margin] * 1e9}]
      set hold [expr {[dict get $hold_check margin] * 1e9}]
      # a late clock pairs with max data delays and sits in the hold check
      set clock [clock_path [expr {$delay eq "max" ? $hold_check : $setup_check}] $register]
      if {[dict get $clock pin] ne [get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]]} {
        error "lane $lane: the clock path ends at [dict get $clock pin]"
      }
      for {set tap 0} {$tap < $taps} {incr tap} {
        set data [data_path $lane $tap $edge $leaf_pin($lane,$tap) $pin]
        set tau [expr {[dict get $data total] - [dict get $clock total]}]
        set parts_sum [expr {[dict get $data pad] + [dict get $data lead] + [dict get $data chain] + [dict get $data mux] + [dict get $data wire] + [dict get $data other]}]
        if {abs($parts_sum - [dict get $data total]) > 1e-6} {
          error "lane $lane tap $tap: the data parts add up to $parts_sum, not [dict get $data total]"
        }
        set row [list $corner_name $lane $tap $edge $register]
        foreach value [list $tau [dict get $data total] [dict get $clock total] \
          [dict get $data drive] [dict get $data pad] [dict get $data lead] [dict get $data chain] \
          [dict get $data mux] [dict get $data wire] [dict get $data other] \
          [dict get $clock drive] [dict get $clock pad] [dict get $clock tree] [dict get $clock tree_wire] \
          $setup $hold] {
          lappend row [format %.4f $value]
        }
        lappend row [format_cells [dict get $data cells]] [format_cells [dict get $clock cells]]
        puts $csv [join $row ,]
        set arrival($lane,$register,$edge,$tap) [dict get $data total]
      }
    }
  }
}
close $csv
puts "eye_delays: [expr {$lanes * 2 * 2 * $taps}] lags at $corner_name with $delay delays in [expr {[clock seconds] - $start_time}] s"

# input edges at the pads, which the pad's own SPICE runs should match
set pad_pins [list u_pad_ring.u_pad_lane_clk/pad]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend pad_pins u_pad_ring.u_pad_lane_d_$lane/pad
}
foreach edge {rise fall} {
  set slews [lsort -real [lmap name $pad_pins {get_property [pin_object $name] slew_${delay}_$edge}]]
  puts [format "eye_delays: %s edge at the lane pads %.3f to %.3f ns" $edge [lindex $slews 0] [lindex $slews end]]
}

# span and step as the delay line check measures them
# The check's figures carry the constraints' derate, which scales every delay
# of the path alike, so the nominal figures are scaled by it to compare.
set derate [expr {$delay eq "max" ? $late_derate : $early_derate}]
set last [expr {$taps - 1}]
set compare ""
if {[info exists ::env(EYE_CHECK_LOG)]} {
  if {![file readable $::env(EYE_CHECK_LOG)]} {
    error "no delay line check log $::env(EYE_CHECK_LOG)"
  }
  set compare [read_text $::env(EYE_CHECK_LOG)]
  if {![string match "*check_delay_line: passed at $corner_name*" $compare]} {
    error "$::env(EYE_CHECK_LOG) is no passed delay line check at $corner_name"
  }
  puts "comparing with $::env(EYE_CHECK_LOG) at derate $derate"
} else {
  puts "no delay line check log to compare with"
}
set mismatches 0
puts [format "%-5s %-10s %-10s %-8s %-10s %s" lane span_ns derated step_ns derated "worst step at tap"]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set span ""
  set step 0.0
  set step_at ""
  foreach edge {rise fall} {
    set edge_span [expr {$arrival($lane,rise,$edge,$last) - $arrival($lane,rise,$edge,0)}]
    if {$span eq "" || $edge_span < $span} {
      set span $edge_span
    }
    for {set tap 1} {$tap <= $last} {incr tap} {
      set here [expr {$arrival($lane,rise,$edge,$tap) - $arrival($lane,rise,$edge,[expr {$tap - 1}])}]
      if {$here > $step} {
        set step $here
        set step_at "$tap $edge"
      }
    }
  }
  set derated_span [expr {$span * $derate}]
  set derated_step [expr {$step * $derate}]
  puts [format "%-5d %-10.3f %-10.3f %-8.3f %-10.3f %s" $lane $span $derated_span $step $derated_step $step_at]
  if {$compare ne ""} {
    if {![regexp -line "^$lane\\s+(\[0-9.\]+)\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s+(\\d+ \\w+)\\s*$" $compare -> log_span log_step log_at]} {
      error "the check log has no line for lane $lane"
    }
    if {abs($derated_span - $log_span) > 0.0011 || abs($derated_step - $log_step) > 0.0011 || $step_at ne $log_at} {
      puts [format "MISMATCH lane %d: span %.4f against %s, step %.4f at %s against %s at %s" \
        $lane $derated_span $log_span $derated_step $step_at $log_step $log_at]
      incr mismatches
    }
  }
}
if {$mismatches > 0} {
  error "$mismatches lanes differ from the delay line check"
}
if {$compare ne ""} {
  puts "eye_delays: spans and steps agree with the delay line check at $corner_name"
}

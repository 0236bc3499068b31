set clock_tree_built 1
source flow/backend.tcl

# last violations on extracted wires
# The setup margin is the route stage's, for sign-off's larger wires.
set setup_margin 0.3
set rules $platform_dir/rcx_patterns.rules
extract_for_timing $rules
slack_line "eco: routed:"
repair_on_routes 2 $setup_margin 0.03

# slew and load on extracted wires, outside the rounds (tools/pnr_steps.tcl)
set port_setup_margin 0.1
set design_margins {-cap_margin 15 -slew_margin 10}
remove_fillers

# tree nets too heavy for their driver
# The tree stage drives every fifth-level buffer of clk from one buffer of the
# strongest drive over about 4 mm of wide trunk, and that load passes the
# constraints' clock slew at its output. A copy of such a buffer beside it,
# on the same input net, takes the loads west of their median and the diodes
# beside them, so both halves keep the level count and nearly the arrival.
set tree_slew_limit 0.25
proc load_cell {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}
set heavy {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {}
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match sg13g2_antenna* [load_cell $iterm]]} {
      lappend loads $iterm
      set buffers_only [expr {$buffers_only && [regexp {^sg13g2_(buf|inv)_\d+$} [load_cell $iterm]]}]
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || !$buffers_only || ![regexp {^sg13g2_(buf|inv)_\d+$} [load_cell $driver]]} {
    continue
  }
  set slew [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slew_max]
  if {$slew > $tree_slew_limit} {
    lappend heavy [list $net $driver $loads]
    puts [format "eco: %s drives %s with %.0f ps at its output" [[$driver getInst] getName] [$net getName] [expr {$slew * 1000}]]
  }
}

set split_nets {}
if {[llength $heavy] > 0} {
  global_route -start_incremental
}
foreach item $heavy {
  lassign $item net driver loads
  set inst [$driver getInst]
  set input [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
  $copy setLocation {*}[$inst getLocation]
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  set part [odb::dbNet_create $block "[$net getName]_split"]
  $part setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $part
    }
  }

  # western loads and their diodes
  set by_x [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set moved [lmap pair [lrange $by_x 0 [expr {[llength $by_x] / 2 - 1}]] {lindex $pair 0}]
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [load_cell $iterm]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest [lindex [lsort -integer -index 1 [lmap load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      list $load [expr {abs($load_x - $x) + abs($load_y - $y)}]
    }]] 0 0]
    if {$nearest in $moved} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $part
  }
  puts "eco: [$copy getName] takes [join [lmap iterm $moved {[$iterm getInst] getName}] {, }]"

  # the input net now carries two inputs of the strongest buffer
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} [load_cell $iterm] -> kind drive]} {
      set source [$iterm getInst]
      replace_cell [get_cells [$source getName]] sg13g2_${kind}_[expr {2 * $drive}]
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getWire] ne "NULL"} {
          odb::dbWire_destroy [[$pin getNet] getWire]
        }
      }
      puts "eco: [$source getName] sized up to sg13g2_${kind}_[expr {2 * $drive}]"
      break
    }
  }
  odb::dbWire_destroy [$net getWire]
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  lappend split_nets [$part getName]
}
if {[llength $split_nets] > 0} {
  global_connect
  detailed_placement
  set_net_routing -layers $trunk_layers [get_nets $split_nets]
  rule_trunks $split_nets
  global_route -end_incremental
}
puts "eco: [llength $split_nets] tree nets split"

# tree cells too weak for a single load
# A tree cell that drives one load alone, such as the lane clock's last
# inverter before its multiplexer, cannot be split, so it takes the next
# drives up until its output meets the limit.
set sized_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getName] in $split_nets} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match sg13g2_antenna* [load_cell $iterm]]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || [[$driver getInst] isDoNotTouch]
      || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [load_cell $driver] -> kind drive]} {
    continue
  }
  set name [[$driver getInst] getName]
  set pin [get_pins $name/[[$driver getMTerm] getName]]
  set before [get_property $pin slew_max]
  if {$before <= $tree_slew_limit} {
    continue
  }
  while {[get_property $pin slew_max] > $tree_slew_limit && $drive < 16} {
    set drive [expr {2 * $drive}]
    replace_cell [get_cells $name] sg13g2_${kind}_$drive
  }
  lappend sized_drivers $name
  puts [format "eco: %s sized up to sg13g2_%s_%d, %.0f ps to %.0f ps at its output" $name $kind $drive \
    [expr {$before * 1000}] [expr {[get_property $pin slew_max] * 1000}]]
}
puts "eco: [llength $sized_drivers] tree cells with one load sized up"

# weak buffers in the output registers' own clock branches
# The output port keeps tens of ps of setup at the slow corner, and a buffer
# of the smallest drives in a register's branch can take them. Buffers that
# also clock the out_clk multiplexer move both ends alike and stay, and so do
# buffers on a drawn trunk, whose pins the trunk's wire reaches.
proc clock_branch {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [get_property $cell ref_name]]} {
      return $cells
    }
    lappend cells [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set shared [concat {*}[lmap pin [get_pins {u_out_port.u_out_clock.u_cell/A0 u_out_port.u_out_clock.u_cell/A1}] {
  clock_branch $pin
}]]
set upsized {}
foreach port [get_ports {out_d[*] out_valid}] {
  set path [find_timing_paths -to $port -path_delay max -scenes func_slow]
  if {[llength $path] != 1 || [get_property $path slack] > $port_setup_margin} {
    continue
  }
  set register [get_cells -of_objects [get_property $path startpoint]]
  foreach name [clock_branch [get_pins -of_objects $register -filter "is_clock"]] {
    regexp {^sg13g2_(buf|inv)_(\d+)$} [get_property [get_cells $name] ref_name] -> kind drive
    if {$drive < 4 && $name ni $shared && $name ni $upsized && ![[$block findInst $name] isDoNotTouch]} {
      replace_cell [get_cells $name] sg13g2_${kind}_4
      lappend upsized $name
    }
  }
}
puts "eco: [llength $upsized] clock buffers of output registers sized up: $upsized"

# leaf buffers for the typical corner's clock slew
# Sign-off holds the registers' clock pins to 150 ps at the typical corner,
# which the flow does not time. About 160 ps at the slow corner in the flow's
# own extraction stands for it, and a leaf buffer above that takes the next
# drive up, unless a drawn trunk holds it.
set slow_slew_for_typical 0.16
set leaves {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if {[get_property $pin slew_max] <= $slow_slew_for_typical} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  if {$name ni $leaves && ![[$block findInst $name] isDoNotTouch]
      && [regexp {^sg13g2_(buf|inv)_(2|4|8)$} [get_property [get_cells $name] ref_name] -> kind drive]} {
    replace_cell [get_cells $name] sg13g2_${kind}_[expr {2 * $drive}]
    lappend leaves $name
  }
}
puts "eco: [llength $leaves] leaf buffers sized up for the clock slew at the typical corner"

# rising capture clocks held to the lanes' least skew
# Each lane samples its tap with a rising-edge and a falling-edge register.
# The falling register's clock comes later than half a lane clock period after
# the rising one's, since the lane clock pad delays the falling edge more, and
# every ps beyond that narrows the lane's eye and the margin left after a
# change of temperature. The tree reaches the rising registers 0.2 ns apart,
# so a lane whose skew passes the least skew of all lanes by more than half a
# buffer gets buffers in series at its rising register's clock pin.
set capture_buffer sg13g2_buf_2
set capture_buffers_most 4
proc capture_required {lane edge} {
  set register [get_cells "g_lane?$lane?.u_lane_rx.capture_${edge}_q*"]
  set data [get_pins -of_objects $register -filter "direction == input && name == D"]
  return [get_property [find_timing_paths -to $data -scenes func_slow -path_delay max] required]
}
proc capture_skews {} {
  global lane_count
  set skews {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend skews [expr {[capture_required $lane fall] - [capture_required $lane rise]}]
  }
  return $skews
}
set lane_count [llength [get_ports lane_d*]]
set skews [capture_skews]
set least [tcl::mathfunc::min {*}$skews]
set added {}
set delays [dict create]
global_route -start_incremental
for {set round 0} {$round < $capture_buffers_most} {incr round} {
  set inserted 0
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set excess [expr {[lindex [capture_skews] $lane] - $least}]
    set step [expr {[dict exists $delays $lane] ? [dict get $delays $lane] : 0.1}]
    if {$excess <= $step / 2} {
      continue
    }
    set register [$block findInst [get_full_name [get_cells "g_lane?$lane?.u_lane_rx.capture_rise_q*"]]]
    set clock_pin [lindex [lmap iterm [$register getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}] 0]
    set clock_net [$clock_pin getNet]
    set name "capture_clock_buffer_${lane}_$round"
    set buffer [odb::dbInst_create $block [$db findMaster $capture_buffer] $name]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    if {[$clock_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$clock_net getWire]
    }
    dict set delays $lane [expr {$excess - ([lindex [capture_skews] $lane] - $least)}]
    lappend added $name
    incr inserted
    puts [format "eco: lane %d rising capture clock %.3f ns past the least skew, %s takes %.3f ns" $lane $excess $name [dict get $delays $lane]]
  }
  if {$inserted == 0} {
    break
  }
}
detailed_placement
global_route -end_incremental
set after [capture_skews]
puts [format "eco: %d buffers at rising capture clocks, skews from %.3f to %.3f ns against the least before, which were up to %.3f ns" \
  [llength $added] [expr {[tcl::mathfunc::min {*}$after] - $least}] [expr {[tcl::mathfunc::max {*}$after] - $least}] \
  [expr {[tcl::mathfunc::max {*}$skews] - $least}]]

repair_design {*}$design_margins
detailed_placement

# repeaters and ties that the repair left without loads
# Sign-off extracts no net without loads, so their drivers would stand
# without parasitics.
set dangling 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] && ![string match sg13g2_tie* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} {
            odb::dbNet_destroy $net
          }
          incr dangling
          set found 1
        }
        break
      }
    }
  }
}
puts "eco: $dangling repeaters and ties without loads taken out"

check_placement -verbose

# gaps that the repair left, and a route that puts back the patches that extraction drops
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# the drawn trunks stand as special wires while the router works
set trunk_plans [file rootname $::env(FLOW_INPUT)].trunks.tcl
source flow/trunks.tcl
hold_trunks
detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
release_trunks

# delay line nets led round a detour
# Every lane's delay line has the same placement, so the same multiplexer net
# should have about the same length in each lane. A detour in one lane moves
# the steps of its taps against each other. A net more than a tenth and 4 um
# longer than the median of its lanes is routed again.
set detour_ratio 1.1
set detour_slack_um 4
set lengths {}
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane_rx\.u_delay_line\.g_level\\?\[(\d+)\\?\]\.g_mux\\?\[(\d+)\\?\]\.u_cell$} \
      [$inst getName] -> lane level mux]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getITerms]] == 2} {
    dict set lengths $level,$mux $lane [list $net [expr {[[$net getWire] getLength] / double($dbu)}]]
  }
}
set detoured {}
dict for {key lanes} $lengths {
  set median [lindex [lsort -real [lmap {lane item} $lanes {lindex $item 1}]] [expr {[dict size $lanes] / 2}]]
  dict for {lane item} $lanes {
    lassign $item net length
    if {$length > $detour_ratio * $median + $detour_slack_um} {
      lappend detoured $net
      puts [format "eco: lane %d multiplexer %s runs %.0f um against a median of %.0f um" $lane $key $length $median]
    }
  }
}
if {[llength $detoured] > 0} {
  global_route -start_incremental
  foreach net $detoured {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  hold_trunks
  detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
  release_trunks
}
puts "eco: [llength $detoured] delay line nets routed again"

set antennas [check_antennas -report_file $reports/$stage.antenna.txt]
puts "eco: $antennas nets break antenna rules"

# the database is written before the extraction of the report
save_stage

extract_for_timing $rules
report_stage
slack_line "eco:"

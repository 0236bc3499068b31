source flow/backend.tcl

proc is_function {inst} {
  set name [$inst getName]
  return [expr {[string match *u_delay_line* $name] || [string match u_out_port.g_bit* $name]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# output port chains at their pads
# Each bit's register and delay cells stand in three rows above its pad, in the
# gap between two lane columns, so that every bit's delay has the same short
# wires and the same pad load.
proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return NULL
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set port_cells 0
foreach port [concat [lmap bit [lsearch -all [lrepeat 16 x] x] {set port out_d\[$bit\]}] out_valid] {
  set pad ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set chain {}
  set inst NULL
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  while {$inst ne "NULL" && [is_function $inst]} {
    set chain [linsert $chain 0 $inst]
    set inst [input_driver $inst]
  }
  if {$inst eq "NULL" || [llength $chain] == 0} {
    error "no delay chain drives the pad of $port"
  }
  set chain [linsert $chain 0 $inst]
  if {![string match u_out_port.out_* [$inst getName]]} {
    error "[$inst getName] stands between the output register of $port and its delay cells"
  }

  # the register drives its delay cells alone
  # Its other loads, such as its scan successor, move behind a buffer, so that
  # the net into the delay cells can be held and no repair puts delay there.
  set register_net [[output_of $inst] getNet]
  set others [lmap iterm [$register_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq [lindex $chain 1]} continue
    set iterm
  }]
  set fanout_buffer NULL
  if {[llength $others] > 0} {
    set fanout_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] [$inst getName]_fanout]
    set fanout_net [odb::dbNet_create $block [$inst getName]_fanout_net]
    [$fanout_buffer findITerm A] connect $register_net
    [$fanout_buffer findITerm X] connect $fanout_net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $fanout_net
    }
  }
  $register_net setDoNotTouch 1

  set pad_box [$pad getBBox]
  set left [expr {([$pad_box xMin] + [$pad_box xMax]) / 2 - round(10.0 * $dbu)}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set rows [list [lrange $chain 0 0] [lrange $chain 1 4] [lreverse [lrange $chain 5 end]]]
  foreach row_cells $rows row [list 0 1 2] {
    set x $left
    set y [expr {[$core yMin] + $row * $row_height}]
    foreach cell $row_cells {
      foreach dbrow [$block getRows] {
        if {[[$dbrow getBBox] yMin] == $y} {
          $cell setOrient [$dbrow getOrient]
        }
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set x [expr {$x + [[$cell getMaster] getWidth]}]
      incr port_cells
    }
  }
  if {$fanout_buffer ne "NULL"} {
    $fanout_buffer setLocation [expr {$left + [[[lindex $chain 0] getMaster] getWidth]}] [$core yMin]
    $fanout_buffer setPlacementStatus PLACED
  }
}

# forwarded clock's pad driven from beside it
# The out_clk multiplexer stands some 80 um above its pad, and the pad's input
# load alone takes its output to over 400 ps of slew at the slow corner. A
# buffer at the pad's pin drives the pad and leaves the multiplexer a short
# load. The sharper edge makes the pad faster, and the output port's setup
# rested on that slow edge, so a delay cell ahead of the buffer gives the
# forwarded clock its lag back.
set out_clock_pad [$block findInst u_pad_ring.u_pad_out_clk]
set pad_net [[$out_clock_pad findITerm c2p] getNet]
set driver NULL
foreach iterm [$pad_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
set pad_box [$out_clock_pad getBBox]
set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_cells {}
foreach {name master} {out_clock_pad_delay sg13g2_dlygate4sd1_1 out_clock_pad_buffer sg13g2_buf_8} {
  set cell [odb::dbInst_create $block [$db findMaster $master] u_out_port.$name]
  set net [odb::dbNet_create $block u_out_port.${name}_in]
  $driver disconnect
  $driver connect $net
  [$cell findITerm A] connect $net
  $net setSigType CLOCK
  $net setDoNotTouch 1
  [$cell findITerm X] connect $pad_net
  set driver [$cell findITerm X]
  set left [expr {$x - [[$cell getMaster] getWidth]}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  foreach dbrow [$block getRows] {
    if {[[$dbrow getBBox] yMin] == [$core yMin]} {
      $cell setOrient [$dbrow getOrient]
    }
  }
  $cell setLocation $left [$core yMin]
  $cell setPlacementStatus PLACED
  lappend pad_cells $cell
  set x $left
}
foreach cell $pad_cells {
  $cell setDoNotTouch 1
}

global_connect
detailed_placement
puts "cts: $port_cells output port cells placed at their pads, and a buffer at the out_clk pad"

set function_cells [get_cells {*u_delay_line* u_out_port.g_bit*}]
set_dont_touch $function_cells
set function_nets [get_nets -of_objects [get_pins -of_objects $function_cells -filter "direction == output"]]
set_dont_touch $function_nets
puts "cts: [llength $function_cells] delay cells and [llength $function_nets] nets held"

# tree
# The kit's fanout limit of 8 holds on clock nets too.
set cluster_size 8
set tree_skew 0.15
estimate_parasitics -placement
build_clock_trees $cluster_size $tree_skew
set_propagated_clock [all_clocks]

# memories' clock ahead of their write registers
# A memory holds its write data about 1 ns past A_CLK at the slow corner and
# 0.4 ns at the fast one, so under a balanced tree each data and address bit
# needs two hold cells. The memories' leaf buffers take the clock instead from
# the tree's root buffer, through buffers of their own beside it that carry the
# long wires, two memories of a column to a buffer. The rest of the tree keeps
# its load and latency, and the clock pad its load and slew.
set memory_clock_buffer sg13g2_buf_16
set memory_clock_group 2
proc clock_driver {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}
estimate_parasitics -placement
set leaves {}
foreach macro [get_cells -filter "ref_name == $sram_master" *] {
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
  set leaf_input [get_pins -of_objects [get_cells -of_objects [clock_driver $clock_pin]] -filter "direction == input"]
  lassign [[sta::sta_to_db_inst $macro] getLocation] x y
  lappend leaves [list $x $y [get_full_name $macro] $leaf_input [get_property $clock_pin arrival_max_rise]]
}

# the root buffer's net: up the branch to the last cell of the tree
set driver [clock_driver [lindex $leaves 0 3]]
while {[string match clkbuf_* [get_full_name [get_cells -of_objects $driver]]]} {
  set source [sta::sta_to_db_net [get_nets -of_objects $driver]]
  set root_cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set driver [clock_driver [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
}
set groups [expr {int(ceil([llength $leaves] / double($memory_clock_group)))}]
set loads [llength [lmap iterm [$source getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]
if {$loads + $groups > $cluster_size} {
  error "[$source getName] has room for [expr {$cluster_size - $loads}] memory clock buffers, not $groups"
}

set leaves [lsort -integer -index 0 [lsort -integer -index 1 $leaves]]
for {set group 0} {$group < $groups} {incr group} {
  set name memory_clock_$group
  set buffer [odb::dbInst_create $block [$db findMaster $memory_clock_buffer] $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $buffer_net
  $buffer setLocation {*}[$root_cell getLocation]
  $buffer setPlacementStatus PLACED
  set first [expr {$group * $memory_clock_group}]
  foreach leaf [lrange $leaves $first [expr {$first + $memory_clock_group - 1}]] {
    set iterm [sta::sta_to_db_pin [lindex $leaf 3]]
    $iterm disconnect
    $iterm connect $buffer_net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach leaf $leaves {
  lassign $leaf x y macro leaf_input before
  set pin [get_pins $macro/A_CLK]
  puts [format "cts: clock of %s from %s, A_CLK at %.3f ns at the slow corner, %.3f ns earlier" $macro [$source getName] \
    [get_property $pin arrival_max_rise] [expr {$before - [get_property $pin arrival_max_rise]}]]
}

# trunks on the top metals
# Both rules give twice the width. The drawing keeps twice the spacing as well.
# The router's rule keeps the layers' own spacing, since only supply straps and
# other trunks run on the top metals, and twice the spacing to the straps left
# one wide track in each gap between two TopMetal1 straps. The router's rule
# is given to the trunks before the detailed route (flow/backend.tcl).
create_ndr -name clock_trunk -width {TopMetal1 *2 TopMetal2 *2} -spacing {TopMetal1 *2 TopMetal2 *2}
create_ndr -name clock_trunk_routed -width {TopMetal1 *2 TopMetal2 *2}
set trunk_nets [clock_trunks]
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
puts "cts: [llength $trunk_nets] clock trunk nets on the top metals"

estimate_parasitics -placement
report_clock_latency > $reports/$stage.latency_tree.txt
report_clock_skew > $reports/$stage.skew_tree.txt
slack_line "cts: tree built, constraints before the tree:"

# constraints behind the tree
# The estimate of the forwarded clock's latency gives way to the tree, and
# scan links between the domains get their exceptions now that they exist.
set clock_tree_built 1
read_modes
set_mode func
unset_clock_latency -source [get_clocks out_clk]
estimate_parasitics -placement
slack_line "cts: tree built:"

# repair at both corners in both modes
set hold_margin 0.05
repair_design
repair_timing -setup -setup_margin 0.05

# area back from paths with slack to spare
# The routed layout must hold the utilization target within one point, and
# the tree and repairs grow the cells after the die is set. Recovery sizes
# cells down only where setup keeps the margin of the repair above.
repair_timing -recover_power 100 -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_line "cts: repaired:"

# results
report_stage
report_clock_latency > $reports/$stage.latency.txt
report_clock_skew > $reports/$stage.skew.txt

# output port against its forwarded clock, at both corners
set port_report $reports/$stage.out_port.txt
file delete $port_report
foreach scene {func_slow func_fast} {
  foreach delay {max min} {
    report_checks -scenes $scene -path_delay $delay -to [get_ports {out_d[*] out_valid}] -format end \
      -group_path_count 17 >> $port_report
  }
  report_checks -scenes $scene -path_delay min -to [get_ports out_d[0]] -format full_clock_expanded >> $port_report
}

# clock arrival at the output registers against the forwarded clock's mux, slow corner
set port_clock_pins [concat [get_pins {u_out_port.u_out_clock.u_cell/A0 u_out_port.u_out_clock.u_cell/A1}] \
  [get_pins -of_objects [get_cells {u_out_port.out_data_q* u_out_port.out_valid_q*}] -filter "is_clock"]]
set arrivals [lmap pin $port_clock_pins {get_property $pin arrival_max_rise}]
set channel [open $port_report a]
foreach pin $port_clock_pins arrival $arrivals {
  puts $channel [format "%-50s %.3f" [get_full_name $pin] $arrival]
}
close $channel
puts [format "cts: output port clock arrivals %.3f to %.3f ns at the slow corner, mux %.3f ns" \
  [tcl::mathfunc::min {*}[lrange $arrivals 2 end]] [tcl::mathfunc::max {*}[lrange $arrivals 2 end]] [lindex $arrivals 0]]
slack_line "cts:"
save_stage

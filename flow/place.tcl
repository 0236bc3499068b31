source flow/setup.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# bond pads off the port nets while the flow times
# The extraction takes a bond pad's pin metal for about 1.6 pF of wire, which
# sign-off leaves out, and the flow then repairs the lane and clock inputs
# against a load that is not there. The final stage connects them again.
set bond_pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bond_pad_master} {
    continue
  }
  set iterm [$inst findITerm pad]
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
    $iterm disconnect
    incr bond_pads
  }
}
puts "place: $bond_pads bond pads taken off their port nets"

# the delay cells and tap multiplexers are the function of the delay lines and the output port
# Synthesis leaves a few inverter pairs between them even so, which change the
# delays that are their function. Buffers and inverter pairs between two delay
# cells, or between a delay cell and a pad, are taken out where the kit's
# fanout limit allows, and every net that a delay cell drives is then held
# below, so that no repair puts a buffer into a delay.
set max_fanout 8
proc is_function {inst} {
  set name [$inst getName]
  return [expr {[string match *u_delay_line* $name] || [string match u_out_port.g_bit* $name]}]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![is_function $inst] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# loads behind the repeaters of a net, with the repeaters passed and the parity of inversions
proc loads_behind {net inverted repeaters_name} {
  upvar 1 $repeaters_name repeaters
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_of $inst] ne "NULL" && [[output_of $inst] getNet] ne "NULL"} {
      lappend repeaters $inst
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lappend loads {*}[loads_behind [[output_of $inst] getNet] [expr {$inverted ^ $flip}] repeaters]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

set functions [lmap inst [$block getInsts] {if {![is_function $inst]} continue; set inst}]
set restored 0
set removed 0
foreach inst $functions {
  if {[output_of $inst] eq "NULL" || [[output_of $inst] getNet] eq "NULL"} {
    continue
  }
  set net [[output_of $inst] getNet]
  set repeaters {}
  set loads [loads_behind $net 0 repeaters]
  if {[llength $repeaters] == 0 || [llength $loads] > $max_fanout} {
    continue
  }
  set plain 1
  foreach load $loads {
    lassign $load iterm inverted
    if {$inverted || !([is_function [$iterm getInst]] || [[$iterm getInst] isPad])} {
      set plain 0
    }
  }
  if {!$plain} {
    continue
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach repeater $repeaters {
    set repeater_net [[output_of $repeater] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
    incr removed
  }
  incr restored
}
puts "place: $removed repeaters taken out of $restored nets of the delay cells"

# cells of a lane's delay line, found by name
proc line_cell {lane name} {
  global block
  set inst [$block findInst "g_lane\[$lane\].u_lane_rx.u_delay_line.$name.u_cell"]
  if {$inst eq "NULL"} {
    error "lane $lane has no delay line cell $name"
  }
  return $inst
}

proc cells_named {lane pattern} {
  set cells {}
  for {set index 0} {![catch {line_cell $lane [format $pattern $index]} cell]} {incr index} {
    lappend cells $cell
  }
  return $cells
}

proc row_at {y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  error "no row starts at [expr {double($y) / [$block getDbUnitsPerMicron]}] um"
}

proc put {inst x y} {
  $inst setOrient [[row_at $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# cells in a row from x, to the right or to the left
proc put_row {cells x y direction} {
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$direction < 0} {
      set x [expr {$x - $width}]
    }
    put $inst $x $y
    if {$direction > 0} {
      set x [expr {$x + $width}]
    }
  }
}

# lane receivers in columns above their pads
# Each tap drives the next chain cell and one first-level multiplexer, which
# stands right beside the pair of taps that it selects, so every step sees the
# same load and a few microns of wire. The Delay line section of the
# specification gives the pattern.
set lane_index 0
set placed_delay_cells 0
set held_nets {}
while {[$block findBTerm lane_d\[$lane_index\]] ne "NULL"} {
  set pad [port_pad lane_d\[$lane_index\]]
  set lead [cells_named $lane_index {g_lead[%d]}]
  set taps [cells_named $lane_index {g_tap[%d]}]
  set levels {}
  for {set level 0} {$level < 6} {incr level} {
    lappend levels [cells_named $lane_index "g_level\[$level\].g_mux\[%d\]"]
  }
  set half [expr {[llength $taps] / 2}]
  if {[llength $taps] % 2 != 0 || [llength [lindex $levels 0]] < $half} {
    error "lane $lane_index has [llength $taps] taps, which the pattern cannot pair"
  }
  set lane_prefix "g_lane\[$lane_index\].u_lane_rx."

  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string first $lane_prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend members $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }

  set pad_box [$pad getBBox]
  set center [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set width [expr {round($lane_column_width * $dbu / $site_width) * $site_width}]
  set x1 [expr {[$core xMin] + (($center - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set x2 [expr {$x1 + $width}]
  set rows [expr {int(ceil($area / $lane_column_density / $width / $row_height))}]
  set y1 [$core yMin]
  set y2 [expr {$y1 + $rows * $row_height}]

  set region [odb::dbRegion_create $block lane_$lane_index]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region lane_$lane_index]
  foreach inst $members {
    $group addInst $inst
  }

  # lead-in leftwards, then taps rightwards and back
  set left [expr {$x1 + $site_width}]
  set tap_width [[[lindex $taps 0] getMaster] getWidth]
  set right [expr {$left + $half * $tap_width}]
  if {$right > $x2 - $site_width} {
    error "lane $lane_index: $half taps do not fit in a row of the column"
  }
  set row_y [lmap row {0 1 2 3 4 5 6} {expr {$y1 + ($delay_pattern_row + $row) * $row_height}}]
  put_row $lead [expr {$left + [llength $lead] * $tap_width}] [lindex $row_y 0] -1
  put_row [lrange $taps 0 [expr {$half - 1}]] $left [lindex $row_y 1] 1
  put_row [lrange $taps $half end] $right [lindex $row_y 4] -1

  # first level beside its taps
  set first_level [lindex $levels 0]
  set mux_width [[[lindex $first_level 0] getMaster] getWidth]
  set inset [expr {((2 * $tap_width - $mux_width) / 2 / $site_width) * $site_width}]
  for {set pair 0} {$pair < $half} {incr pair} {
    set mux [lindex $first_level $pair]
    if {$pair < $half / 2} {
      put $mux [expr {$left + 2 * $pair * $tap_width + $inset}] [lindex $row_y 2]
    } else {
      set mirrored [expr {$half - 1 - $pair}]
      put $mux [expr {$left + 2 * $mirrored * $tap_width + $inset}] [lindex $row_y 3]
    }
  }

  # tied first-level multiplexers and the higher levels above
  set upper [concat [lrange $first_level $half end] {*}[lrange $levels 1 end]]
  set per_row [expr {($x2 - $x1 - 2 * $site_width) / $mux_width}]
  put_row [lrange $upper 0 [expr {$per_row - 1}]] $left [lindex $row_y 5] 1
  put_row [lrange $upper $per_row end] $left [lindex $row_y 6] 1

  # the line's cells and nets, and the net from the pad, are held from here on
  set line [concat $lead $taps {*}$levels]
  foreach inst $line {
    $inst setDoNotTouch 1
    set net [output_net $inst]
    if {$net ne "NULL"} {
      lappend held_nets $net
    }
  }
  lappend held_nets [[$pad findITerm p2c] getNet]
  incr placed_delay_cells [llength $line]
  puts [format "place: lane %d, %d cells under %s in %.1f x %.1f um, delay line of %d cells" $lane_index \
    [llength $members] $lane_prefix [expr {double($width) / $dbu}] [expr {double($y2 - $y1) / $dbu}] [llength $line]]
  incr lane_index
}

# the output port's delay cells are its function
# Timing-driven placement drops inner buffers, and took them for such.
foreach inst [$block getInsts] {
  if {[string match u_out_port.g_bit* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_nets [output_net $inst]
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "place: $placed_delay_cells delay line cells and [llength $held_nets] nets of the delay lines and the output port held"

# ties of the memories by groups of their pins
# Synthesis gives every tied memory pin one tie cell net, and repair would give
# each of the 1,600 pins a tie cell of its own. Groups of up to eight pins of
# one memory, in the order of their place along its edge, share a tie cell
# set down beside them instead, and their nets are held so that repair keeps
# the groups.
set tie_group 8
set memory_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_output [output_of $inst]
  set net [$tie_output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set by_memory [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend by_memory [[$iterm getInst] getName] [list $x $y $iterm]
    }
  }
  dict for {memory pins} $by_memory {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
      set group [lrange $pins $first [expr {$first + $tie_group - 1}]]
      set name "[$inst getName]_[string map {\\ {} [ _ ] _ . _} $memory]_$first"
      set tie [odb::dbInst_create $block [$inst getMaster] $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [output_of $tie] connect $tie_net
      foreach pin $group {
        lassign $pin x y iterm
        $iterm disconnect
        $iterm connect $tie_net
      }
      lassign [lindex $group 0] x y
      $tie setLocation [expr {$x - $x % $site_width}] [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      $tie setPlacementStatus PLACED
      $tie_net setDoNotTouch 1
      incr memory_ties
    }
  }
}
global_connect
puts "place: $memory_ties tie cells for groups of up to $tie_group memory pins"

# scan_en waits for the scan stage's tree
# Repair would buffer its 9,235 enable pins for placement's timing, and the
# scan stage takes all of that out for a tree of its own.
[[[port_pad $scan_enable_port] findITerm p2c] getNet] setDoNotTouch 1

# the domain resets get trees of their own
# Timing-driven placement buffers each reset net of some 4,500 pins into
# chains up to 30 buffers deep, with about a third more buffers than the kit's
# fanout limit of 8 asks for. After global placement those buffers give way to
# a tree of eight sinks a buffer by location.
set reset_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  set resets [lmap iterm $loads {if {[[$iterm getMTerm] getName] ne "RESET_B"} continue; set iterm}]
  if {[llength $loads] >= $reset_tree_sinks && [llength $resets] * 2 > [llength $loads]} {
    lappend reset_nets [$net getName]
  }
}

# global placement
global_placement -timing_driven -density $place_density

# reset trees
# Sinks are cut in two along the longer side of their box until groups of
# eight remain, the nearer half in whole groups, and each group gets a buffer
# at its centre; the same is done with the buffers up to the net's driver.
proc halve {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {int(ceil([llength $sorted] / 16.0)) * 8}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]]] [halve [lrange $sorted $half end]]]
}

# sinks of a net behind the repeaters that placement added, which are taken
# out, with the parity of the inverters on the way
proc buffered_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && ![string match _*_ [$inst getName]]} {
      set output [output_net $inst]
      lappend sinks {*}[buffered_sinks $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks [list $iterm $inverted]
    }
  }
  return $sinks
}

set reset_buffers 0
foreach name $reset_nets {
  set net [$block findNet $name]
  set items {}
  foreach sink [buffered_sinks $net 0] {
    lassign $sink iterm inverted
    if {$inverted} {
      error "reset net $name reaches [[$iterm getInst] getName] inverted"
    }
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $iterm disconnect
  }
  set sinks [llength $items]
  set level 0
  set first $reset_buffers
  while {[llength $items] > 8} {
    set next {}
    foreach group [halve $items] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set master [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]
      set name reset_tree_${level}_$reset_buffers
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $group_net
      foreach item $group {
        [lindex $item 0] connect $group_net
      }
      $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr reset_buffers
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  puts "place: reset net [$net getName] of $sinks sinks on a tree of $level levels and [expr {$reset_buffers - $first}] buffers"
}

# legal sizes and places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# results
set reports $flow_dir/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/3_place.paths.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/3_place.ends.txt
report_tns > $reports/3_place.slack.txt
report_worst_slack -max >> $reports/3_place.slack.txt
report_design_area >> $reports/3_place.slack.txt

lassign [design_area] cell_area macro_area
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: worst setup slack %.3f ns, total negative slack %.1f ns, cell area %.0f um2, utilization %.2f%%" \
  [worst_slack -max] [total_negative_slack -max] $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage

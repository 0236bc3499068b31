source flow/setup.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc loads_of {net master} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $master} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# delay line of a lane, found from its pad
# the chain runs through the delay cells that follow the pad one by one, and the tree is the
# multiplexers fed from the chain and from each other
proc delay_line {pad} {
  global delay_cell tap_mux_cell
  set chain {}
  set net [[$pad findITerm p2c] getNet]
  while {[llength [set next [loads_of $net $delay_cell]]] == 1} {
    lappend chain [lindex $next 0]
    set net [output_net [lindex $next 0]]
  }
  if {[llength $chain] == 0} {
    error "no delay line follows pad [$pad getName]"
  }

  set tree {}
  set seen [dict create]
  set nets [lmap cell $chain {output_net $cell}]
  while {[llength $nets] > 0} {
    set next_nets {}
    foreach net $nets {
      foreach mux [loads_of $net $tap_mux_cell] {
        if {![dict exists $seen [$mux getName]]} {
          dict set seen [$mux getName] 1
          lappend tree $mux
          lappend next_nets [output_net $mux]
        }
      }
    }
    set nets $next_nets
  }
  return [list $chain $tree]
}

# cells under one name prefix, the receiver around a delay line
proc common_prefix {insts} {
  set prefix [[lindex $insts 0] getName]
  foreach inst $insts {
    set name [$inst getName]
    while {[string first $prefix $name] != 0} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  return [string range $prefix 0 [string last . $prefix]]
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

# lane receivers in columns above their pads
set lane_index 0
set placed_delay_cells 0
while {[$block findBTerm lane_d\[$lane_index\]] ne "NULL"} {
  set pad [port_pad lane_d\[$lane_index\]]
  lassign [delay_line $pad] chain tree
  set line_prefix [common_prefix [concat $chain $tree]]
  set lane_prefix [string range $line_prefix 0 [string last . [string range $line_prefix 0 end-1]]]

  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string first $lane_prefix [$inst getName]] == 0} {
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

  # delay line in one pattern, the chain snaking from the bottom row up, then the tree
  set x [expr {$x1 + $site_width}]
  set y [expr {$y1 + $delay_pattern_row * $row_height}]
  set direction 1
  set line_right [expr {$x2 - $site_width}]
  foreach inst [concat $chain $tree] {
    set cell_width [[$inst getMaster] getWidth]
    if {($direction > 0 && $x + $cell_width > $line_right) || ($direction < 0 && $x - $cell_width < $x1 + $site_width)} {
      set y [expr {$y + $row_height}]
      set direction [expr {-$direction}]
      set x [expr {$direction > 0 ? $x1 + $site_width : $line_right}]
    }
    set left [expr {$direction > 0 ? $x : $x - $cell_width}]
    $inst setOrient [[row_at $y] getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $direction * $cell_width}]
    incr placed_delay_cells
  }
  puts [format "place: lane %d, %d cells under %s in %.1f x %.1f um, delay line of %d cells" $lane_index \
    [llength $members] $lane_prefix [expr {double($width) / $dbu}] [expr {double($y2 - $y1) / $dbu}] \
    [expr {[llength $chain] + [llength $tree]}]]
  incr lane_index
}

# the output port's delay cells are its function
# Timing-driven placement drops inner buffers, and took them for such.
set_dont_touch [get_cells u_out_port.g_bit*]

# global placement, then legal sizes and places
global_placement -timing_driven -density $place_density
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

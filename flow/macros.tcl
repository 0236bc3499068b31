source flow/setup.tcl

# memories in bank order
set dbu [$block getDbUnitsPerMicron]
set grid [[$db getTech] getManufacturingGrid]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [list [$inst getName] $inst]
  }
}
set memories [lsort -dictionary -index 0 $memories]
if {[llength $memories] != 2 * $macro_columns} {
  error "[llength $memories] memories in the netlist, the floorplan holds [expr {2 * $macro_columns}]"
}

# two rows in the north of the core
# the north row faces its pins south (R0) and the south row north (MX), towards the spine between them
set core [$block getCoreArea]
set master [[lindex $memories 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set gap [expr {([$core dx] - $macro_columns * $width) / ($macro_columns - 1)}]
set gap [expr {$gap / $grid * $grid}]
if {$gap < $macro_min_gap * $dbu} {
  error "the core leaves [expr {double($gap) / $dbu}] um between memories, under $macro_min_gap um"
}
set spine [expr {round($macro_spine_height * $dbu / $grid) * $grid}]
set north_y [expr {([$core yMax] - $height) / $grid * $grid}]
set south_y [expr {($north_y - $spine - $height) / $grid * $grid}]

set halo [expr {round($macro_halo * $dbu)}]
set index 0
foreach entry $memories {
  set inst [lindex $entry 1]
  set column [expr {$index % $macro_columns}]
  set x [expr {[$core xMin] + $column * ($width + $gap)}]
  if {$index < $macro_columns} {
    $inst setLocationOrient R0
    $inst setLocation $x $north_y
  } else {
    $inst setLocationOrient MX
    $inst setLocation $x $south_y
  }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}] [$inst getOrient]]
  incr index
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channels between the memories carry buses, so they keep few cells
for {set column 0} {$column < $macro_columns - 1} {incr column} {
  set left [expr {[$core xMin] + ($column + 1) * $width + $column * $gap + $halo}]
  set right [expr {$left + $gap - 2 * $halo}]
  create_blockage -max_density $macro_channel_density -region [list \
    [expr {double($left) / $dbu}] [expr {double($south_y) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
}

# legality of the macros
set boxes {}
foreach entry $memories {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      error "[$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] - $halo < $x2 && [$box xMax] + $halo > $x1 && [$box yMin] - $halo < $y2 && [$box yMax] + $halo > $y1} {
      error "[$inst getName] and its halo overlap $name"
    }
  }
  lappend boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

save_stage

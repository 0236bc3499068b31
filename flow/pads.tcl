source flow/setup.tcl
source flow/pinout.tcl

# supplies of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pads of the pinout
# a signal pad is the pad on its port's net, and supply pads are taken in name order
set supply_pads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict for {supply supply_master} $supply_pad_masters {
    if {$master eq $supply_master} {
      dict lappend supply_pads $supply [$inst getName]
    }
  }
}
dict for {supply names} $supply_pads {
  dict set supply_pads $supply [lsort -dictionary $names]
}

set pinout [read_pinout $pinout_file]
set pads [dict create]
set placed {}
dict for {edge names} $pinout {
  foreach name $names {
    if {[dict exists $supply_pad_masters $name]} {
      set remaining [expr {[dict exists $supply_pads $name] ? [dict get $supply_pads $name] : {}}]
      if {[llength $remaining] == 0} {
        error "pinout asks for more $name pads than the netlist holds"
      }
      set pad [lindex $remaining 0]
      dict set supply_pads $name [lrange $remaining 1 end]
    } else {
      set pad [[port_pad $name] getName]
    }
    dict lappend pads $edge $pad
    lappend placed $pad
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPad] && [lsearch -exact $placed [$inst getName]] < 0} {
    error "pad [$inst getName] has no place in the pinout"
  }
}

# pad rows inside the bond pads
# the kit's bond pad abuts the outer edge of its pad cell, so the rows stand one bond pad in from the die edge
set dbu [$block getDbUnitsPerMicron]
set pad_depth [expr {[[$db findMaster $pad_corner_master] getHeight] / $dbu}]
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
set bond_depth [expr {-[lindex $bond_pad_offset 1]}]
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $bond_depth

# pads in order
# the south edge takes fillers beside its supply pads only, the other edges spread their pads
set die [$block getDieArea]
set edge_length [dict create \
  south [expr {[$die dx] / $dbu}] north [expr {[$die dx] / $dbu}] \
  west [expr {[$die dy] / $dbu}] east [expr {[$die dy] / $dbu}]]
set edge_row {south IO_SOUTH north IO_NORTH west IO_WEST east IO_EAST}
dict for {edge list} $pads {
  set count [llength $list]
  set pad_width [expr {[[[$block findInst [lindex $list 0]] getMaster] getWidth] / $dbu}]
  set slack [expr {[dict get $edge_length $edge] - 2 * ($bond_depth + $pad_depth) - $count * $pad_width}]
  if {$slack < 0} {
    error "the $edge edge is [expr {-$slack}] um too short for its pads"
  }
  set weights [gap_weights [dict get $pinout $edge] [dict keys $supply_pad_masters] \
    [expr {$edge ni $pad_gaps_beside_supplies_only}]]
  set gap [expr {int(floor($slack / [tcl::mathop::+ {*}$weights]))}]
  set rest [expr {$slack - $gap * [tcl::mathop::+ {*}$weights]}]

  set location [expr {$bond_depth + $pad_depth}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set location [expr {$location + $gap * [lindex $weights $slot]}]
    place_pad -row [dict get $edge_row $edge] -location $location [lindex $list $slot]
    set location [expr {$location + $pad_width}]
  }
  puts [format "pads: %s edge, %d pads, %d um beside %d of %d gaps, %.0f um left at its end" \
    $edge $count $gap [tcl::mathop::+ {*}$weights] [expr {$count + 1}] $rest]
}

# corners, fillers and bond pads
place_corners $pad_corner_master
foreach row {IO_SOUTH IO_NORTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$pad_filler_masters
}
connect_by_abutment
place_bondpad -bond $bond_pad_master -offset $bond_pad_offset $placed
remove_io_rows

# ports on the bond pads
set terminals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bond_pad_master && [[$inst findITerm pad] getNet] ne "NULL"} {
    lappend terminals [$inst getName]/pad
  }
}
place_io_terminals $terminals
global_connect

save_stage

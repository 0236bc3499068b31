set clock_tree_built 1
source flow/backend.tcl

# keep-out beside the core ring on TopMetal2
# The kit asks 5 um between a TopMetal2 line wider than 5 um and a neighbour
# that runs beside it for over 50 um (TM2.bR), a rule that the router does not
# know. A clock trunk on TopMetal2 came 3.3 um under the ring, so bands of
# 5 um on both sides of each wide ring line are closed to routing.
set wide_spacing 5.0
set tm2 [[$db getTech] findLayer TopMetal2]
set keep_outs 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $tm2 || [$wire getWireShapeType] ne "RING"} {
        continue
      }
      set x1 [$wire xMin]
      set y1 [$wire yMin]
      set x2 [$wire xMax]
      set y2 [$wire yMax]
      set band [expr {round($wide_spacing * $dbu)}]
      if {min($x2 - $x1, $y2 - $y1) <= $band} {
        continue
      }
      if {$x2 - $x1 > $y2 - $y1} {
        odb::dbObstruction_create $block $tm2 $x1 [expr {$y1 - $band}] $x2 $y1
        odb::dbObstruction_create $block $tm2 $x1 $y2 $x2 [expr {$y2 + $band}]
      } else {
        odb::dbObstruction_create $block $tm2 [expr {$x1 - $band}] $y1 $x1 $y2
        odb::dbObstruction_create $block $tm2 $x2 $y1 [expr {$x2 + $band}] $y2
      }
      incr keep_outs 2
    }
  }
}
puts "route: $keep_outs keep-out bands of $wide_spacing um beside the core ring on TopMetal2"

# clock trunks drawn before the signal nets
source flow/trunks.tcl

# global route
# Metal2 carries the pin access of the rows, so it keeps the most room free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
slack_line "route: global route:"

# antennas on the global routes
set diode_cell sg13g2_antennanp
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
global_route -end_incremental
check_antennas -report_file $reports/$stage.antenna_global.txt

# timing on the global routes
# Sign-off extracts the slow corner with its largest resistance and capacitance,
# so the limits and setup keep a margin over the flow's nominal wires.
set design_margins {-cap_margin 15 -slew_margin 10}
set setup_margin 0.3
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$design_margins
repair_timing -setup -setup_margin $setup_margin

# area back on global routes
# Recovery leaves each path it sizes down at its margin. With the repair's
# 0.3 ns a path of slow edges read at least 0.45 ns worse at sign-off than in
# the flow, so recovery keeps a tenth of the period.
set recovery_margin 1.0
repair_timing -recover_power 100 -setup_margin $recovery_margin
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
slack_line "route: repaired on global routes:"

# fill before the detailed route, without decap cells, which break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed route, the trunks at twice the width
rule_trunks $trunk_nets
foreach name $drawn {
  hold_trunk [$block findNet $name]
}
detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1

# drawn trunks back as wires of their nets
release_trunks
save_trunk_plans [file rootname $::env(FLOW_OUTPUT)].trunks.tcl
set antennas [check_antennas -report_file $reports/$stage.antenna.txt]
puts "route: $antennas nets break antenna rules"

# the database is written before any extraction
save_stage

# results on extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
report_stage
slack_line "route:"

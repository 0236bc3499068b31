set clock_tree_built 1
source flow/backend.tcl

# last violations on extracted wires
# The margins are those of the route stage, for sign-off's larger wires.
set design_margins {-cap_margin 15 -slew_margin 10}
set setup_margin 0.3
set rules $platform_dir/rcx_patterns.rules
extract_for_timing $rules
slack_line "eco: routed:"
repair_on_routes 2 $setup_margin 0.03 $design_margins
check_placement -verbose

# gaps that the repair left, and a route that puts back the patches that extraction drops
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/$stage.antenna.txt]
puts "eco: $antennas nets break antenna rules"

# the database is written before the extraction of the report
save_stage

extract_for_timing $rules
report_stage
slack_line "eco:"

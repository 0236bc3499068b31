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
set antennas [check_antennas -report_file $reports/$stage.antenna.txt]
puts "eco: $antennas nets break antenna rules"

# the database is written before the extraction of the report
save_stage

extract_for_timing $rules
report_stage
slack_line "eco:"

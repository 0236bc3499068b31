source flow/config.tcl
source tools/pnr_steps.tcl

# views at both corners
# The memories' fast view is the kit's only fast one, characterized at -55 C.
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}

# design
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# modes and scenes
# Both modes are loaded, so that every repair serves the functional and the
# shift constraints at both corners. A constraint whose objects match nothing
# only warns, so its messages are held against the file.
set func_sdc $::env(SDC_FILE)
set shift_sdc [file join [file dirname $func_sdc] shift.sdc]
set modes [list func $func_sdc shift $shift_sdc]
set scenes {func_slow func_fast shift_slow shift_fast}
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}

# Behind the tree the memories' clock pins take 0.1 ns more hold uncertainty
# than the clocks, since their hold is the least certain of all. Repairs and
# the flow's reports count it, sign-off does not.
set memory_hold_uncertainty 0.15

proc read_modes {} {
  global modes clock_tree_built memory_hold_uncertainty sram_master
  set ::clock_tree_built $clock_tree_built
  foreach {mode file} $modes {
    tee -variable messages [list read_sdc -mode $mode $file]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|is left out).*$} $messages]
    if {[llength $unmatched] > 0} {
      error "constraints in $file match nothing:\n[join $unmatched \n]"
    }
    if {$clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
      set_clock_uncertainty -hold $memory_hold_uncertainty \
        [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "is_clock"]
    }
  }
  set_mode func
}

read_modes
foreach {mode file} $modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_mode func
source $wire_rc_file
set_routing_layers -signal $signal_layers -clock $trunk_layers

# clock trunks keep to the top metals
# A trunk is a clock net that feeds only further clock cells. The global
# router keeps a net with a non-default rule off the top metals, so trunks get
# their layers here and their rule of twice the width and spacing (the tree
# stage creates it) only after global routing, for the detailed router.
proc clock_trunks {} {
  global block
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set output NULL
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        }
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        set trunk 0
      }
    }
    if {$trunk && $loads > 0} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# trunks drawn before routing are held with dont_touch
proc drawn_trunks {} {
  global block trunk_nets
  lmap name $trunk_nets {expr {[[$block findNet $name] isDoNotTouch] ? $name : [continue]}}
}

proc rule_trunks {trunks} {
  foreach name $trunks {
    assign_ndr -ndr clock_trunk_routed -net $name
  }
}

set trunk_nets [expr {$clock_tree_built ? [clock_trunks] : {}}]
if {[llength $trunk_nets] > 0} {
  set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
}

set reports $flow_dir/reports
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
file mkdir $reports

proc save_stage {} {
  write_db $::env(FLOW_OUTPUT)
  write_def [file rootname $::env(FLOW_OUTPUT)].def
}

# worst slacks of every scene, as one line for the log
proc slack_line {label} {
  global scenes
  set line $label
  foreach scene $scenes {
    append line [format " %s %.3f/%.2f hold %.3f/%.2f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  puts $line
}

# paths and slacks of every scene
proc report_stage {} {
  global reports stage scenes
  set paths $reports/$stage.paths.txt
  set ends $reports/$stage.ends.txt
  file delete $paths $ends
  foreach scene $scenes {
    foreach delay {max min} {
      report_checks -scenes $scene -path_delay $delay -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} >> $paths
      report_checks -scenes $scene -path_delay $delay -group_path_count 20 -format end >> $ends
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.txt
}

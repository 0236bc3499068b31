source flow/config.tcl

# views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# design
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_verilog $input
  link_design $top
}
set block [ord::get_db_block]
set db [ord::get_db]

# constraints
# a constraint whose objects match nothing only warns, so its messages are held against the file
set sdc_file $::env(SDC_FILE)
tee -variable sdc_messages [list read_sdc $sdc_file]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|is left out).*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  error "constraints in $sdc_file match nothing:\n[join $unmatched \n]"
}
source $wire_rc_file
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers
}

set setup_report $flow_dir/reports/[file rootname [file tail $::env(FLOW_OUTPUT)]].check_setup.txt
file mkdir [file dirname $setup_report]
check_setup -verbose > $setup_report
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_property $source full_name]
    }
  }
}

# findings and their objects
# A forwarded clock's port carries its generated clock, not an output delay,
# so it is the one object that may stand in a finding.
set channel [open $setup_report]
set findings {}
set warning ""
foreach line [split [read $channel] \n] {
  if {[regexp {^Warning: } $line]} {
    set warning $line
  } elseif {[regexp {^\s+(\S+)} $line -> object] && $warning ne ""} {
    if {$object ni $clock_ports} {
      lappend findings "$warning $object"
    }
  } elseif {$warning ne "" && [string trim $line] ne ""} {
    lappend findings $line
  }
}
close $channel
if {[llength $findings] > 0} {
  error "check_setup, in $setup_report:\n[join $findings \n]"
}

proc port_pad {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "$port is no port of the design"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad sits on port $port"
}

proc design_area {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc save_stage {} {
  write_db $::env(FLOW_OUTPUT)
  write_def [file rootname $::env(FLOW_OUTPUT)].def
}

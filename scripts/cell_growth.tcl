source flow/config.tcl

# GROWTH_JOB picks the step: cells lists one stage's DEF, hold times the
# hold cells of a sign-off layout in one mode and corner, table sums the lists.
set job $::env(GROWTH_JOB)
set out_dir $::env(GROWTH_DIR)
file mkdir $out_dir

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

proc read_lines {file} {
  if {![file exists $file]} {
    error "missing input $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# reason of a cell by the name that its step gave it
# Repairs name their cells by what they repair: timing-driven placement and
# setup repair rebuffer, and the limits go by fanout, load and slew.
proc reason {name master} {
  foreach {pattern group} {
    clkbuf* clock_tree clkload* clock_tree clkinv* clock_tree
    hold* hold
    fanout* fanout max_cap* capacitance load_slew* slew wire* long_wire max_length* long_wire
    rebuffer* timing split* timing remap* timing clone* timing
    input* port output* port
    scan_enable* scan_enable scan_lockup* lockup reset_tree* reset_tree
    ANTENNA* antenna
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  if {[string match sg13g2_tie* $master]} {
    return tie
  }
  if {[string match _*_ $name]} {
    return netlist
  }
  return design
}

# cells: one line per standard cell, with the net class that a repeater serves
if {$job eq "cells"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(GROWTH_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match *u_delay_line* $name] || [string match u_out_port.g_bit* $name]} {
      return 0
    }
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
      || [string match sg13g2_dlygate* $master]}]
  }

  proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # sinks behind the repeaters of a net, counted once per root net
  proc sink_pins {net depth} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [driver_of_inst $inst]
      if {[is_repeater $inst] && [reason [$inst getName] [[$inst getMaster] getName]] ni {netlist design} \
        && $output ne "NULL" && $depth < 60} {
        lappend pins {*}[sink_pins $output [expr {$depth + 1}]]
      } else {
        lappend pins $iterm
      }
    }
    return $pins
  }

  proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # root net of a repeater: the first net up its input that no added repeater drives
  proc root_net {inst} {
    set net [signal_input $inst]
    set depth 0
    while {$net ne "NULL" && $depth < 60} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || \
        [reason [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]] in {netlist design}} {
        break
      }
      set net [signal_input [$driver getInst]]
      incr depth
    }
    return $net
  }

  # class, driver, fanout and length of a root net, once per net
  # The fanout counts the sinks behind every repeater of the net and the length
  # is the half perimeter of the box round its driver and those sinks.
  set roots [dict create]
  proc root_facts {net} {
    global roots dbu
    set name [$net getName]
    if {[dict exists $roots $name]} {
      return [dict get $roots $name]
    }
    set driver [driver_of $net]
    set sinks [sink_pins $net 0]
    set resets [llength [lmap pin $sinks {if {[[$pin getMTerm] getName] ne "RESET_B"} continue; set pin}]]
    set pads [llength [lmap pin $sinks {if {![[$pin getInst] isPad]} continue; set pin}]]
    if {$driver ne "NULL" && [[$driver getInst] isPad]} {
      set pad [[$driver getInst] getName]
      if {[string match *scan_en* $pad]} {
        set class port_scan_en
      } elseif {[regexp {u_pad_(lane_d|scan_in|clk|lane_clk|rst_n|spi|tck|tms|tdi|out_ready)} $pad -> port]} {
        set class port_$port
      } else {
        set class port_other
      }
    } elseif {$pads > 0} {
      set class port_output
    } elseif {$resets * 2 > [llength $sinks]} {
      set class reset
    } elseif {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
      set class memory
    } else {
      set class logic
    }
    set points [lmap pin $sinks {$pin getInst}]
    if {$driver ne "NULL"} {
      lappend points [$driver getInst]
      set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } else {
      set driver_name -
    }
    set xs [lmap inst $points {lindex [$inst getLocation] 0}]
    set ys [lmap inst $points {lindex [$inst getLocation] 1}]
    set length 0.0
    if {[llength $points] > 0} {
      set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    }
    set facts [list $class $driver_name [llength $sinks] [format %.0f $length]]
    dict set roots $name $facts
    return $facts
  }

  set lines {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set class -
    set root {- - - -}
    set why [reason [$inst getName] [$master getName]]
    if {[is_repeater $inst] && $why ni {netlist design}} {
      set net [root_net $inst]
      if {$net eq "NULL"} {
        set class unconnected
      } else {
        lassign [root_facts $net] class driver fanout length
        set root [list [$net getName] $driver $fanout $length]
      }
    }
    lappend lines [join [concat [list [$inst getName] [$master getName] [format %.4f $area] $class $why] $root] \t]
  }
  write_lines $::env(GROWTH_LIST) $lines
  puts "growth: [llength $lines] cells of $::env(GROWTH_DEF) listed"
  exit 0
}

# hold: each hold cell on the worst early path through it, in one mode and corner
if {$job eq "hold"} {
  set backend [read [open flow/backend.tcl]]
  if {![regexp {set fast_libs \[list[^\]]*\]} $backend command]} {
    error "flow/backend.tcl names no fast views"
  }
  eval $command
  set mode $::env(GROWTH_MODE)
  set corner $::env(GROWTH_CORNER)
  set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  regexp {sg13g2_stdcell_([^/]+)\.lib$} [lindex $libs 0] -> corner_name
  set signoff_out $::env(SIGNOFF_OUT)
  read_db $signoff_out/layout/final.odb
  foreach lib $libs {
    read_liberty $lib
  }
  set clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $signoff_out/parasitics/$corner_name.spef
  set block [ord::get_db_block]

  # registers behind clk_mux are the lane domain in both modes
  set lane_clock_pins [dict create]
  set nets [list [[[$block findInst u_lane_clock_mux.u_cell] findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set output NULL
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
          }
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master] && $output ne "NULL"} {
          lappend next $output
        } else {
          dict set lane_clock_pins [string map {\\ {}} [$inst getName]] 1
        }
      }
    }
    set nets $next
  }

  proc domain {pin} {
    global lane_clock_pins
    if {[get_property $pin is_port]} {
      return port
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[string match u_jtag_tap.* $inst]} {
      return tap
    }
    if {[string match g_bank*u_macro $inst]} {
      return memory
    }
    return [expr {[dict exists $lane_clock_pins $inst] ? "lane" : "core"}]
  }

  proc clock_pin_arrival {pin kind} {
    if {[get_property $pin is_port]} {
      return 0.0
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {[llength $clock_pin] == 0} {
      return 0.0
    }
    set value [get_property [lindex $clock_pin 0] ${kind}_rise]
    return [expr {$value eq "" ? 0.0 : $value}]
  }

  proc path_kind {start end} {
    if {[get_property $start is_port]} {
      return "from [regsub {\[\d+\]} [get_full_name $start] {}]"
    }
    if {[get_property $end is_port]} {
      return "to [regsub {\[\d+\]} [get_full_name $end] {}]"
    }
    set pin [get_property $end lib_pin_name]
    switch $pin {
      SCD {
        return "scan link"
      }
      SCE {
        return "scan enable"
      }
      D {
        return data
      }
    }
    if {[string match g_bank*u_macro [get_full_name [get_cells -of_objects $end]]]} {
      return memory
    }
    return "pin $pin"
  }

  # every endpoint's worst early path, and the hold cells on it
  # Path objects die with the next timing query, so the pins and slacks are
  # taken first and clock arrivals asked for afterwards.
  set seen [dict create]
  proc take_path {path_end} {
    global seen
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set hold_delay 0.0
    set cells {}
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      if {[string match hold* $name] && [get_property $pin direction] eq "output" && $previous ne ""} {
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
        lappend cells [lindex [split $name /] 0]
      }
      set previous $arrival
    }
    if {[llength $cells] == 0} {
      return
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set row [list $slack [expr {$slack - $hold_delay}] $hold_delay $start $end \
      [expr {$start_clock eq "" ? "none" : [get_property $start_clock full_name]}] \
      [expr {$end_clock eq "" ? "none" : [get_property $end_clock full_name]}]]
    foreach cell $cells {
      if {![dict exists $seen $cell] || [lindex [dict get $seen $cell] 0] > $slack} {
        dict set seen $cell $row
      }
    }
  }

  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    take_path $path_end
  }

  # a hold cell off every endpoint's worst path gets its own path
  set holds [get_cells hold*]
  set extra 0
  foreach cell $holds {
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    foreach path_end [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
      take_path $path_end
    }
    incr extra
  }

  set lines {}
  foreach cell $holds {
    set name [get_full_name $cell]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[dict exists $seen $name]} {
      lassign [dict get $seen $name] slack bare delay start end start_clock end_clock
      set skew [expr {[clock_pin_arrival $end arrival_max] - [clock_pin_arrival $start arrival_min]}]
      set row [list $slack $bare $delay $skew $start_clock $end_clock [domain $start] [domain $end] \
        [path_kind $start $end] [get_full_name $start] [get_full_name $end]]
    } else {
      set row [list - - - - none none - - untimed - -]
    }
    lappend lines [join [concat [list $name $master] $row] \t]
  }
  write_lines $out_dir/hold_${mode}_$corner.tsv $lines
  puts "growth: [llength $holds] hold cells in $mode at $corner_name, [expr {[llength $holds] - [dict size $seen]}] on no timed path, $extra timed one by one"
  exit 0
}

# table: groups by stage, then hold cells by path
if {$job ne "table"} {
  error "unknown GROWTH_JOB $job"
}
set stages $::env(GROWTH_STAGES)
set cells [dict create]
set facts [dict create]
foreach stage $stages {
  set listing [dict create]
  foreach line [read_lines $out_dir/$stage.cells] {
    lassign [split $line \t] name master area class
    dict set listing $name [list $master $area $class]
  }
  dict set cells $stage $listing
}

proc add {name key count area} {
  upvar 1 $name sums
  if {![dict exists $sums $key]} {
    dict set sums $key [list 0 0.0]
  }
  lassign [dict get $sums $key] old_count old_area
  dict set sums $key [list [expr {$old_count + $count}] [expr {$old_area + $area}]]
}

set previous ""
foreach stage $stages {
  set now [dict get $cells $stage]
  set total 0.0
  dict for {name entry} $now {
    set total [expr {$total + [lindex $entry 1]}]
  }
  puts [format "stage %-10s cells %6d area %12.1f" $stage [dict size $now] $total]
  if {$previous ne ""} {
    set before [dict get $cells $previous]
    set sums [dict create]
    dict for {name entry} $now {
      lassign $entry master area class
      if {![dict exists $before $name]} {
        set group [reason $name $master]
        if {$class ne "-"} {
          append group /$class
        }
        add sums "added $group" 1 $area
      } elseif {[lindex [dict get $before $name] 0] ne $master} {
        add sums "resized [reason $name $master]" 1 [expr {$area - [lindex [dict get $before $name] 1]}]
      }
    }
    dict for {name entry} $before {
      if {![dict exists $now $name]} {
        lassign $entry master area class
        set group [reason $name $master]
        if {$class ne "-"} {
          append group /$class
        }
        add sums "removed $group" 1 [expr {-$area}]
      }
    }
    foreach key [lsort [dict keys $sums]] {
      lassign [dict get $sums $key] count area
      puts [format "group %-10s %-40s count %6d area %10.1f" $stage $key $count $area]
    }
  }
  set previous $stage
}

# cells that each stage adds, by the repair that named them
# A repeater counts against the net that its tree serves, the root net, whose
# fanout behind the added repeaters and whose length tell whether the kit's
# fanout limit of 8 asked for it; such a net needs at least (fanout - 8) / 7
# repeaters. The three nets with most cells of a repair follow its line.
set limit 8
set previous ""
foreach stage $stages {
  if {$previous ne ""} {
    set before [dict get $cells $previous]
    set lines [read_lines $out_dir/$stage.cells]
    set sums [dict create]
    set nets [dict create]
    foreach line $lines {
      lassign [split $line \t] name master area class why root driver fanout length
      if {[dict exists $before $name] || $why in {netlist design}} {
        continue
      }
      set over [expr {$fanout ne "" && $fanout ne "-" && $fanout > $limit}]
      add sums "$why [expr {$over ? "over" : "within"}]" 1 $area
      if {$root ne "" && $root ne "-"} {
        dict set facts $root [list $driver $fanout $length]
        add nets "$why|$root" 1 $area
      }
    }
    foreach why [lsort -unique [lmap key [dict keys $sums] {lindex $key 0}]] {
      set counts {}
      set total 0
      set total_area 0.0
      foreach side {over within} {
        if {[dict exists $sums "$why $side"]} {
          lassign [dict get $sums "$why $side"] count area
        } else {
          lassign {0 0.0} count area
        }
        lappend counts $count
        incr total $count
        set total_area [expr {$total_area + $area}]
      }
      puts [format "repair %-10s %-12s count %6d area %10.1f on nets over the fanout limit %6d within %6d" \
        $stage $why $total $total_area {*}$counts]
      set top [lsort -integer -decreasing -index 1 [lmap key [dict keys $nets "$why|*"] {
        list [lindex [split $key |] 1] [lindex [dict get $nets $key] 0]}]]
      foreach entry [lrange $top 0 2] {
        lassign $entry root count
        lassign [dict get $facts $root] driver fanout length
        puts [format "  net %-40s driver %-50s fanout %6s length %6s um cells %5d" $root $driver $fanout $length $count]
      }
    }
  }
  set previous $stage
}

# repeaters of the last stage against what the fanout limit asks of their nets
set needed [dict create]
set held 0
foreach line [read_lines $out_dir/[lindex $stages end].cells] {
  lassign [split $line \t] name master area class why root driver fanout length
  if {$root eq "" || $root eq "-"} {
    continue
  }
  incr held
  if {$fanout > $limit} {
    dict set needed $root [expr {($fanout - $limit + $limit - 2) / ($limit - 1)}]
  }
}
puts [format "limit %-10s repeaters %6d on %6d root nets, of which the fanout limit asks for %6d" \
  [lindex $stages end] $held [llength [lsort -unique [lmap line [read_lines $out_dir/[lindex $stages end].cells] {
    set root [lindex [split $line \t] 5]; if {$root eq "" || $root eq "-"} continue; set root}]]] \
  [tcl::mathop::+ 0 {*}[dict values $needed]]]

# cells of the last stage against the first, by reason
set first [dict get $cells [lindex $stages 0]]
set last [dict get $cells [lindex $stages end]]
set sums [dict create]
dict for {name entry} $last {
  lassign $entry master area class
  if {![dict exists $first $name]} {
    set group [reason $name $master]
    if {$class ne "-"} {
      append group /$class
    }
    add sums "added $group" 1 $area
  } elseif {[lindex [dict get $first $name] 0] ne $master} {
    add sums "resized [reason $name $master]" 1 [expr {$area - [lindex [dict get $first $name] 1]}]
  }
}
dict for {name entry} $first {
  if {![dict exists $last $name]} {
    add sums "removed [reason $name [lindex $entry 0]]" 1 [expr {-[lindex $entry 1]}]
  }
}
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] count area
  puts [format "net   %-10s %-40s count %6d area %10.1f" [lindex $stages end] $key $count $area]
}

# the repairs alone need no sign-off run
if {[info exists ::env(GROWTH_PARTS)] && $::env(GROWTH_PARTS) eq "repairs"} {
  exit 0
}

# hold cells of the last stage by mode and corner that need them, path kind and domains
# A cell is needed in a scene where its path's slack without the hold cells on it is negative.
set last [dict get $cells [lindex $stages end]]
set scenes {func_slow func_fast shift_slow shift_fast}
set rows [dict create]
foreach scene $scenes {
  foreach line [read_lines $out_dir/hold_$scene.tsv] {
    set fields [split $line \t]
    dict set rows [lindex $fields 0] $scene [lrange $fields 2 end]
  }
}
set sums [dict create]
set skews [dict create]
dict for {name by_scene} $rows {
  set needed {}
  set kind ""
  foreach scene $scenes {
    if {![dict exists $by_scene $scene]} {
      error "hold cell $name is missing from the report of $scene"
    }
    lassign [dict get $by_scene $scene] slack bare delay skew start_clock end_clock start_domain end_domain path_kind
    if {$bare ne "-" && $bare < 0} {
      lappend needed $scene
      if {$kind eq ""} {
        set kind "$path_kind, $start_domain to $end_domain, $start_clock to $end_clock"
        dict lappend skews $kind $skew
      }
    }
  }
  if {$kind eq ""} {
    lassign [dict get $by_scene func_fast] slack bare delay skew start_clock end_clock start_domain end_domain path_kind
    set kind "$path_kind, $start_domain to $end_domain, $start_clock to $end_clock"
  }
  set area [expr {[dict exists $last $name] ? [lindex [dict get $last $name] 1] : 0.0}]
  add sums "[expr {[llength $needed] > 0 ? [join $needed +] : {met without}}] | $kind" 1 $area
}
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] count area
  set kind [string trim [lindex [split $key |] 1]]
  set skew ""
  if {[dict exists $skews $kind]} {
    set values [dict get $skews $kind]
    set skew [format " skew %.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts [format "hold %-80s count %5d area %9.1f%s" $key $count $area $skew]
}

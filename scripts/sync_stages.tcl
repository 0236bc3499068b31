source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(SIM_DB)
foreach lib $slow_libs {
  read_liberty $lib
}

# synchronizer sources of the sign-off configuration
# Each line of SYNC_SOURCES is a list: the main mode with its constraints,
# then per synchronizer entry its sources (from) and any destinations (to).
set channel [open $::env(SYNC_SOURCES)]
set sources {}
set destinations {}
foreach line [split [read $channel] \n] {
  switch [lindex $line 0] {
    mode {
      set mode [lindex $line 1]
      set sdc_files [lrange $line 2 end]
    }
    from {
      dict set sources [lindex $line 1] [lrange $line 2 end]
    }
    to {
      dict set destinations [lindex $line 1] [lrange $line 2 end]
    }
  }
}
close $channel
if {![info exists mode] || [dict size $sources] == 0} {
  error "sync_stages: $::env(SYNC_SOURCES) names no mode or no synchronizer"
}

# the main mode's case analysis and clocks
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

# A name takes * as its only wildcard, and a bus's name takes every bit.
proc name_pattern {name} {
  set pattern [string map {* .*} [regsub -all {[\]\[.+?^$(){}|\\]} $name {\\&}]]
  return "^$pattern\(\\\[\[0-9\]+\\\])*\$"
}

# registers by instance name without the synthesis suffix, and by output net
set register_names {}
set registers_by_name {}
foreach pin [all_registers -output_pins] {
  set instance [get_property $pin instance]
  set instance_name [get_full_name $instance]
  dict set registers_by_name $instance_name $instance
  dict lappend register_names [lindex [split $instance_name \$] 0] $instance_name
  set net [get_property $pin net]
  if {$net ne ""} {
    dict lappend register_names [get_full_name $net] $instance_name
  }
}
set port_names [lmap port [all_inputs] {get_full_name $port}]

proc matching_registers {name} {
  set pattern [name_pattern $name]
  set found {}
  dict for {register instances} $::register_names {
    if {[regexp $pattern $register]} {
      lappend found {*}$instances
    }
  }
  return [lsort -unique $found]
}

proc clock_names {instance} {
  set names {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
      }
    }
  }
  return [lsort -unique $names]
}

# first stages: registers whose data input a source reaches through logic alone
# An input named here is asynchronous, so every register it reaches is a first
# stage. A register's fanout counts only where the clocks differ. Scan inputs
# (SCD) and asynchronous sets and clears take no synchronizer's signal.
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_name $pin] ne "SCD"} {
    dict set data_pins [get_full_name $pin] 1
  }
}
foreach pin [all_registers -async_pins] {
  dict unset data_pins [get_full_name $pin]
}
set first_stages {}
dict for {entry names} $sources {
  set entry_stages {}
  foreach name $names {
    set ports [lsearch -all -inline -regexp $port_names [name_pattern $name]]
    set registers [matching_registers $name]
    if {[llength $ports] == 0 && [llength $registers] == 0} {
      error "sync_stages: $name of crossing entry $entry matches no register or input in $::env(SIM_DB)"
    }
    set starts {}
    foreach port $ports {
      lappend starts [get_ports $port] {}
    }
    foreach register $registers {
      set instance [dict get $registers_by_name $register]
      foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "output"} {
          lappend starts $pin [clock_names $instance]
        }
      }
    }
    set name_stages {}
    foreach {start start_clocks} $starts {
      set ends [find_timing_paths -from $start -unconstrained -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        set end_pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $data_pins $end_pin]} continue
        set instance [get_property [get_property $end endpoint] instance]
        if {[llength $start_clocks] > 0 && [clock_names $instance] eq $start_clocks} continue
        lappend name_stages [get_full_name $instance]
      }
    }
    if {[llength $name_stages] == 0} {
      error "sync_stages: $name of crossing entry $entry reaches no register of another domain"
    }
    lappend entry_stages {*}$name_stages
  }

  # destinations named in the entry
  if {[dict exists $destinations $entry]} {
    set allowed {}
    foreach name [dict get $destinations $entry] {
      set registers [matching_registers $name]
      if {[llength $registers] == 0} {
        error "sync_stages: destination $name of crossing entry $entry matches no register in $::env(SIM_DB)"
      }
      lappend allowed {*}$registers
    }
    set entry_stages [lmap instance $entry_stages {
      if {$instance ni $allowed} continue
      set instance
    }]
  }
  set entry_stages [lsort -unique $entry_stages]
  puts "sync_stages: crossing entry $entry, [llength $names] names, [llength $entry_stages] first stages"
  lappend first_stages {*}$entry_stages
}

set first_stages [lsort -unique $first_stages]
set channel [open $::env(SYNC_STAGES) w]
puts $channel [join $first_stages \n]
close $channel
puts "sync_stages: [llength $first_stages] first stages in mode $mode"

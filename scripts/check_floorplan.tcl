source flow/config.tcl
source flow/pinout.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures {}
proc row {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend failures $name
  }
}
proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# targets of the specification
set channel [open $spec_file]
fconfigure $channel -encoding utf-8
set spec [read $channel]
close $channel
foreach {key pattern} {
  die_width {die\s+width\s+of\s+([0-9,]+)\s+\u00b5m}
  utilization {follows\s+from\s+([0-9]+)%\s+utilization}
  macro_gap {Gaps\s+of\s+at\s+least\s+([0-9]+)\s+\u00b5m\s+between\s+macros}
} {
  if {![regexp $pattern $spec -> value]} {
    error "the specification states no $key"
  }
  set target($key) [string map {, {}} $value]
}

# die and utilization
row die_width [expr {abs([um [$die dx]] - $target(die_width)) < 0.01}] \
  "die [um [$die dx]] x [um [$die dy]] um, specification $target(die_width) um"
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [list [$inst getName] $inst]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
row utilization [expr {abs($utilization - $target(utilization)) <= 1.0}] \
  [format "%.2f%% of core [um [$core dx]] x [um [$core dy]] um, target %s%% +-1" $utilization $target(utilization)]

# macro rows and orientation
set macros [lsort -dictionary -index 0 $macros]
set ok [expr {[llength $macros] == 2 * $macro_columns}]
set detail "[llength $macros] macros"
set north_y ""
set south_y ""
set index 0
foreach entry $macros {
  incr index
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set row [expr {$index <= $macro_columns ? "north" : "south"}]
  set want [expr {$row eq "north" ? "R0" : "MX"}]
  if {[$inst getOrient] ne $want} {
    set ok 0
    append detail ", [lindex $entry 0] in [$inst getOrient] not $want"
  }
  if {$row eq "north" && [$box yMax] != [$core yMax]} {
    set ok 0
    append detail ", [lindex $entry 0] not against the core's north edge"
  }
  lappend row_boxes($row) [list [$box xMin] [$box xMax] [$box yMin] [lindex $entry 0]]
}
foreach row {north south} {
  if {![info exists row_boxes($row)]} {
    continue
  }
  if {[llength [lsort -unique [lmap box $row_boxes($row) {lindex $box 2}]]] != 1} {
    set ok 0
    append detail ", $row row not in line"
  }
  set previous ""
  foreach box $row_boxes($row) {
    if {$previous ne "" && [lindex $box 0] - [lindex $previous 1] < $target(macro_gap) * $dbu} {
      set ok 0
      append detail ", [um [expr {[lindex $box 0] - [lindex $previous 1]}]] um from [lindex $previous 3] to [lindex $box 3]"
    }
    set previous $box
  }
}
if {[info exists row_boxes(north)] && [info exists row_boxes(south)]} {
  set spine [expr {[lindex $row_boxes(north) 0 2] - ([lindex $row_boxes(south) 0 2] + [[[lindex $macros 0 1] getMaster] getHeight])}]
  if {$spine < $target(macro_gap) * $dbu} {
    set ok 0
  }
  append detail ", spine [um $spine] um"
}
row macros $ok $detail

# keep-outs
set ok 1
set detail "halo $macro_halo um on every side"
foreach entry $macros {
  set inst [lindex $entry 1]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $macro_halo * $dbu || [$halo yMin] < $macro_halo * $dbu \
      || [$halo xMax] < $macro_halo * $dbu || [$halo yMax] < $macro_halo * $dbu} {
    set ok 0
    append detail ", [lindex $entry 0] lacks it"
    continue
  }
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  lappend keep_outs [list [lindex $entry 0] {*}$keep_out]
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  set ok 0
}
row keep_outs $ok "$detail, $intruders cells inside"

# pads in the order of the pinout table
set pinout [read_pinout $pinout_file]
set pads_on [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set name ""
  dict for {supply master} $supply_pad_masters {
    if {[[$inst getMaster] getName] eq $master} {
      set name $supply
    }
  }
  if {$name eq ""} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getName] eq "pad"} {
        foreach bterm [$net getBTerms] {
          set name [$bterm getName]
        }
      }
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  dict lappend pads_on $edge [list [expr {$edge in {south north} ? $x : $y}] $name]
}
foreach edge {south west east north} {
  set placed {}
  if {[dict exists $pads_on $edge]} {
    set placed [lmap pad [lsort -integer -index 0 [dict get $pads_on $edge]] {lindex $pad 1}]
  }
  set wanted [expr {[dict exists $pinout $edge] ? [dict get $pinout $edge] : {}}]
  set detail "[llength $placed] pads"
  if {$placed ne $wanted} {
    for {set index 0} {$index < max([llength $placed], [llength $wanted])} {incr index} {
      if {[lindex $placed $index] ne [lindex $wanted $index]} {
        append detail ", place [expr {$index + 1}] holds [lindex $placed $index] where the table has [lindex $wanted $index]"
        break
      }
    }
  }
  row pads_$edge [expr {$placed eq $wanted}] $detail
}

# routing layers
lassign [split $signal_layers -] bottom top
set tech [$db getTech]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set ok [expr {$bottom in $allowed && $top in $allowed && [[$tech findLayer $bottom] getRoutingLevel] <= [[$tech findLayer $top] getRoutingLevel]}]
row routing_layers $ok "signals on $bottom to $top, allowed [lindex $allowed 0] to [lindex $allowed end]"

# scan chains
# a stitched chain reaches each scan output pad from a scan register
set stitched 0
set outputs 0
foreach bterm [$block getBTerms] {
  if {![string match $scan_output_ports [$bterm getName]]} {
    continue
  }
  incr outputs
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {![$pad isPad]} {
      continue
    }
    set core_net [[$pad findITerm c2p] getNet]
    foreach driver [$core_net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] findITerm SCD] ne "NULL"} {
        incr stitched
      }
    }
  }
}
row scan_chains [expr {$outputs > 0 && $stitched == $outputs}] \
  [expr {$stitched == 0 ? "not stitched yet, $outputs scan outputs" : "$stitched of $outputs scan outputs driven by scan registers"}]

# pending rows
set expected {}
set channel [open $::env(CHECK_PENDING)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+(.+)$} $line -> name reason]} {
    dict set expected $name $reason
  }
}
close $channel
set unexpected {}
foreach name $failures {
  if {[dict exists $expected $name]} {
    puts "pending $name: [dict get $expected $name]"
  } else {
    lappend unexpected $name
  }
}
dict for {name reason} $expected {
  if {$name ni $failures} {
    puts "pending row $name passes now and must be removed"
    lappend unexpected $name
  }
}
if {[llength $unexpected] > 0} {
  puts "check_floorplan: failed: $unexpected"
  exit 1
}
puts "check_floorplan: passed, [llength $failures] failures pending"

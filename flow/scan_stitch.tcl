source flow/backend.tcl

# repairs for the specification's limits and timing alone
# Placement keeps the crosstalk cures, without which the tree builder sizes
# the lane tree too weak for the clock slew limit. From here on they are off,
# and the reset trees that placement built are held.
skip_noise_cures
foreach inst [$block getInsts] {
  if {[string match reset_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_masters [lmap {plain twin} $scan_twins {set twin}]
set chain_count [llength [get_ports $scan_output_ports]]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pad_core_net {port pin} {
  set pad [port_pad $port]
  return [list $pad [$pad findITerm $pin]]
}

proc port_pad {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad sits on port $port"
}

# scan registers by domain and edge
# The domain is the clock that reaches the register in func, so lane registers
# behind clk_mux stay apart from the core's.
set falling [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -fall_clock $clock] {
    dict set falling [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match u_jtag_tap.* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set clocks [lsort [lmap clock [get_property [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"] clocks] {
    get_full_name $clock}]]
  if {[llength $clocks] != 1} {
    error "scan register $name is clocked by [llength $clocks] clocks ($clocks)"
  }
  lassign [inst_center $inst] x y
  lappend registers [dict create inst $inst name $name domain [lindex $clocks 0] \
    edge [expr {[dict exists $falling $name] ? "fall" : "rise"}] x $x y $y]
}

# domains in a fixed order, clk last
set domains [lsort -unique [lmap register $registers {dict get $register domain}]]
set domains [concat [lsearch -all -inline -not -exact $domains clk] [lsearch -all -inline -exact $domains clk]]
puts "scan: [llength $registers] registers in domains $domains"

# chains
# The registers of the domains other than clk are split over as few chains as
# hold them, falling-edge registers first and then west to east, and each of
# these chains ends on clk registers, so that scan_out is timed on clk alone.
# The clk registers then fill the chains west to east.
proc by_x {registers} {
  return [lmap entry [lsort -integer -index 0 [lmap register $registers {list [dict get $register x] $register}]] {
    lindex $entry 1}]
}
set core {}
set other {}
foreach register $registers {
  if {[dict get $register domain] eq "clk"} {
    lappend core $register
  } else {
    lappend other $register
  }
}
set total [llength $registers]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set mixed [expr {[llength $other] / [lindex $sizes end] + 1}]
if {$mixed > $chain_count || [llength $other] + $mixed > [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$mixed - 1}]]]} {
  error "[llength $other] registers outside clk leave no room for clk registers at the ends of $chain_count chains"
}
set other [concat [by_x [lmap register $other {if {[dict get $register edge] ne "fall"} continue; set register}]] \
  [by_x [lmap register $other {if {[dict get $register edge] eq "fall"} continue; set register}]]]
set core [by_x $core]
set chains [lrepeat $chain_count {}]
set start 0
for {set chain 0} {$chain < $mixed} {incr chain} {
  set count [expr {[llength $other] / $mixed + ($chain < [llength $other] % $mixed ? 1 : 0)}]
  lset chains $chain [lrange $other $start [expr {$start + $count - 1}]]
  incr start $count
}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {[lindex $sizes $chain] - [llength [lindex $chains $chain]]}]
  lset chains $chain [concat [lindex $chains $chain] [lrange $core $start [expr {$start + $count - 1}]]]
  incr start $count
}

# snake through a group of registers, from the end nearest one point or to the end nearest another
# Rows of the snake are as high as keeps the sum of row sweeps and of steps
# between neighbours least.
proc snake {group x y to_end} {
  set xs [lmap register $group {dict get $register x}]
  set ys [lmap register $group {dict get $register y}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1.0, $x1 - $x0)}]
  set height [expr {max(1.0, $y1 - $y0)}]
  set rows [expr {max(1, int(round(sqrt([llength $group] * $height / (3.0 * $width)))))}]
  set best {}
  foreach flip_x {0 1} {
    foreach flip_y {0 1} {
      set keyed {}
      foreach register $group {
        set row [expr {min($rows - 1, int(([dict get $register y] - $y0) * $rows / $height))}]
        if {$flip_y} {
          set row [expr {$rows - 1 - $row}]
        }
        set along [expr {($row % 2 == $flip_x) ? [dict get $register x] : -[dict get $register x]}]
        lappend keyed [list $row $along $register]
      }
      set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
      set end [lindex $order [expr {$to_end ? "end" : 0}]]
      set distance [expr {abs([dict get $end x] - $x) + abs([dict get $end y] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $order]
      }
    }
  }
  return [lindex $best 1]
}

# order inside each chain
# Falling-edge registers come first, then each domain in the chain's order.
# Each group starts near the end of the one before, and the last group ends
# near the scan_out pad.
set ordered_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [inst_center [port_pad scan_in\[$chain\]]] from_x from_y
  lassign [inst_center [port_pad scan_out\[$chain\]]] out_x out_y
  set members [lindex $chains $chain]
  set groups {}
  foreach edge {fall rise} {
    foreach domain $domains {
      set group {}
      foreach register $members {
        if {[dict get $register edge] eq $edge && [dict get $register domain] eq $domain} {
          lappend group $register
        }
      }
      if {[llength $group] > 0} {
        lappend groups $group
      }
    }
  }
  set order {}
  set last_group [expr {[llength $groups] - 1}]
  foreach group $groups index [lsearch -all $groups *] {
    if {$index == $last_group} {
      set group [snake $group $out_x $out_y 1]
    } else {
      set group [snake $group $from_x $from_y 0]
    }

    # no group ends on a synchronizer's first stage
    # A lockup latch may follow the group's last register, and a first stage
    # must feed its second stage alone.
    for {set tail [expr {[llength $group] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![string match *stage1_q* [dict get [lindex $group $tail] name]]} {
        break
      }
    }
    if {$tail >= 0 && $tail != [llength $group] - 1} {
      set group [concat [lreplace $group $tail $tail] [list [lindex $group $tail]]]
    }
    set last [lindex $group end]
    set from_x [dict get $last x]
    set from_y [dict get $last y]
    lappend order {*}$group
  }

  # no chain ends on a synchronizer's first stage
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [dict get [lindex $order $index] name]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != [llength $order] - 1} {
    set tail [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $tail]]
  }
  lappend ordered_chains $order
}

# nets
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc place_near {inst x y} {
  global block
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# lockup latch between two chain links
# A latch that opens half a cycle after its source's launch edge holds the bit
# for a destination clocked later. Behind a falling-edge register the
# destination's own clock opens it, so the bit crosses in the low phase. The
# latch stands at its destination, since in func its output path is timed as
# a crossing.
set lockups 0
proc lockup {source target chain} {
  global block db lockup_cell tie_high_cell lockups
  set name scan_lockup_${chain}_$lockups
  set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
  set tie [odb::dbInst_create $block [$db findMaster $tie_high_cell] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [output_net [dict get $source inst] Q]
  if {[dict get $source edge] eq "fall"} {
    [$latch findITerm GATE_N] connect [clock_net [dict get $target inst]]
  } else {
    [$latch findITerm GATE_N] connect [clock_net [dict get $source inst]]
  }
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  place_near $latch [dict get $target x] [dict get $target y]
  place_near $tie [dict get $target x] [dict get $target y]
  incr lockups
  return $out
}

# stitch
set report [open $reports/scan_chains.txt w]
puts $report "chain index register domain edge"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $ordered_chains $chain]
  lassign [pad_core_net scan_in\[$chain\] p2c] in_pad in_iterm
  set previous ""
  set link [$in_iterm getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block scan_in_$chain]
    $in_iterm connect $link
  }
  set index 0
  foreach register $order {
    if {$previous ne "" && ([dict get $previous domain] ne [dict get $register domain] \
        || [dict get $previous edge] ne [dict get $register edge])} {
      set link [lockup $previous $register $chain]
      puts $report "$chain - scan_lockup_${chain}_[expr {$lockups - 1}] latch -"
    }
    set scan_in [[dict get $register inst] findITerm SCD]
    $scan_in disconnect
    $scan_in connect $link
    puts $report "$chain $index [dict get $register name] [dict get $register domain] [dict get $register edge]"
    set link [output_net [dict get $register inst] Q]
    set previous $register
    incr index
  }
  lassign [pad_core_net scan_out\[$chain\] c2p] out_pad out_iterm
  $out_iterm disconnect
  $out_iterm connect $link
  puts [format "scan: chain %d of %d registers from %s to %s, last %s" $chain [llength $order] \
    [$in_pad getName] [$out_pad getName] [dict get $previous name]]
}
close $report

# the tie that held scan_out low, and its buffer, drive nothing now
proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}
set removed 0
set idle {1}
while {[llength $idle] > 0} {
  set idle {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_tie* $master] || [string match sg13g2_buf* $master]) && ![has_loads $inst]} {
      lappend idle $inst
    }
  }
  foreach inst $idle {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan: $lockups lockup latches, $removed cells without loads removed"

# scan enable tree
# Placement leaves scan_en alone. The tree is built here, clusters of eight
# sinks by cutting the sinks in two along their longer side, and so up to the
# pad, since the kit's fanout limit of 8 holds on every net. The enable is
# timed at the shift clock's 40 ns, so the tree is of inverters sized only for
# the slew limit, the smallest at the leaves, and an odd count of levels gets
# one more inverter at the pad. The tree is held from here on, since later
# repairs rebuild a tree that meets every limit into one of buffers twice its
# area.
set enable_inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# sinks of a net through buffers and inverters, with their polarity
proc tree_sinks {net inverted repeaters_name} {
  upvar 1 $repeaters_name repeaters
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [repeater_output $inst] ne "NULL"} {
      lappend repeaters $inst
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lappend sinks {*}[tree_sinks [repeater_output $inst] [expr {$inverted ^ $flip}] repeaters]
    } else {
      lappend sinks [list $iterm $inverted]
    }
  }
  return $sinks
}

proc iterm_location {iterm} {
  return [inst_center [$iterm getInst]]
}

proc halve {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  # the nearer half holds whole groups of eight, so that leaves stay full
  set half [expr {int(ceil([llength $sorted] / 16.0)) * 8}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]]] [halve [lrange $sorted $half end]]]
}

proc enable_inverter {name level x y} {
  global block db enable_inverters tree_buffers
  set master [lindex $enable_inverters [expr {min($level, [llength $enable_inverters] - 1)}]]
  set inverter [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inverter findITerm Y] connect $net
  place_near $inverter $x $y
  incr tree_buffers
  return [list $inverter $net]
}

# the tree of one polarity, to the pad's net
set tree_buffers 0
proc build_tree {root_net sinks} {
  global tree_buffers
  set level 0
  set items [lmap iterm $sinks {concat [list $iterm] [iterm_location $iterm]}]
  while {[llength $items] > 8} {
    set next {}
    foreach group [halve $items] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      lassign [enable_inverter scan_enable_${level}_$tree_buffers $level $x $y] inverter net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      lappend next [list [$inverter findITerm A] $x $y]
    }
    set items $next
    incr level
  }
  if {$level % 2 == 1} {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items]))}]
    lassign [enable_inverter scan_enable_${level}_$tree_buffers $level $x $y] inverter net
    foreach item $items {
      [lindex $item 0] connect $net
    }
    set items [list [list [$inverter findITerm A] $x $y]]
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $root_net
  }
  return $level
}

set enable_net [[[port_pad $scan_enable_port] findITerm p2c] getNet]
$enable_net setDoNotTouch 0
set repeaters {}
set sinks [tree_sinks $enable_net 0 repeaters]
set straight [lmap sink $sinks {if {[lindex $sink 1]} continue; lindex $sink 0}]
set inverted [lmap sink $sinks {if {![lindex $sink 1]} continue; lindex $sink 0}]
foreach iterm [concat $straight $inverted] {
  $iterm disconnect
}
foreach inst $repeaters {
  set net [repeater_output $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set levels [build_tree $enable_net $straight]
if {[llength $inverted] > 0} {
  # logic that reads the enable inverted gets a tree of its own behind one inverter
  set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] scan_enable_inverted]
  set inverted_net [odb::dbNet_create $block scan_enable_inverted_net]
  [$inverter findITerm A] connect $enable_net
  [$inverter findITerm Y] connect $inverted_net
  place_near $inverter {*}[inst_center [port_pad $scan_enable_port]]
  build_tree $inverted_net $inverted
}
set enable_area 0.0
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [repeater_output $inst] setDoNotTouch 1
    set master [$inst getMaster]
    set enable_area [expr {$enable_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "scan: scan_en tree of %d levels and %d inverters of %.0f um2 for %d sinks, %d of them inverted, replaces %d repeaters" \
  $levels $tree_buffers $enable_area [llength $sinks] [llength $inverted] [llength $repeaters]]

# legal places, and repair of the long chain links
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
slack_line "scan:"
save_stage

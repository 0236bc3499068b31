# designed clock trunks
# Every trunk net, a clock net that feeds only further clock cells, is drawn
# here before signal routing. Each net gets one upright spine on TopMetal1 and
# a level branch on TopMetal2 for each pin, and each pin climbs to its branch
# as a via stack. The spine touches no load on TopMetal1, so no load's gate sees
# a long wire before TopMetal2 joins it to its driver. The net from a clock
# pad crosses the ring channel on the layer that runs across the core ring
# there. The nets, their cells and their wires are then held for the router.

set tech [$db getTech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tm1_rule [$trunk_rule getLayerRule $tm1]
set tm2_rule [$trunk_rule getLayerRule $tm2]
set tm1_width [$tm1_rule getWidth]
set tm2_width [$tm2_rule getWidth]
set tm1_space [$tm1_rule getSpacing]
set tm2_space [$tm2_rule getSpacing]

# tracks of the trunks
# Trunk wires stand on a grid of a third of TopMetal1's pitch and a quarter of
# TopMetal2's, finer than the layers' tracks, since no other net routes there.
# A pin meets them in a via stack whose pads are narrower than the rule's
# wire, so the spacing between two shapes of different nets follows their
# widths: the rule's spacing beside a trunk wire, the layer's own between two
# pads and beside the supply straps, which carry no signal.
set tm1_offset [expr {round(1.64 * $dbu)}]
set tm1_pitch [expr {round(0.76 * $dbu)}]
set tm2_offset [expr {round(2.0 * $dbu)}]
set tm2_pitch [expr {round(1.0 * $dbu)}]
set tm1_pad [expr {round(0.95 * $dbu)}]
set tm2_pad [expr {round(0.95 * $dbu)}]
set tm1_layer_space [$tm1 getSpacing]
set tm2_layer_space [$tm2 getSpacing]

# TopMetal2 beside lines wider than 5 um
# The kit asks 5 um beside such a line over a parallel run of 50 um (TM2.bR).
# The ring's keep-out bands already hold it there, and a trunk keeps it from
# every other wide supply line too, whatever its run.
set wide_line [expr {round(5.0 * $dbu)}]
set wide_line_space [expr {round(5.5 * $dbu)}]
set stair [expr {round(0.48 * $dbu)}]
set jog_limit [expr {round(9.5 * $dbu)}]
set core [$block getCoreArea]

proc tm1_x {track} { expr {$::tm1_offset + $track * $::tm1_pitch} }
proc tm2_y {track} { expr {$::tm2_offset + $track * $::tm2_pitch} }
proc tm1_track {x} { expr {int(round(double($x - $::tm1_offset) / $::tm1_pitch))} }
proc tm2_track {y} { expr {int(round(double($y - $::tm2_offset) / $::tm2_pitch))} }

# occupancy by track
# Each entry is {low high owner half_width}. A supply wire or obstruction
# belongs to no net; its entry stands on every track that the widest trunk
# wire could not take beside it, and gives the shape's sides across the track.
array unset taken
proc take {layer track low high owner half_width} {
  lappend ::taken($layer,$track) [list $low $high $owner $half_width]
}

proc is_free {layer track low high owner half_width} {
  if {$layer eq "tm1"} {
    lassign [list $::tm1_pitch $::tm1_space $::tm1_layer_space [expr {$::tm1_width / 2}]] pitch wide_space space widest
  } else {
    lassign [list $::tm2_pitch $::tm2_space $::tm2_layer_space [expr {$::tm2_width / 2}]] pitch wide_space space widest
  }
  set reach [expr {($half_width + $widest + $wide_space) / $pitch}]
  for {set near [expr {$track - $reach}]} {$near <= $track + $reach} {incr near} {
    if {![info exists ::taken($layer,$near)]} {
      continue
    }
    set apart [expr {abs($near - $track) * $pitch}]
    foreach entry $::taken($layer,$near) {
      lassign $entry other_low other_high other other_half other_far
      if {$other eq $owner || ($other eq "supply" && $near != $track)} {
        continue
      }
      if {$other eq "supply"} {
        set gap [expr {$half_width >= $widest ? $wide_space : $space}]
        if {$layer eq "tm2" && $other_far - $other_half > $::wide_line} {
          set gap [expr {max($gap, $::wide_line_space)}]
        }
        set position [expr {$layer eq "tm1" ? [tm1_x $track] : [tm2_y $track]}]
        if {$position + $half_width + $gap <= $other_half || $position - $half_width - $gap >= $other_far} {
          continue
        }
      } else {
        set gap [expr {max($half_width, $other_half) >= $widest ? $wide_space : $space}]
        if {$apart >= $half_width + $other_half + $gap} {
          continue
        }
      }
      if {$other_low < $high + $gap && $other_high > $low - $gap} {
        return 0
      }
    }
  }
  return 1
}

# supply wires, rings and obstructions on the top metals
set supply_columns {}
proc block_rect {layer x1 y1 x2 y2} {
  if {$layer eq "tm1"} {
    set clearance [expr {$::tm1_width / 2 + $::tm1_space}]
    for {set track [tm1_track [expr {$x1 - $clearance}]]} {[tm1_x $track] < $x2 + $clearance} {incr track} {
      if {[tm1_x $track] > $x1 - $clearance} {
        lappend ::taken(tm1,$track) [list $y1 $y2 supply $x1 $x2]
      }
    }
  } else {
    set clearance [expr {$::tm2_width / 2 + $::tm2_space}]
    for {set track [tm2_track [expr {$y1 - $clearance}]]} {[tm2_y $track] < $y2 + $clearance} {incr track} {
      if {[tm2_y $track] > $y1 - $clearance} {
        lappend ::taken(tm2,$track) [list $x1 $x2 supply $y1 $y2]
      }
    }
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $tm1} {
        block_rect tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        lappend supply_columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$layer eq $tm2} {
        block_rect tm2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq $tm1} {
    block_rect tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } elseif {$layer eq $tm2} {
    block_rect tm2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    block_rect tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    block_rect tm2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# supply stacks under TopMetal1
# Every TopMetal1 supply wire joins the Metal1 rail of each row boundary that
# it crosses through a stack of via arrays, so a trunk's own stack and its
# Metal5 step keep clear of those places.
set row_pitch [[lindex [$block getRows] 0] getBBox]
set row_pitch [expr {[$row_pitch yMax] - [$row_pitch yMin]}]
set row_origin [$core yMin]

proc clear_of_supply_stacks {x1 y1 x2 y2} {
  global supply_columns row_pitch row_origin
  foreach column $supply_columns {
    lassign $column column_x1 column_x2 column_y1 column_y2
    if {$column_x1 - 250 >= $x2 || $column_x2 + 250 <= $x1 || $column_y1 >= $y2 || $column_y2 <= $y1} {
      continue
    }
    set first [expr {int(ceil(double($y1 - 520 - $row_origin) / $row_pitch))}]
    set last [expr {int(floor(double($y2 + 520 - $row_origin) / $row_pitch))}]
    if {$last >= $first} {
      return 0
    }
  }
  return 1
}

# access to a cell pin
# The via into Metal1 takes the pin shape that holds it, upright or level.
# Returns x, y and the via's name.
proc pin_access {iterm} {
  set transform [[$iterm getInst] getTransform]
  set best {}
  set best_size -1
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      set width [expr {[$rect xMax] - [$rect xMin]}]
      set height [expr {[$rect yMax] - [$rect yMin]}]
      if {$width >= 290 && $height >= 210} {
        set size [expr {min($width - 290, $height - 210)}]
        set via Via1_XY
      } elseif {$width >= 210 && $height >= 290} {
        set size [expr {min($width - 210, $height - 290)}]
        set via Via1_YX
      } else {
        set size -1000
        set via Via1_XY
      }
      if {$size > $best_size} {
        set best_size $size
        set x [expr {([$rect xMin] + [$rect xMax]) / 2 / 5 * 5}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2 / 5 * 5}]
        set best [list $x $y $via]
      }
    }
  }
  return $best
}

# access to a clock pad's core-side pin
# The pin ends at the pad's inner edge; the stack stands in the ring channel
# just outside it. Returns the pin end, the stack's foot and the side.
proc pad_access {iterm} {
  global core dbu
  set pad [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set step [expr {round(7.0 * $dbu)}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 / 5 * 5}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 / 5 * 5}]
  if {[$pad xMax] <= [$core xMin]} {
    return [list [expr {[$pad xMax] - 500}] $y [expr {[$pad xMax] + $step}] $y west]
  } elseif {[$pad xMin] >= [$core xMax]} {
    return [list [expr {[$pad xMin] + 500}] $y [expr {[$pad xMin] - $step}] $y east]
  } elseif {[$pad yMax] <= [$core yMin]} {
    return [list $x [expr {[$pad yMax] - 500}] $x [expr {[$pad yMax] + $step}] south]
  } else {
    return [list $x [expr {[$pad yMin] + 500}] $x [expr {[$pad yMin] - $step}] north]
  }
}

# wire pieces
proc segment {encoder layer x1 y1 x2 y2 {rule ""}} {
  if {$rule eq ""} {
    $encoder newPath $layer ROUTED
  } else {
    $encoder newPath $layer ROUTED $rule
  }
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
}

proc via {encoder layer x y name} {
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia [$::tech findVia $name]
}

# stacks below TopMetal1, kept apart across nets
# Each entry is {x1 y1 x2 y2 owner}, the outline of a stair, a rise on Metal4
# or a step on Metal5 with the enclosures of its vias, in buckets of 20 um.
array unset lower
proc lower_free {x1 y1 x2 y2 owner} {
  set gap 250
  for {set bx [expr {($x1 - $gap) / 20000}]} {$bx <= ($x2 + $gap) / 20000} {incr bx} {
    for {set by [expr {($y1 - $gap) / 20000}]} {$by <= ($y2 + $gap) / 20000} {incr by} {
      if {![info exists ::lower($bx,$by)]} {
        continue
      }
      foreach entry $::lower($bx,$by) {
        lassign $entry other_x1 other_y1 other_x2 other_y2 other
        if {$other ne $owner && $other_x1 < $x2 + $gap && $other_x2 > $x1 - $gap
            && $other_y1 < $y2 + $gap && $other_y2 > $y1 - $gap} {
          return 0
        }
      }
    }
  }
  return 1
}

proc lower_take {x1 y1 x2 y2 owner} {
  for {set bx [expr {$x1 / 20000}]} {$bx <= $x2 / 20000} {incr bx} {
    for {set by [expr {$y1 / 20000}]} {$by <= $y2 / 20000} {incr by} {
      lappend ::lower($bx,$by) [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}

# a stack's rise on Metal4 from x, y to its landing and its step on Metal5 to the track
proc stack_boxes {x y track_x landing} {
  list [list [expr {$x - 150}] [expr {min($y, $landing) - 150}] [expr {$x + 150}] [expr {max($y, $landing) + 150}]] \
    [list [expr {min($x, $track_x) - 350}] [expr {$landing - 350}] [expr {max($x, $track_x) + 350}] [expr {$landing + 350}]]
}

proc stack_free {owner x y track_x landing} {
  foreach box [stack_boxes $x $y $track_x $landing] {
    if {![lower_free {*}$box $owner]} {
      return 0
    }
  }
  return 1
}

proc take_stack {owner pin track_x landing} {
  lassign $pin kind x y via1 stack_x stack_y side
  if {$side eq "cell"} {
    lower_take [expr {min($x, $stack_x) - 150}] [expr {min($y, $stack_y) - 150}] \
      [expr {max($x, $stack_x) + 150}] [expr {max($y, $stack_y) + 150}] $owner
  }
  foreach box [stack_boxes $stack_x $stack_y $track_x $landing] {
    lower_take {*}$box $owner
  }
}

# gate area of each cell pin, for the antenna rule
# A load's TopMetal1 jog joins its gate before TopMetal2 joins the driver, so
# its length is held to a share of the kit's cumulative area ratio of 200.
array unset gate_area
set channel [open [lindex $cell_lefs 0]]
foreach line [split [read $channel] \n] {
  if {[regexp {^MACRO (\S+)} $line -> master]} {
    set pin ""
  } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area] && $pin ne ""} {
    set gate_area($master,$pin) $area
  }
}
close $channel
set antenna_share 0.6
set antenna_ratio 200

proc jog_reach {iterm} {
  set key "[[[$iterm getInst] getMaster] getName],[[$iterm getMTerm] getName]"
  set limit [expr {round(40.0 * $::dbu)}]
  if {[$iterm isOutputSignal]} {
    return $limit
  }
  if {![info exists ::gate_area($key)]} {
    return 0
  }
  set area [expr {$::antenna_share * $::antenna_ratio * $::gate_area($key) * $::dbu * $::dbu}]
  return [expr {min($limit, round($area / $::tm1_width))}]
}

# a stack's rise on Metal4 and its step on Metal5 clear of the supply stacks
proc stack_clear {x y track_x landing} {
  expr {[clear_of_supply_stacks [expr {$x - 150}] [expr {min($y, $landing) - 150}] [expr {$x + 150}] [expr {max($y, $landing) + 150}]]
    && [clear_of_supply_stacks [expr {min($x, $track_x) - 150}] [expr {$landing - 150}] [expr {max($x, $track_x) + 150}] [expr {$landing + 150}]]}
}

# where a stack from x, y may meet TopMetal1 and TopMetal2
# Candidates are {track row landing}, nearest first. The stack's last upright
# step on Metal4 reaches the landing, a level step on Metal5 the track, and a
# TopMetal1 jog the row where the landing is not on one.
proc pin_choices {name x y reach} {
  global jog_limit stair tm1_pad tm1_width
  set choices {}
  for {set track [tm1_track [expr {$x - $jog_limit}]]} {[tm1_x $track] <= $x + $jog_limit} {incr track} {
    set track_x [tm1_x $track]
    if {abs($track_x - $x) > $jog_limit} {
      continue
    }
    for {set row [tm2_track [expr {$y - $jog_limit}]]} {[tm2_y $row] <= $y + $jog_limit} {incr row} {
      set row_y [tm2_y $row]
      set rise [expr {abs($row_y - $y)}]
      if {$rise < $stair || $rise > $jog_limit} {
        continue
      }
      if {![is_free tm1 $track [expr {$row_y - $tm1_pad}] [expr {$row_y + $tm1_pad}] $name $tm1_pad]} {
        continue
      }
      if {![stack_free $name $x $y $track_x $row_y]
          || ![stack_clear $x $y $track_x $row_y]} {
        continue
      }
      lappend choices [list [expr {abs($track_x - $x) + $rise}] $track $row $row_y]
    }
    foreach step {2 3 -2 -3 4 -4} {
      set landing [expr {$y + $step * $stair}]
      if {[stack_free $name $x $y $track_x $landing]
          && [stack_clear $x $y $track_x $landing]} {
        break
      }
      set landing ""
    }
    if {$landing eq ""} {
      continue
    }
    if {[is_free tm1 $track [expr {$landing - $tm1_width / 2}] [expr {$landing + $tm1_width / 2}] $name [expr {$tm1_width / 2}]]} {
      lappend choices [list [expr {abs($track_x - $x)}] $track spine $landing]
    }
    for {set row [tm2_track [expr {$landing - $reach}]]} {[tm2_y $row] <= $landing + $reach} {incr row} {
      set row_y [tm2_y $row]
      if {abs($row_y - $landing) > $reach || abs($row_y - $y) <= $jog_limit} {
        continue
      }
      set low [expr {min($row_y, $landing) - $tm1_width / 2}]
      set high [expr {max($row_y, $landing) + $tm1_width / 2}]
      if {[is_free tm1 $track $low $high $name [expr {$tm1_width / 2}]]} {
        lappend choices [list [expr {abs($track_x - $x) + abs($row_y - $landing) + 5000}] $track $row $landing]
      }
    }
  }
  return [lmap choice [lsort -integer -index 0 $choices] {lrange $choice 1 3}]
}

# where a pad's stack meets TopMetal1 as the foot of the spine
proc pad_choices {name x y} {
  global jog_limit tm1_pad
  set choices {}
  for {set track [tm1_track [expr {$x - $jog_limit}]]} {[tm1_x $track] <= $x + $jog_limit} {incr track} {
    set track_x [tm1_x $track]
    if {abs($track_x - $x) <= $jog_limit && [is_free tm1 $track [expr {$y - $tm1_pad}] [expr {$y + $tm1_pad}] $name $tm1_pad]
        && [stack_free $name $x $y $track_x $y]} {
      lappend choices [list [expr {abs($track_x - $x)}] $track]
    }
  }
  return [lmap choice [lsort -integer -index 0 $choices] {list [lindex $choice 1] direct $y}]
}

# shapes of one net's pins on TopMetal1
# Two pins' pads and jogs keep the layer's spacing, so that no two paths of
# one wire overlap.
proc own_shapes_apart {footprints track low high half} {
  foreach footprint $footprints {
    lassign $footprint other_track other_low other_high other_half
    set apart [expr {abs($other_track - $track) * $::tm1_pitch}]
    if {$apart < $half + $other_half + $::tm1_layer_space && $other_low < $high + $::tm1_layer_space
        && $other_high > $low - $::tm1_layer_space} {
      return 0
    }
  }
  return 1
}

# pins of a trunk net, driver first
# Each pin is {kind x y via x y side reach}: where it is, the via into it,
# where its stack stands upright on Metal4, its side of the core for a pad,
# and how far a TopMetal1 wire from it may run before TopMetal2 joins it to
# its driver.
proc trunk_pins {net} {
  global stair dbu
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      return {}
    }
    if {[[$inst getMaster] isPad]} {
      lassign [pad_access $iterm] x y foot_x foot_y side
      set reach [expr {round(400.0 * $dbu)}]
      if {$side in {south north}} {
        lappend pins [list driver $x $y Via2_YX [expr {$foot_x + $stair}] [expr {$foot_y + $stair}] $side $reach]
      } else {
        lappend pins [list driver $x $y Via3_XY $foot_x $foot_y $side $reach]
      }
    } else {
      lassign [pin_access $iterm] x y via1
      set kind [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
      set stack {}
      foreach {side_x side_y} {1 1 -1 1 1 -1 -1 -1} {
        set stack_x [expr {$x + $side_x * $stair}]
        set stack_y [expr {$y + $side_y * $stair}]
        set box [list [expr {min($x, $stack_x) - 150}] [expr {min($y, $stack_y) - 150}] \
          [expr {max($x, $stack_x) + 150}] [expr {max($y, $stack_y) + 150}]]
        if {[clear_of_supply_stacks {*}$box] && [lower_free {*}$box [$net getName]]} {
          set stack [list $stack_x $stack_y]
          break
        }
      }
      if {[llength $stack] == 0} {
        return {}
      }
      lappend pins [list $kind $x $y $via1 {*}$stack cell [jog_reach $iterm]]
    }
  }
  return [concat [lsearch -all -inline -index 0 $pins driver] [lsearch -all -inline -not -index 0 $pins driver]]
}

# one net's own stacks keep apart on Metal4 and Metal5
proc own_stacks_apart {stacks stack_x stack_y track_x landing} {
  foreach stack $stacks {
    lassign $stack other_stack_x other_stack_y other_track_x other_landing
    if {abs($other_landing - $landing) < 1000 && min($stack_x, $track_x) < max($other_stack_x, $other_track_x) + 1000
        && max($stack_x, $track_x) > min($other_stack_x, $other_track_x) - 1000} {
      return 0
    }
    if {abs($other_stack_x - $stack_x) < 1000 && min($stack_y, $landing) < max($other_stack_y, $other_landing) + 1000
        && max($stack_y, $landing) > min($other_stack_y, $other_landing) - 1000} {
      return 0
    }
  }
  return 1
}

# branches of one net share a row or keep their vias apart
proc rows_apart {rows row} {
  foreach other $rows {
    if {$other != $row && abs($other - $row) * $::tm2_pitch < $::tm2_width + $::tm2_layer_space} {
      return 0
    }
  }
  return 1
}

# junctions on a spine keep their vias apart
proc landing_apart {ys landing} {
  foreach y $ys {
    if {abs($y - $landing) < 2500} {
      return 0
    }
  }
  return 1
}

# upright spine
# One spine on TopMetal1 and a branch on TopMetal2 for each pin. Returns 1
# when the net is planned.
proc plan_upright_trunk {net} {
  global block tech tm1 tm2 tm1_rule tm2_rule tm1_width tm2_width tm1_pad tm2_pad stair
  set name [$net getName]
  set pins [trunk_pins $net]
  if {[llength $pins] < 2} {
    return 0
  }
  set spine_pad [lsearch -index 6 $pins south]
  if {$spine_pad < 0} {
    set spine_pad [lsearch -index 6 $pins north]
  }

  # each pin's choices of track and row
  set choices {}
  foreach pin $pins index [lsearch -all $pins *] {
    lassign $pin kind x y via1 stack_x stack_y side reach
    set found [expr {$index == $spine_pad ? [pad_choices $name $stack_x $stack_y] : [pin_choices $name $stack_x $stack_y $reach]}]
    if {[llength $found] == 0} {
      incr ::trunk_misses(access)
      return 0
    }
    lappend choices $found
  }

  # spine track
  # A pad below or above the core drives the spine itself, which crosses the
  # ring under its TopMetal2 line. Otherwise the spine stands near the pins' middle.
  if {$spine_pad >= 0} {
    set spine_candidates [lmap choice [lindex $choices $spine_pad] {lindex $choice 0}]
  } else {
    set xs [lsort -integer [lmap pin $pins {lindex $pin 4}]]
    set middle [tm1_track [lindex $xs [expr {[llength $xs] / 2}]]]
    set spine_candidates [lsort -unique -integer [lmap choice [lindex $choices 0] {lindex $choice 0}]]
    for {set offset 0} {$offset < 80} {incr offset} {
      lappend spine_candidates [expr {$middle + $offset}]
      if {$offset > 0} {
        lappend spine_candidates [expr {$middle - $offset}]
      }
    }
  }

  set ok 0
  foreach spine $spine_candidates {
    set spine_x [tm1_x $spine]
    set picked {}
    set ys {}
    set footprints {}
    set stacks {}
    set rows {}
    set driver_on_spine 0
    foreach pin $pins found $choices index [lsearch -all $pins *] {
      set kind [lindex $pin 0]
      set chosen {}
      lassign $pin kind x y via1 stack_x stack_y
      foreach choice $found {
        lassign $choice track row landing
        if {![own_stacks_apart $stacks $stack_x $stack_y [tm1_x $track] $landing]} {
          continue
        }
        if {$row eq "direct"} {
          if {$track == $spine} {
            set chosen $choice
            lappend ys [lindex $pin 5]
            set driver_on_spine 1
            break
          }
          continue
        }
        if {$row eq "spine"} {
          if {$track == $spine && ($kind eq "driver" || $driver_on_spine) && [landing_apart $ys $landing]} {
            set chosen $choice
            lappend ys $landing
            if {$kind eq "driver"} {
              set driver_on_spine 1
            }
            break
          }
          continue
        }
        set row_y [tm2_y $row]
        set half [expr {$landing == $row_y ? $tm1_pad : $tm1_width / 2}]
        set low [expr {min($landing, $row_y) - $half}]
        set high [expr {max($landing, $row_y) + $half}]
        if {!($kind eq "driver" && $track == $spine)
            && abs($track - $spine) * $::tm1_pitch < $half + $tm1_width / 2 + $::tm1_layer_space} {
          continue
        }
        if {![own_shapes_apart $footprints $track $low $high $half]} {
          continue
        }
        if {$track == $spine && [landing_apart $ys $landing]} {
          set chosen [list $track spine $landing]
          lappend ys $landing
          set driver_on_spine 1
          break
        }
        set x1 [expr {min([tm1_x $track], $spine_x) - $tm2_width / 2}]
        set x2 [expr {max([tm1_x $track], $spine_x) + $tm2_width / 2}]
        if {[rows_apart $rows $row] && [is_free tm2 $row $x1 $x2 $name [expr {$tm2_width / 2}]]} {
          lappend rows $row
          set chosen $choice
          lappend ys [tm2_y $row]
          break
        }
      }
      if {[llength $chosen] == 0} {
        break
      }
      if {[lindex $chosen 1] ni {direct spine}} {
        lappend footprints [list $track $low $high $half]
      }
      lappend stacks [list $stack_x $stack_y [tm1_x [lindex $chosen 0]] [lindex $chosen 2]]
      lappend picked $chosen
    }
    if {[llength $picked] < [llength $pins]} {
      incr ::trunk_misses(branch)
      continue
    }
    set spine_low [tcl::mathfunc::min {*}$ys]
    set spine_high [tcl::mathfunc::max {*}$ys]
    if {[is_free tm1 $spine [expr {$spine_low - $tm1_width / 2}] [expr {$spine_high + $tm1_width / 2}] $name [expr {$tm1_width / 2}]]} {
      set ok 1
      break
    }
    incr ::trunk_misses(spine)
  }
  if {!$ok} {
    return 0
  }

  # reserve the tracks
  foreach pin $pins chosen $picked {
    lassign $pin kind x y via1 stack_x stack_y side
    lassign $chosen track row
    set track_x [tm1_x $track]
    if {$row eq "direct"} {
      take_stack $name $pin $track_x $stack_y
      take tm1 $track [expr {$stack_y - $tm1_pad}] [expr {$stack_y + $tm1_pad}] $name $tm1_pad
      continue
    }
    set landing [lindex $chosen 2]
    if {$row eq "spine"} {
      take_stack $name $pin $track_x $landing
      continue
    }
    set row_y [tm2_y $row]
    take_stack $name $pin $track_x $landing
    if {$landing == $row_y} {
      take tm1 $track [expr {$row_y - $tm1_pad}] [expr {$row_y + $tm1_pad}] $name $tm1_pad
    } else {
      take tm1 $track [expr {min($landing, $row_y) - $tm1_width / 2}] [expr {max($landing, $row_y) + $tm1_width / 2}] \
        $name [expr {$tm1_width / 2}]
    }
    if {$track != $spine} {
      take tm2 $row [expr {min($track_x, $spine_x) - $tm2_width / 2}] [expr {max($track_x, $spine_x) + $tm2_width / 2}] \
        $name [expr {$tm2_width / 2}]
    }
  }
  take tm1 $spine [expr {$spine_low - $tm1_width / 2}] [expr {$spine_high + $tm1_width / 2}] $name [expr {$tm1_width / 2}]
  set ::plans($name) [list upright $pins $picked $spine $spine_low $spine_high]
  return 1
}

# level spine
# One spine on TopMetal2 and an upright branch on TopMetal1 for each pin. A
# load's branch joins only its gate until TopMetal2 is made, so it keeps to
# the pin's reach. A pad below or above the core reaches the spine with its
# own branch, under the ring's TopMetal2 line.
proc plan_level_trunk {net} {
  global tm1_width tm2_width tm1_pad stair jog_limit
  set name [$net getName]
  set pins [trunk_pins $net]
  if {[llength $pins] < 2} {
    return 0
  }
  set ys [lsort -integer [lmap pin $pins {lindex $pin 5}]]
  set middle [tm2_track [lindex $ys [expr {[llength $ys] / 2}]]]
  for {set offset 0} {$offset < 120} {incr offset} {
    foreach row [expr {$offset == 0 ? $middle : [list [expr {$middle + $offset}] [expr {$middle - $offset}]]}] {
      set row_y [tm2_y $row]
      set picked {}
      set footprints {}
      set stacks {}
      foreach pin $pins {
        lassign $pin kind x y via1 stack_x stack_y side reach
        if {$side in {south north}} {
          set landing $stack_y
        } elseif {abs($row_y - $stack_y) >= $stair && abs($row_y - $stack_y) <= $jog_limit} {
          set landing $row_y
        } else {
          set landing ""
          foreach step {2 3 -2 -3 4 -4} {
            set candidate [expr {$stack_y + $step * $stair}]
            if {[clear_of_supply_stacks [expr {$stack_x - 150}] [expr {min($stack_y, $candidate) - 150}] \
                [expr {$stack_x + 150}] [expr {max($stack_y, $candidate) + 150}]]} {
              set landing $candidate
              break
            }
          }
          if {$landing eq ""} {
            break
          }
        }
        if {abs($row_y - $landing) > $reach} {
          break
        }
        set half [expr {$landing == $row_y ? $tm1_pad : $tm1_width / 2}]
        set low [expr {min($landing, $row_y) - $half}]
        set high [expr {max($landing, $row_y) + $half}]
        set tracks {}
        for {set track [tm1_track [expr {$stack_x - $jog_limit}]]} {[tm1_x $track] <= $stack_x + $jog_limit} {incr track} {
          if {abs([tm1_x $track] - $stack_x) <= $jog_limit} {
            lappend tracks [list [expr {abs([tm1_x $track] - $stack_x)}] $track]
          }
        }
        set chosen {}
        foreach entry [lsort -integer -index 0 $tracks] {
          set track [lindex $entry 1]
          set track_x [tm1_x $track]
          if {[is_free tm1 $track $low $high $name $half] && [own_shapes_apart $footprints $track $low $high $half]
              && [stack_free $name $stack_x $stack_y $track_x $landing]
              && [own_stacks_apart $stacks $stack_x $stack_y $track_x $landing]
              && [stack_clear $stack_x $stack_y $track_x $landing]} {
            set chosen [list $track $landing]
            lappend stacks [list $stack_x $stack_y $track_x $landing]
            break
          }
        }
        if {[llength $chosen] == 0} {
          break
        }
        lappend footprints [list [lindex $chosen 0] $low $high $half]
        lappend picked $chosen
      }
      if {[llength $picked] < [llength $pins]} {
        incr ::trunk_misses(level_branch)
        continue
      }
      set xs [lmap chosen $picked {tm1_x [lindex $chosen 0]}]
      set x_low [expr {[tcl::mathfunc::min {*}$xs] - $tm2_width / 2}]
      set x_high [expr {[tcl::mathfunc::max {*}$xs] + $tm2_width / 2}]
      if {![is_free tm2 $row $x_low $x_high $name [expr {$tm2_width / 2}]]} {
        incr ::trunk_misses(level_spine)
        continue
      }

      # reserve the tracks
      foreach pin $pins chosen $picked footprint $footprints {
        lassign $pin kind x y via1 stack_x stack_y
        lassign $chosen track landing
        lassign $footprint track low high half
        take_stack $name $pin [tm1_x $track] $landing
        take tm1 $track $low $high $name $half
      }
      take tm2 $row $x_low $x_high $name [expr {$tm2_width / 2}]
      set ::plans($name) [list level $pins $picked $row]
      return 1
    }
  }
  return 0
}

# one trunk net, level spine first
# TopMetal1 carries a supply strap every 18.9 um over the cells and TopMetal2
# one every 37.8 um, so the level spine finds room more often.
proc plan_trunk {net} {
  expr {[plan_level_trunk $net] || [plan_upright_trunk $net]}
}

# pen over the wire encoder
# It passes each call on and keeps the shapes that the call makes, so that a
# trunk can stand as special wires while the router works around it.
proc pen {method args} {
  global pen_encoder pen_state pen_shapes tech
  switch $method {
    newPath {
      lassign $args start type rule
      $pen_encoder newPath $start $type {*}[expr {$rule eq "" ? {} : [list $rule]}]
      if {[string is integer $start]} {
        set pen_state(now) $pen_state($start)
      } else {
        set pen_state(now) [list $start {} {}]
      }
    }
    addPoint {
      lassign $args x y
      set id [$pen_encoder addPoint $x $y]
      lassign $pen_state(now) layer last_x last_y
      if {$last_x ne ""} {
        set half [expr {[trunk_width $layer] / 2}]
        lappend pen_shapes [list rect $layer [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
          [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
      }
      set pen_state(now) [list $layer $x $y]
      set pen_state($id) $pen_state(now)
      return $id
    }
    addTechVia {
      set via [lindex $args 0]
      set id [$pen_encoder addTechVia $via]
      lassign $pen_state(now) layer x y
      lappend pen_shapes [list via $via $x $y]
      set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
      set pen_state(now) [list $layer $x $y]
      set pen_state($id) $pen_state(now)
      return $id
    }
    default {
      $pen_encoder $method {*}$args
    }
  }
}

proc trunk_width {layer} {
  global tm1 tm2 tm1_width tm2_width
  expr {$layer eq $tm1 ? $tm1_width : ($layer eq $tm2 ? $tm2_width : [$layer getWidth])}
}

# a drawn trunk as special wires and back
# Special wires are the detailed router's obstructions, so the trunks stay as
# drawn while the other nets are routed, and the wire is drawn again
# afterwards. The placement checks take special wires over a cell for a
# supply wire that blocks its pins, so the trunks turn special only after the
# last of them.
proc hold_trunk {net} {
  set pen_shapes $::trunk_shapes([$net getName])
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $pen_shapes {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    } else {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

proc release_trunk {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  draw_trunk $net
}

# wire of a planned trunk
# A net's wire is one tree of paths: the spine first, then from each of its
# junctions a path down to a pin. The router keeps such a wire as it stands;
# pieces that only touch would be routed anew. Each pin's path crosses to its
# TopMetal1 track, drops to its landing, steps across on Metal5 to where its
# stack stands and climbs down to Metal1.
proc descend {encoder pin track_x from_y landing} {
  global tech stair
  lassign $pin kind x y via1 stack_x stack_y side
  if {$landing != $from_y} {
    $encoder addPoint $track_x $landing
  }
  $encoder addTechVia [$tech findVia TopVia1EWNS]
  if {$stack_x != $track_x} {
    $encoder addPoint $stack_x $landing
  }
  $encoder addTechVia [$tech findVia Via4_YX]
  if {$stack_y != $landing} {
    $encoder addPoint $stack_x $stack_y
  }
  if {$side eq "cell"} {
    $encoder addTechVia [$tech findVia Via3_XY]
    $encoder addPoint $x $stack_y
    $encoder addTechVia [$tech findVia Via2_YX]
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia $via1]
  } elseif {$side in {west east}} {
    $encoder addTechVia [$tech findVia Via3_XY]
    $encoder addPoint $x $y
  } else {
    $encoder addPoint $stack_x [expr {$stack_y - $stair}]
    $encoder addTechVia [$tech findVia Via3_XY]
    $encoder addPoint $x [expr {$stack_y - $stair}]
    $encoder addTechVia [$tech findVia Via2_YX]
    $encoder addPoint $x $y
  }
}

proc draw_trunk {net} {
  global tech tm1 tm2 tm1_rule tm2_rule
  set name [$net getName]
  set plan $::plans($name)
  set wire [odb::dbWire_create $net]
  set ::pen_encoder [odb::dbWireEncoder]
  set ::pen_shapes {}
  array unset ::pen_state
  set encoder pen
  $encoder begin $wire
  set top_via [$tech findVia TopVia2EWNS]
  if {[lindex $plan 0] eq "level"} {
    lassign $plan kind pins picked row
    set row_y [tm2_y $row]
    $encoder newPath $tm2 ROUTED $tm2_rule
    foreach x [lsort -integer -unique [lmap chosen $picked {tm1_x [lindex $chosen 0]}]] {
      set junction($x) [$encoder addPoint $x $row_y]
    }
    foreach pin $pins chosen $picked {
      lassign $chosen track landing
      set track_x [tm1_x $track]
      $encoder newPath $junction($track_x) ROUTED $tm2_rule
      $encoder addTechVia $top_via
      descend $encoder $pin $track_x $row_y $landing
    }
  } else {
    lassign $plan kind pins picked spine spine_low spine_high
    set spine_x [tm1_x $spine]
    set taps {}
    set ys {}
    foreach chosen $picked {
      lassign $chosen track row landing
      lappend ys [expr {$row in {direct spine} ? $landing : [tm2_y $row]}]
    }
    $encoder newPath $tm1 ROUTED $tm1_rule
    foreach y [lsort -integer -unique $ys] {
      set junction($y) [$encoder addPoint $spine_x $y]
    }

    # pins on the spine
    foreach pin $pins chosen $picked y $ys {
      lassign $chosen track row landing
      if {$row in {direct spine}} {
        $encoder newPath $junction($y) ROUTED $tm1_rule
        descend $encoder $pin $spine_x $y $landing
      }
    }

    # branches, one on each side of the spine for each row
    set rows [lsort -integer -unique [lmap chosen $picked {
      expr {[lindex $chosen 1] in {direct spine} ? [continue] : [lindex $chosen 1]}
    }]]
    foreach row $rows {
      set row_y [tm2_y $row]
      $encoder newPath $junction($row_y) ROUTED $tm1_rule
      set up [$encoder addTechVia $top_via]
      foreach side {-1 1} {
        set branch {}
        foreach pin $pins chosen $picked {
          lassign $chosen track pin_row landing
          if {$pin_row eq $row && ($track - $spine) * $side > 0} {
            lappend branch [list [expr {abs($track - $spine)}] $pin $chosen]
          }
        }
        if {[llength $branch] == 0} {
          continue
        }
        $encoder newPath $up ROUTED $tm2_rule
        foreach entry [lsort -integer -index 0 $branch] {
          lassign $entry distance pin chosen
          lassign $chosen track pin_row landing
          set tap [$encoder addPoint [tm1_x $track] $row_y]
          lappend taps [list $tap $pin $chosen]
        }
      }
    }
    foreach tap $taps {
      lassign $tap junction_id pin chosen
      lassign $chosen track row landing
      $encoder newPath $junction_id ROUTED $tm2_rule
      $encoder addTechVia $top_via
      descend $encoder $pin [tm1_x $track] [tm2_y $row] $landing
    }
  }
  $encoder end
  set ::trunk_shapes($name) $::pen_shapes

  # held for the router and the repairs
  $net setNonDefaultRule $::trunk_rule
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }
}

# plans of the drawn trunks, for the stages after routing
# The ECO's route would move the drawn trunks again, so it holds them as
# special wires too, drawn anew from these plans.
proc save_trunk_plans {file} {
  set channel [open $file w]
  puts $channel [list set drawn $::drawn]
  puts $channel [list array set plans [array get ::plans]]
  close $channel
}

proc hold_trunks {} {
  foreach name $::drawn {
    set net [$::block findNet $name]
    odb::dbWire_destroy [$net getWire]
    draw_trunk $net
    hold_trunk $net
  }
}

proc release_trunks {} {
  foreach name $::drawn {
    release_trunk [$::block findNet $name]
  }
}

if {[info exists trunk_plans]} {
  source $trunk_plans
  return
}

# drawn or left to the router
# The drawn trunks break sign-off's antenna check at 209 loads of 63 trunks
# (clock-2), whose gates the stacks of all the trunk's pins are counted
# against, so the release routes every trunk with the router until the
# drawing allows for it.
array unset plans
if {!$draw_trunks} {
  set drawn {}
  set left $trunk_nets
  puts "trunks: none drawn, [llength $trunk_nets] trunk nets left to the router"
  return
}

# drivers sized for the drawn wire
# The tree builder sized each driver for the wire that the router would give
# its net. A drawn trunk is longer, and once drawn its cells are held, so no
# trunk keeps a driver of less than drive 4.
set resized 0
foreach name $trunk_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive] && $drive < 4} {
      replace_cell [get_cells [[$iterm getInst] getName]] sg13g2_${kind}_4
      incr resized
    }
  }
}
detailed_placement
puts "trunks: $resized trunk drivers sized up to drive 4"

# every trunk, longest first
# The long trunks carry most of the trunk wire and the clock's upper levels,
# so they take the room first.
array unset trunk_misses
set trunk_order {}
foreach name $trunk_nets {
  set box [[$block findNet $name] getTermBBox]
  lappend trunk_order [list [expr {[$box dx] + [$box dy]}] $name]
}
set drawn {}
set left {}
foreach entry [lsort -integer -decreasing -index 0 $trunk_order] {
  set name [lindex $entry 1]
  if {[plan_trunk [$block findNet $name]]} {
    lappend drawn $name
  } else {
    lappend left $name
  }
}
foreach name $drawn {
  draw_trunk [$block findNet $name]
}
set channel [open $reports/$stage.trunks.txt w]
foreach name $drawn {
  puts $channel "drawn [lindex $plans($name) 0] $name"
}
foreach name $left {
  puts $channel "router $name"
}
close $channel
puts "trunks: [llength $drawn] of [llength $trunk_nets] trunk nets drawn on the top metals, [llength $left] left to the router"

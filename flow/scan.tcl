# scan enable inside the pad
set scan_port_net [[$block findBTerm $scan_enable_port] getNet]
set scan_enable_net ""
foreach iterm [$scan_port_net getITerms] {
  set pad [$iterm getInst]
  if {[$pad isPad]} {
    set scan_enable_net [[$pad findITerm p2c] getNet]
  }
}
if {$scan_enable_net eq ""} {
  error "no input pad drives the core from port $scan_enable_port"
}

# registers that stay plain
# the TAP holds test mode, so its registers are left out of the chains
set exempt {}
foreach clock $scan_exempt_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set exempt [[sta::sta_to_db_inst $cell] getName] 1
  }
}

# swap to scan twins
# the masters differ in pins, so each register is made anew under its name and rewired
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master] || [dict exists $exempt [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net
  set hold_net [[$twin findITerm Q] getNet]
  if {$hold_net eq "NULL"} {
    set hold_net [[$twin findITerm D] getNet]
  }
  [$twin findITerm SCD] connect $hold_net
  incr swapped
}
puts "scan: $swapped registers on scan twins, [dict size $exempt] registers of $scan_exempt_clocks left plain"

# clock gates that synthesis added have their test enable tied off
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    $test_enable disconnect
    $test_enable connect $scan_enable_net
  }
}

source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_SIM_DIR)
file mkdir $out

# chains as the stitch planned them
# The bench expects these lengths, so a netlist that lost a link fails it.
set lengths {0 0 0 0}
set heads {0 0 0 0}
set channel [open $::env(SCAN_CHAINS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line " "] chain index register domain edge
  if {$index eq "-"} {
    continue
  }
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  if {$index == 0 && $edge eq "fall"} {
    lset heads $chain 1
  }
}
close $channel
set header [open $out/chains.svh w]
puts $header "localparam int CHAIN_LENGTH \[4\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_FALL_HEAD \[4\] = '{[join $heads {, }]};"
close $header

# a cut link, for the bench's own test
# The register in the middle of a chain takes its own output as scan input.
if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) ne ""} {
  set chain $::env(SCAN_CUT)
  set channel [open $::env(SCAN_CHAINS)]
  set names {}
  while {[gets $channel line] >= 0} {
    lassign [split $line " "] line_chain index register
    if {$line_chain eq $chain && [string is integer -strict $index]} {
      lappend names $register
    }
  }
  close $channel
  set victim [$block findInst [lindex $names [expr {[llength $names] / 2}]]]
  set scan_in [$victim findITerm SCD]
  $scan_in disconnect
  $scan_in connect [[$victim findITerm Q] getNet]
  puts "scan_netlist: chain $chain cut at [$victim getName]"
}

# physical cells carry no function
# The layout's SDF has wires to the antenna diodes and the bond pads, so a
# netlist for a run with SDF keeps them.
set physical {sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_*}
set wired {bondpad_70x70 sg13g2_antennanp}
if {[info exists ::env(SCAN_SDF)] && $::env(SCAN_SDF) ne ""} {
  set kept [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $wired} {
      dict incr kept $master
    }
  }
  dict for {master count} $kept {
    puts "scan_netlist: $count cells $master kept for the SDF"
  }
} else {
  lappend physical {*}$wired
}
write_verilog -remove_cells $physical $out/netlist.v

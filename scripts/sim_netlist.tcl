source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(SIM_DB)
set block [ord::get_db_block]
set out $::env(SIM_NETLIST)
file mkdir [file dirname $out]

# a fault for the benches' own tests
# SIM_FAULT names a register as in the RTL, or a cell instance, and one of its
# pins, which a new tie cell ties high, or low where a third field is 0, such
# as u_packetizer.word_q[0]:RESET_B or u_lane_clock_mux.u_cell:S:0.
if {[info exists ::env(SIM_FAULT)] && $::env(SIM_FAULT) ne ""} {
  lassign [split $::env(SIM_FAULT) ":"] register pin level
  set victim ""
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      set victim $inst
      break
    }
  }
  if {$victim eq ""} {
    error "sim_netlist: no register or cell $register in $::env(SIM_DB)"
  }
  set term [$victim findITerm $pin]
  if {$term eq "NULL" || $term eq ""} {
    error "sim_netlist: [$victim getName] has no pin $pin"
  }
  if {$level eq "0"} {
    lassign {sg13g2_tielo L_LO low} master output word
  } else {
    lassign {sg13g2_tiehi L_HI high} master output word
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] sim_fault_tie]
  set net [odb::dbNet_create $block sim_fault_$word]
  [$tie findITerm $output] connect $net
  # placement holds the reset trees' nets from repair, which also refuses the tie
  set held [$term getNet]
  if {$held ne "NULL" && $held ne ""} {
    $held setDoNotTouch 0
  }
  $term disconnect
  $term connect $net
  puts "sim_netlist: [$victim getName] $pin tied $word"
}

# physical cells carry no function
# The layout's SDF has wires to the antenna diodes and the bond pads, so a
# netlist for a run with SDF keeps them.
set physical {sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_*}
set wired {bondpad_70x70 sg13g2_antennanp}
if {[info exists ::env(SIM_SDF)] && $::env(SIM_SDF) ne ""} {
  set kept [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $wired} {
      dict incr kept $master
    }
  }
  dict for {master count} $kept {
    puts "sim_netlist: $count cells $master kept for the SDF"
  }
} else {
  lappend physical {*}$wired
}
write_verilog -remove_cells $physical $out

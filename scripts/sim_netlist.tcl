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
# SIM_FAULT names a register as in the RTL and one of its pins, which is tied
# high by a new tie cell, such as u_packetizer.word_q[0]:RESET_B.
if {[info exists ::env(SIM_FAULT)] && $::env(SIM_FAULT) ne ""} {
  lassign [split $::env(SIM_FAULT) ":"] register pin
  set victim ""
  foreach inst [$block getInsts] {
    if {[string first "$register\$" [string map {\\ {}} [$inst getName]]] == 0} {
      set victim $inst
      break
    }
  }
  if {$victim eq ""} {
    error "sim_netlist: no register $register in $::env(SIM_DB)"
  }
  set term [$victim findITerm $pin]
  if {$term eq "NULL" || $term eq ""} {
    error "sim_netlist: [$victim getName] has no pin $pin"
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] sim_fault_tie]
  set high [odb::dbNet_create $block sim_fault_high]
  [$tie findITerm L_HI] connect $high
  $term disconnect
  $term connect $high
  puts "sim_netlist: [$victim getName] $pin tied high"
}

# physical cells carry no function
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $out

source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(SIM_DB)
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}

# the sign-off parasitics of the corner
read_spef $::env(SDF_SPEF)
report_parasitic_annotation -report_unannotated

write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT)
puts "write_sdf: [file size $::env(SDF_OUT)] bytes for [llength [get_cells *]] instances"

# cells with a wire in the SDF and no function
# A netlist may leave these out, and only wires to them may then stay unapplied.
set cells [open $::env(SDF_CELLS) w]
set listed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {bondpad_70x70 sg13g2_antennanp}} {
    puts $cells "[string map {\\ {}} [$inst getName]] $master"
    incr listed
  }
}
close $cells
puts "write_sdf: $listed antenna diodes and bond pads listed"

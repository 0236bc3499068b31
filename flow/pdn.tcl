source flow/setup.tcl

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -pin_pattern {^iovss$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1_cells \
  -offset [expr {$strap_pitch_tm1_cells / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_tm2 -pitch $strap_pitch_tm2 \
  -offset [expr {$strap_pitch_tm2 / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories
# their supply pins stand upright on Metal4, so Metal5 straps cross them and climb to TopMetal1
# the memory grid takes over TopMetal1 at the wider pitch, so the rows of cells keep the denser straps
define_pdn_grid -name memories -macro -cells $sram_master -grid_over_boundary -halo 1.0
add_pdn_stripe -grid memories -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 \
  -offset [expr {$strap_pitch_m5 / 4}]
add_pdn_stripe -grid memories -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1_memories \
  -offset [expr {$strap_pitch_tm1_memories / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $flow_dir/reports/grid_failed_vias.txt

# every supply pin on its net, every net whole
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins on no net, such as [lrange $floating 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $flow_dir/reports/grid_$net.rpt
}

save_stage

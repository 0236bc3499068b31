source flow/config.tcl
source tools/pnr_steps.tcl

set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
# Antenna diodes load their nets in the parasitics, so they stay in the netlist.
set physical_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_*}

proc read_text {file} {
  set channel [open $file]
  fconfigure $channel -encoding utf-8
  set text [read $channel]
  close $channel
  return $text
}

# views of each corner
# The back end names the fast views beside its own scenes, so they are taken from there.
if {![regexp {set fast_libs \[list[^\]]*\]} [read_text flow/backend.tcl] command]} {
  error "flow/backend.tcl names no fast views"
}
eval $command
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  if {![info exists ${corner}_libs]} {
    error "no views for corner $corner"
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $top} {
  error "the database holds [$block getName], not $top"
}

# abstract and netlists
if {$step eq "views"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
  write_verilog -remove_cells $physical_cells $handoff_dir/$top.v
  write_verilog -include_pwr_gnd $handoff_dir/$top.pg.v
  puts "handoff: abstract, netlist and netlist with supplies of $top written"
  exit
}

if {$step ne "model"} {
  error "no handoff step $step"
}

# constraints of the model
# The board's driving cell and loads would enter every arc, and the model
# holds times without derates, which the integrating design applies to the
# model as to any cell. The other lines of the functional mode stay.
if {![regexp {sg13g2_stdcell_([^/]+)\.lib$} [lindex [set ${corner}_libs] 0] -> corner_name]} {
  error "no corner name in [lindex [set ${corner}_libs] 0]"
}
set work_dir $handoff_dir/work
file mkdir $work_dir
set model_sdc $work_dir/func_model.sdc
set kept {}
set dropped 0
foreach line [split [read_text $::env(HANDOFF_SDC)] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load|set_timing_derate)\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "$::env(HANDOFF_SDC) holds no board or derate lines to leave out"
}
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel

set clock_tree_built 1
tee -variable sdc_messages [list read_sdc $model_sdc]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|is left out).*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  error "constraints in $model_sdc match nothing:\n[join $unmatched \n]"
}
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# every driven net annotated
# Only the nets between a port and its pad have no wires.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
  error "no parasitic annotation report:\n$annotation"
}
set unannotated [lmap name [split [string trim $names] \n] {
  set name [string trim $name]
  if {[string first / $name] < 0 || [string match */pad $name]} continue
  set name
}]
if {[llength $unannotated] > 0 || $partial > 0} {
  error "parasitics leave [llength $unannotated] drivers out, such as [lrange $unannotated 0 4], and $partial in part"
}

# model with joint inputs timed apart
time_joint_inputs_apart
write_timing_model -library_name ${top}_$corner_name -cell_name $top $handoff_dir/${top}_$corner_name.lib
puts "handoff: timing model of $top at $corner_name written"

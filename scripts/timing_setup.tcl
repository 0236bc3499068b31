source flow/config.tcl

proc read_text {file} {
  set channel [open $file]
  fconfigure $channel -encoding utf-8
  set text [read $channel]
  close $channel
  return $text
}

# views of one corner
# The back end names the fast views beside its own scenes, so they are taken from there.
set backend [read_text flow/backend.tcl]
if {![regexp {set fast_libs \[list[^\]]*\]} $backend command]} {
  error "flow/backend.tcl names no fast views"
}
eval $command
set corner $::env(CHECK_CORNER)
switch $corner {
  slow {
    set libs $slow_libs
  }
  fast {
    set libs $fast_libs
  }
  default {
    error "no views for corner $corner"
  }
}
if {![regexp {sg13g2_stdcell_([^/]+)\.lib$} [lindex $libs 0] -> corner_name]} {
  error "no corner name in [lindex $libs 0]"
}

# sign-off layout and its parasitics
set signoff_out $::env(SIGNOFF_OUT)
read_db $signoff_out/layout/final.odb
foreach lib $libs {
  read_liberty $lib
}
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $signoff_out/parasitics/$corner_name.spef

# every driven net annotated
# Only the nets between a port and its pad have no wires. A parasitics file of
# another layout leaves more without parasitics, which the timer would then estimate.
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
  error "parasitics of $corner_name leave [llength $unannotated] drivers out, such as [lrange $unannotated 0 4], and $partial in part"
}

# result lines
set failures 0
proc row {name ok detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

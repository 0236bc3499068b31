read_db $::env(SIGNOFF_OUT)/layout/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# target of the specification
set channel [open $::env(CHECK_SPEC)]
fconfigure $channel -encoding utf-8
set spec [read $channel]
close $channel
if {![regexp {follows\s+from\s+([0-9.]+)%\s+utilization} $spec -> target]} {
  error "the specification states no utilization"
}

# cells and macros over the core
# Fill and decap cells count as space. The tolerance is the floorplan check's
# one point, as the die height was sized from this target and the final
# layout keeps the same margin to it.
set tolerance 1.0
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  switch [$master getType] {
    CORE -
    CORE_ANTENNACELL {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$cells == 0 || $core_area <= 0} {
  error "no cells or no core in the layout"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ok [expr {abs($utilization - $target) <= $tolerance}]
puts [format "%-4s %-16s %.2f%% of a core of %.0f x %.0f um, %d cells %.0f um2 and macros %.0f um2, target %s%% +-%.0f" \
  [expr {$ok ? "PASS" : "FAIL"}] utilization $utilization [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  $cells [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] $target $tolerance]
if {!$ok} {
  puts "check_utilization: failed"
  exit 1
}
puts "check_utilization: passed"

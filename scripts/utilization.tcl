source $::env(PROJECT_ROOT)/flow/setup.tcl
set odb $::env(FIGURES_ODB)
flow_load $odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
  }
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}
dict with area {}

proc row {name value base} {
  return [format "%-48s %10.1f %7.1f%%" $name $value [expr {100 * $value / $base}]]
}

set planned $::env(UTILIZATION_PLANNED)
set limit $::env(UTILIZATION_LIMIT)
set measured [expr {100 * ($cells + $macros) / $core_area}]
set lines [list "Utilization of [file tail $odb], core [format %.1f $core_area] um2" ""]
lappend lines [format "%-48s %10s %8s" "" "area um2" "of core"]
lappend lines [row "standard cells" $cells $core_area]
lappend lines [row "standard cells, taps and fill" [expr {$cells + $taps + $fill}] $core_area]
lappend lines [row "standard cells and macros" [expr {$cells + $macros}] $core_area]
lappend lines [row "standard cells, taps, fill and macros" [expr {$cells + $taps + $fill + $macros}] $core_area]
lappend lines [row "standard cells over the core less the macros" $cells [expr {$core_area - $macros}]]
lappend lines ""
lappend lines [format "cells and macros fill %.1f%% of the core, against the specification's starting utilization of %s%%" \
  $measured $planned]
set failed 0
if {$cells <= 0 || $macros <= 0} {
  lappend lines "FAIL standard cells or macros not found"
  set failed 1
} elseif {$limit eq ""} {
  lappend lines "the specification states no limit on the utilization after placement, so it is reported only"
} elseif {$measured > $limit} {
  lappend lines "FAIL above the limit of $limit%"
  set failed 1
} else {
  lappend lines "pass within the limit of $limit%"
}
set report [open $::env(FIGURES_BUILD)/utilization.txt w]
foreach line $lines {
  puts $report $line
}
close $report
exit $failed

source $::env(PROJECT_ROOT)/flow/setup.tcl

# the die frozen with the RTL at 54% of the core; the revised write buffer's flow control keeps it, and
# the starting utilization is reported
set die_width $::floorplan_die_width
set die_height $::floorplan_die_height
set margin $::floorplan_margin
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 900 [format "cells and macros %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%%" \
  $area $die_width $die_height [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}] \
  [expr {100.0 * $area / $core_area}]]

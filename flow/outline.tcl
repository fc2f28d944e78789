source $::env(PROJECT_ROOT)/flow/setup.tcl

# size the die from the synthesized cells and macros
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$area / $::floorplan_utilization}]

# (width - 2m) (1.3 width - 2m) = core area, rounded up to a die on a 0.4 um by 0.52 um step
set margin $::floorplan_margin
set a $::floorplan_aspect
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set steps [expr {int(ceil($width / 0.4))}]
set die_width [expr {$steps * 0.4}]
set die_height [expr {$steps * 0.52}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 900 [format "cells and macros %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um" \
  $area $die_width $die_height [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]]

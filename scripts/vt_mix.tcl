source $::env(PROJECT_ROOT)/flow/setup.tcl
set odb $::env(FIGURES_ODB)
flow_load $odb

# standard cells by threshold flavor, from the library's name suffix; taps, fill, decaps and macros left out
set names {SL SLVT L LVT R RVT}
set count [dict create SLVT 0 LVT 0 RVT 0]
set area [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    dict incr unknown [$master getName]
    continue
  }
  set flavor [dict get $names $suffix]
  dict incr count $flavor
  dict set area $flavor [expr {[dict get $area $flavor] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set restricted $::env(VT_RESTRICTED)
set limit $::env(VT_LIMIT)
set cells [tcl::mathop::+ 0 {*}[dict values $count]]
set total_area [tcl::mathop::+ 0.0 {*}[dict values $area]]
set report [open $::env(FIGURES_BUILD)/vt_mix.txt w]
set lines [list "Vt mix of the standard cells on [file tail $odb] (taps, fill, decaps and macros left out)" ""]
lappend lines [format "%-8s %8s %8s %12s %8s" flavor cells share "area um2" share]
foreach flavor {SLVT LVT RVT} {
  set number [dict get $count $flavor]
  set size [dict get $area $flavor]
  lappend lines [format "%-8s %8d %7.2f%% %12.1f %7.2f%%" $flavor $number [expr {$cells ? 100.0 * $number / $cells : 0}] \
    $size [expr {$total_area > 0 ? 100 * $size / $total_area : 0}]]
}
lappend lines [format "%-8s %8d %8s %12.1f" total $cells "" $total_area]
lappend lines ""
set failed 0
dict for {name number} $unknown {
  lappend lines "FAIL $number cells of $name have no known flavor"
  set failed 1
}
if {!$cells} {
  lappend lines "FAIL no standard cells found"
  set failed 1
} else {
  set share [expr {100.0 * [dict get $count $restricted] / $cells}]
  set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
  lappend lines [format "%s %.2f%% of the cells against the specification's limit of %s%% (by count; area reported only): %s" \
    $restricted $share $limit $verdict]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
foreach line $lines {
  puts $report $line
}
close $report
exit $failed

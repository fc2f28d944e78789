source $::env(PROJECT_ROOT)/flow/setup.tcl

# cells added by placement and repair take their supplies by the grid's rules
global_connect
source $::env(PROJECT_ROOT)/flow/supply_check.tcl

# macros still legal
set faults [floorplan_macro_faults]
foreach fault $faults {
  puts "macro: $fault"
}
if {[llength $faults]} {
  utl::error FLW 951 "[llength $faults] macro placement faults"
}

# every endpoint timed, the scan chains included
tee -variable report -quiet "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
puts $report
if {[string trim $report] ne ""} {
  utl::error FLW 952 "the placed design has untimed endpoints or clocking faults"
}

# placed timing: setup per clock at the slow corner, hold per clock at the fast corner
estimate_parasitics -placement
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach {check corner} {max slow min fast} {
    # path ends last only until the next search, so each list is used before the next
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay $check -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    set wns ""
    foreach path [find_timing_paths -path_group $clock -path_delay $check -corner $corner] {
      set wns [get_property $path slack]
    }
    if {$wns eq ""} continue
    utl::info FLW 953 [format "%-8s %-5s %-5s worst %8.1f ps, total %10.1f ps, %d failing endpoints" \
      $clock $corner [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns $failing]
  }
}
report_design_area

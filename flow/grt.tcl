source $::env(PROJECT_ROOT)/flow/setup.tcl
flow_load $::env(RESULTS_DIR)/3_place.odb $::env(RESULTS_DIR)/3_place.sdc

# one global route of the placed design for its congestion, signals on M2 to M7
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/3_grt_congestion.rpt -allow_congestion -verbose
write_db $::env(RESULTS_DIR)/3_grt.odb

# wire length and timing with the global route's parasitics
estimate_parasitics -global_routing
report_wire_length -net * -global_route -summary
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set worst [find_timing_paths -path_group $clock -path_delay max -corner slow]
  if {[llength $worst]} {
    utl::info FLW 960 [format "%-8s slow setup worst %8.1f ps after global route" $clock [get_property $worst slack]]
  }
}

# wires over each macro column: only M6 crosses a column from east to west, about 1,400 tracks after
# straps and derating, so count the nets whose M6 guides cross the column's middle
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set macros [floorplan_macros]
foreach name {west east} column [list [lrange $macros 0 4] [lrange $macros 5 9]] {
  set box [[lindex $column 0] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set bottom [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] yMin}]]
  set top [tcl::mathfunc::max {*}[lmap inst $column {[$inst getBBox] yMax}]]
  set crossing 0
  set other 0
  foreach net [$block getNets] {
    set over ""
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      if {[$area xMin] < $middle && [$area xMax] > $middle && [$area yMax] > $bottom && [$area yMin] < $top} {
        if {[$guide getLayer] eq $m6} {
          set over M6
          break
        }
        set over other
      }
    }
    if {$over eq "M6"} {
      incr crossing
    } elseif {$over eq "other"} {
      incr other
    }
  }
  utl::info FLW 961 "$name macro column: $crossing nets cross on M6, $other more pass over it on other layers"
}

# congestion map of the die, macros outlined, from this session's route
set die [$block getDieArea]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 360 $::env(REPORTS_DIR)/3_grt_congestion.png

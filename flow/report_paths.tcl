source $::env(PROJECT_ROOT)/flow/setup.tcl
flow_load $::env(RESULTS_DIR)/3_place.odb $::env(PROJECT_ROOT)/flow/constraints/func.sdc
estimate_parasitics -placement

# the worst setup paths of each clock at the slow corner, by unit and logic depth
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach path [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin]} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set cells [lsort -unique $cells]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-8s %8.1f ps %3d cells  %s -> %s" $clock [get_property $path slack] [llength $cells] $start $end]
  }
}

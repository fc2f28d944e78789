# hold misses of a database before its hold repair, by cause, one corner and one mode a session: the
# endpoints below HOLD_CAUSE_MARGIN ps, counted with the delay they lack, and the buffers that repair would
# need at a BUFx2's delay at this corner
source $::env(PROJECT_ROOT)/flow/setup.tcl

set corner $::env(FIGURES_CORNER)
set mode $::env(HOLD_CAUSE_MODE)
set odb $::env(HOLD_CAUSE_ODB)
if {![file exists $odb]} {
  puts "FAIL no database $odb"
  exit 1
}
flow_load $odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
clock_wire_rc
estimate_parasitics -placement

# a BUFx2 with a short wire, the flow's hold buffer
set buffer_delay [dict get {slow 22.0 typical 15.0 fast 12.0} $corner]
set margin $::env(HOLD_CAUSE_MARGIN)

proc start_clock {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return "port"
  }
  set clocks {}
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach name {CLK wclk rclk} {
    set clock_pin [get_pins -quiet $cell/$name]
    if {$clock_pin ne ""} {
      set clocks [get_property $clock_pin clocks]
      break
    }
  }
  return [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "unclocked"}]
}

# the paths' pins and slacks first, since a clock query on a pin drops the path ends found so far
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  lappend ends [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]]
}
set causes {}
foreach entry $ends {
  lassign $entry end start slack
  set end_name [get_full_name $end]
  set end_cell [get_cells -of_objects $end]
  set end_clock [start_clock $end]
  if {[sta::Pin_is_top_level_port $end]} {
    set cause "output ports"
  } elseif {[string match fakeregfile* [get_property $end_cell ref_name]]} {
    set cause "macro inputs"
  } elseif {[get_name $end] eq "SI"} {
    set cause "scan inputs, [start_clock $start] to $end_clock"
  } elseif {[sta::Pin_is_top_level_port $start]} {
    set cause "input ports [lindex [split [get_full_name $start] _] 0] to $end_clock"
  } else {
    set from [start_clock $start]
    if {$from eq $end_clock} {
      set cause "within $end_clock"
    } else {
      set cause "crossing $from to $end_clock"
    }
  }
  set lack [expr {$margin - $slack}]
  dict update causes $cause entry {
    if {![info exists entry]} {
      set entry {0 0.0 0.0 0}
    }
    lassign $entry count worst total buffers
    set entry [list [incr count] [expr {max($worst, $lack)}] [expr {$total + $lack}] \
      [expr {$buffers + int(ceil($lack / $buffer_delay))}]]
  }
}

set report [open $::env(FIGURES_BUILD)/hold_causes_${corner}_$mode.txt w]
set line [format "hold below %s ps on %s, %s corner, %s mode; buffers at %.0f ps each" $margin [file tail $odb] \
  $corner $mode $buffer_delay]
puts $line
puts $report $line
set line [format "%-40s %9s %10s %10s %9s" cause endpoints "worst ps" "total ps" buffers]
puts $line
puts $report $line
foreach entry [lsort -integer -decreasing -index {1 3} [lmap {cause values} $causes {list $cause $values}]] {
  lassign $entry cause values
  lassign $values count worst total buffers
  set line [format "%-40s %9d %10.1f %10.1f %9d" $cause $count $worst $total $buffers]
  puts $line
  puts $report $line
}
close $report

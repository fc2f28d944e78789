# one corner a session: OBJECTS_DIR holds a copy of the flow's settings cut to this corner, because with
# both corners loaded a divided clock's fast latency takes the slow delays up to its divider
source $::env(PROJECT_ROOT)/flow/setup.tcl

set corner $::env(FIGURES_CORNER)
set odb $::env(FIGURES_ODB)
if {![file exists $odb]} {
  puts "FAIL no database $odb"
  exit 1
}
flow_load $odb
set others [dict get {slow {_FF_ _TT_} fast {_SS_ _TT_} typical {_SS_ _FF_}} $corner]
foreach library [get_libs *] {
  if {[llength [lsearch -all -inline -glob [lmap other $others {string match *$other* [get_name $library]}] 1]]} {
    puts "FAIL [get_name $library] is loaded in the $corner session"
    exit 1
  }
}

# port delays stay on ideal clocks, since only paths between registers are measured here
read_sdc $::env(PROJECT_ROOT)/flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics by the stage of the database
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set parasitics "extraction"
  set spef $::env(FIGURES_BUILD)/$corner/figures.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} elseif {[grt::have_routes]} {
  set parasitics "global route"
  estimate_parasitics -global_routing
} else {
  set parasitics "placement, clock wires as the tree builder estimates them"
  clock_wire_rc
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1

# clock arrival at each register clock pin: the late arrival of its active edge less the edge's own time,
# so source latency plus network latency, in ps
proc latency_of {pin transition} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
  if {$path eq "NULL"} {
    return ""
  }
  set clock [lindex [get_property $pin clocks] 0]
  return [expr {1e12 * ([$path arrival] - [$clock time $transition])}]
}

# macro names are kept as the timer prints them, and looked up by the database's escaped name
set macros {}
set macro_cell {}
foreach inst [floorplan_macros] {
  set instance [string map {\\ {}} [$inst getName]]
  lappend macros $instance
  dict set macro_cell $instance [get_cells [$inst getName]]
}

# the dividers, whose outputs become the generated clocks, are no sinks of the tree
set dividers {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
    if {![sta::Pin_is_top_level_port $pin]} {
      lappend dividers [get_full_name [get_cells -of_objects $pin]]
    }
  }
}
set dividers [lsort -unique $dividers]

# registers by clock; the scan lockup latches are timed elements too, though no sinks of the tree
set clock_names {clk_ck clk_dfi clk_fe hclk clk_pt}
set latency {}
set clock_of {}
set edge_of {}
set clock_pin_of {}
set sinks {}
set unclocked {}
foreach clock $clock_names {
  dict set sinks $clock {}
  foreach kind {edge_triggered level_sensitive} {
    foreach transition {rise fall} {
      foreach pin [all_registers -clock_pins -$kind -${transition}_clock $clock] {
        set name [get_full_name $pin]
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {$instance in $macros} continue
        set value [latency_of $pin $transition]
        if {$value eq ""} {
          lappend unclocked $name
          continue
        }
        dict set latency $name $value
        dict set clock_of $name $clock
        dict set edge_of $name $transition
        dict set clock_pin_of $instance $name
        if {$kind eq "edge_triggered" && $instance ni $dividers} {
          dict lappend sinks $clock $name
        }
      }
    }
  }
}

# macro clock pins, each on the clock that reaches it
foreach instance $macros {
  foreach port {wclk rclk} {
    set pin [lindex [get_pins -of_objects [dict get $macro_cell $instance] -filter "name == $port"] 0]
    set value [latency_of $pin rise]
    if {$value eq ""} {
      lappend unclocked $instance/$port
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict set latency $instance/$port $value
    dict set clock_of $instance/$port $clock
    dict set edge_of $instance/$port rise
    # a macro's clock pin is a sink of its domain's tree and counts in its insertion delay and skew
    if {[dict exists $sinks $clock]} {
      dict lappend sinks $clock $instance/$port
    }
  }
}

proc is_macro {instance} {
  return [expr {$instance in $::macros}]
}

# the clock pin behind a register or macro pin: a macro's write pins belong to wclk, the rest to rclk
proc element_clock_pin {pin} {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[is_macro $instance]} {
    set port [get_name $pin]
    return $instance/[expr {[string match w* $port] ? "wclk" : "rclk"}]
  }
  if {[dict exists $::clock_pin_of $instance]} {
    return [dict get $::clock_pin_of $instance]
  }
  return ""
}

proc element_clock {clock_pin} {
  return [dict get $::clock_of $clock_pin]
}

# every register and macro path from clock launch to clock capture: one record an endpoint, with its worst
# slack and the clock pins of every launching element in its fan-in
proc crossing_paths {launch capture side} {
  set records {}
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if {[sta::Pin_is_top_level_port $endpoint] || [sta::Pin_is_top_level_port [get_property $end startpoint]]} continue
    set capture_pin [element_clock_pin $endpoint]
    if {$capture_pin eq ""} continue
    set launch_pins {}
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[sta::Pin_is_top_level_port $start]} continue
      set launch_pin [element_clock_pin $start]
      if {$launch_pin ne "" && [element_clock $launch_pin] eq $launch} {
        lappend launch_pins $launch_pin
      }
    }
    set launch_pins [lsort -unique $launch_pins]
    if {![llength $launch_pins]} {
      error "no $launch element found behind [get_full_name $endpoint]"
    }
    lappend records [list [get_full_name $endpoint] $capture_pin [get_property $end slack] $launch_pins $end]
  }
  return $records
}

proc statistics {values} {
  set sum [tcl::mathop::+ 0.0 {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

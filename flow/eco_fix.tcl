# hold ECO on the routed database: hold buffers at the endpoints that the one-corner sessions of
# eco_find.tcl list, where the slow corner's setup leaves room, then an incremental route and fill; reads
# ECO_IN and the lists in ECO_LISTS, writes ECO_OUT
source $::env(PROJECT_ROOT)/flow/setup.tcl
flow_load $::env(ECO_IN) $::env(ECO_SDC)
source $::env(PROJECT_ROOT)/flow/final_pre.tcl
set block [ord::get_db_block]
set locked {}

# a pin by its full name: brackets in the instance's name are taken as they are, and a bus pin's index as
# an index (a macro's raddr_in[3])
proc pin_of {name} {
  set slash [string last / $name]
  set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  set pin [get_pins -quiet "$inst/[string range $name [expr {$slash + 1}] end]"]
  if {$pin eq ""} {
    utl::error FLW 994 "pin $name not found"
  }
  return $pin
}

# the delay each endpoint lacks at each corner, the larger of the modes
array set need {}
foreach list $::env(ECO_LISTS) {
  set in [open $list]
  while {[gets $in line] >= 0} {
    lassign $line pin lack corner mode
    set key "$pin $corner"
    if {![info exists need($key)] || $need($key) < $lack} {
      set need($key) $lack
    }
  }
  close $in
}
set pins [lsort -unique [lmap key [array names need] {lindex $key 0}]]
utl::info FLW 990 "[llength $pins] hold endpoints to mend"

# a BUFx2 adds about 12 ps at the fast corner and 22 ps at the slow one; enough buffers for the worse corner
set delay(fast) 12.0
set delay(typical) 16.0
set delay(slow) 22.0
# parasitics from the find sessions' SPEF: an extraction in this session would drop the router's patches,
# and the detailed route would then start again from nothing (run 10's try: 1.5 million violations)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set plan {}
set skipped 0
foreach pin $pins {
  set count 1
  foreach corner {fast typical slow} {
    set key "$pin $corner"
    if {[info exists need($key)]} {
      set count [expr {max($count, int(ceil($need($key) / $delay($corner))))}]
    }
  }
  set setup [get_property [lindex [find_timing_paths -to [pin_of $pin] -path_delay max -corner slow] 0] slack]
  if {$setup ne "" && $setup < $count * $delay(slow) + 10.0} {
    utl::warn FLW 991 [format "%s: %d buffers needed, setup slack %.1f ps at the slow corner too small" $pin $count $setup]
    incr skipped
    continue
  }
  lappend plan [list $pin $count]
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
# as at the global-route stage (flow/grt_pre.tcl)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# setup first, by sizing alone with the extracted slow corner: buffering rebuilds a net's tree from the
# global routes, which a routed database no longer holds for every net (RSZ-0074 on run 10's database)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -verbose

# after the sizing, which times with the find sessions' parasitics and so must see no new net: a clock
# driver whose clock pins exceed the slew bar at the typical corner gets a twin of its own master,
# which takes the half of its loads on the far side of the median along their longer spread; the twin is
# placed at those loads' centre and legalized with the other new cells, and the driver's input nets gain
# it as a load; the twins' latency is close to the driver's, since each drives half the load over a
# shorter net
set clock_drivers {}
foreach list $::env(ECO_CLOCK_LISTS) {
  set in [open $list]
  while {[gets $in line] >= 0} {
    dict set clock_drivers [lindex [split $line] 0] 1
  }
  close $in
}
set split_nets {}
set twins 0
foreach name [dict keys $clock_drivers] {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    utl::error FLW 981 "clock driver $name not found"
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    utl::warn FLW 982 "clock net [$net getName] reaches a port and is not split"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  # the half farther from the driver moves
  lassign [$driver getLocation] dx dy
  set half [expr {[llength $loads] / 2}]
  set low [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  set d [expr {$axis == 1 ? $dx : $dy}]
  if {abs([lindex $low 0 $axis] - $d) > abs([lindex $high end $axis] - $d)} {
    set moved $low
  } else {
    set moved $high
  }
  set twin_name eco_clock_twin_$twins
  set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
  set cx [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved]))}]
  $twin setLocation $cx $cy
  $twin setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$iterm eq $output || $input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $input_net
    dict set split_nets [$input_net getName] $input_net
  }
  set twin_net [odb::dbNet_create $block ${twin_name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  dict set split_nets [$net getName] $net
  dict set split_nets [$twin_net getName] $twin_net
  incr twins
}
utl::info FLW 983 "$twins clock drivers given a twin for the slew at the typical corner"

set index 0
foreach entry $plan {
  lassign $entry pin count
  set sta_pin [pin_of $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins $sta_pin -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
    incr index
  }
}
utl::info FLW 992 "$index hold buffers at [llength $plan] endpoints, $skipped endpoints left for lack of setup slack"

# only new, resized and repair-moved cells are legalized; the rest stay put
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
# new and changed cells keep a site free on each side: in run 10's try a new buffer abutting an untouched
# register took its scan-enable pin's only access point (DRT-1231 after 45 minutes of routing)
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement -max_displacement {1000 200}
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict merge $nets $split_nets]
# the cells that an earlier attempt of this session found a pin without access point on (DRT-1231), listed in
# ECO_FREE: their nets are routed again too
set freed_cells 0
if {[file exists $::env(ECO_FREE)]} {
  set in [open $::env(ECO_FREE)]
  foreach name [split [string trim [read $in]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 997 "ECO: no instance $name of $::env(ECO_FREE)"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
    incr freed_cells
  }
  close $in
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 993 "[llength $changed] cells new, resized or moved, $freed_cells cells of earlier attempts freed; [dict size $nets] nets rerouted"
global_route -end_incremental

# at most eight passes, as the main route is capped too; what is left stands in the DRC report; a pin that
# the router finds no access to (DRT-1231, on an untouched register beside a new buffer in runs 10 and 12)
# ends the session with its cell added to ECO_FREE, and make starts the session again, which then routes
# that cell's nets too: run 12's retry within one session routed on the failed attempt's wires and ended
# with 1,338 violations; the router's messages are kept in a file of their own, since the error it raises
# names only its number
set route_log $::env(LOG_DIR)/5_4_eco_route.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 8 -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set in [open $route_log]
  set text [read $in]
  close $in
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    utl::error FLW 996 "ECO route failed: $message"
  }
  set out [open $::env(ECO_FREE) a]
  puts $out $inst_name
  close $out
  utl::error FLW 999 "ECO route: no access to $inst_name/$pin_name; its cell is added to $::env(ECO_FREE) for the next attempt"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)

# clock twins after the ECO's last round: each register clock pin in ECO_TWIN_LIST moves to a twin of its
# driver placed beside it, which also takes every load of that net nearer to it than to the driver; only the
# twins are legalized and only their nets rerouted, with no timing in the session; reads ECO_IN, writes ECO_OUT
source $::env(PROJECT_ROOT)/flow/setup.tcl
flow_load $::env(ECO_IN) $::env(ECO_SDC)
source $::env(PROJECT_ROOT)/flow/final_pre.tcl
set block [ord::get_db_block]

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
# as at the global-route stage (flow/grt_pre.tcl)
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# listed pins
set pins {}
set in [open $::env(ECO_TWIN_LIST)]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend pins [lindex [split $line] 0]
}
close $in

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set nets {}
set twins {}
foreach pin $pins {
  set slash [string last / $pin]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 998 "clock twin: no instance $inst_name"
  }
  set sink [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [$sink getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    utl::error FLW 998 "clock twin: $pin is not on a clock net"
  }
  set output ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    utl::error FLW 998 "clock twin: the net of $pin has no driving cell"
  }
  set driver [$output getInst]
  set here [centre $sink]
  set there [centre $output]
  set moved {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set at [centre $iterm]
    if {$iterm eq $sink || [distance $at $here] < [distance $at $there]} {
      lappend moved $iterm
    }
  }

  # the twin copies the driver's inputs, enable and test pins included
  set name eco_twin_[llength $twins]
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$iterm eq $output || $input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $input_net
    dict set nets [$input_net getName] $input_net
  }
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  dict set nets [$net getName] $net
  dict set nets [$twin_net getName] $twin_net
  lappend twins $twin
  utl::info FLW 984 [format "clock twin %s of %s (%s) for %s, %d of %d loads moved, %.1f um from the driver" \
    $name [$driver getName] [[$driver getMaster] getName] $pin [llength $moved] \
    [expr {[llength [$net getITerms]] + [llength $moved] - 1}] [expr {[distance $here $there] / 1000.0}]]
}

# the twins alone are legalized, with a free site on each side as the ECO's new cells have
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $twins $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach twin $twins {
  dpl::set_padding_inst $twin 1 1
}
detailed_placement -max_displacement {1000 200}
foreach twin $twins {
  dpl::set_padding_inst $twin 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# cells that an earlier attempt found a pin without access point on (DRT-1231): their nets are routed again too
if {[file exists $::env(ECO_FREE)]} {
  set in [open $::env(ECO_FREE)]
  foreach inst_name [split [string trim [read $in]] \n] {
    if {$inst_name eq ""} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 997 "ECO: no instance $inst_name of $::env(ECO_FREE)"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $in
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 993 "[llength $twins] clock twins; [dict size $nets] nets rerouted"
global_route -end_incremental -allow_congestion

set route_log $::env(LOG_DIR)/5_4_eco_twins_route.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_twins_drc.rpt -droute_end_iter 8 -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set in [open $route_log]
  set text [read $in]
  close $in
  set named [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $text]
  if {![llength $named]} {
    utl::error FLW 996 "ECO route failed: $message"
  }
  set cells [lsort -unique [lmap {whole inst_name} $named {set inst_name}]]
  set out [open $::env(ECO_FREE) a]
  foreach inst_name $cells {
    puts $out $inst_name
  }
  close $out
  utl::error FLW 999 "ECO route: no access to pins of [join $cells {, }]; the cells are added to $::env(ECO_FREE) for the next attempt"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)

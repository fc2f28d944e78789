source $::env(PROJECT_ROOT)/flow/setup.tcl
set block [ord::get_db_block]

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {BUFx*} $master] || [string match {INVx*} $master] || [string match {CKINV*} $master]}]
}

# nets of a built tree below a net, each with its depth and whether it drives sinks rather than buffers; a
# clock gate ends a branch
proc tree_nets {net {depth 0}} {
  set nets {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        incr buffers
        lappend nets {*}[tree_nets [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [linsert $nets 0 [list $net $depth [expr {$buffers == 0}]]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the shortest distance from a point to a pin of a net
proc net_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# the net of a tree nearest to a pin, among those that drive leaf buffers (one buffer early) or that are
# leaves, with one pin a net where one can be had
proc nearest_tree_net {root iterm kind} {
  set nets [tree_nets $root]
  set leaf_drivers {}
  foreach entry $nets {
    lassign $entry net depth leaf
    if {$leaf} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            dict set leaf_drivers [[$input getNet] getName] 1
          }
        }
      }
    }
  }
  # the nets one level further up, which drive the buffers of the early nets
  set upper {}
  foreach entry $nets {
    lassign $entry net depth leaf
    if {![dict exists $leaf_drivers [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          dict set upper [[$input getNet] getName] 1
        }
      }
    }
  }
  lassign [iterm_center $iterm] px py
  set best ""
  set best_cost 0
  foreach entry $nets {
    lassign $entry net depth leaf
    if {$kind eq "early" && ![dict exists $leaf_drivers [$net getName]]} continue
    if {$kind eq "upper" && ![dict exists $upper [$net getName]]} continue
    if {$kind eq "leaf" && !$leaf} continue
    set name [$net getName]
    set shared [expr {[info exists ::taken($name)] ? $::taken($name) : 0}]
    set cost [expr {[net_distance $net $px $py] + [dbu 20.0] * $shared}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 954 "no $kind net of [$root getName] found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  incr ::taken([$best getName])
  return $best
}

# the divider registers and the muxes' clk_ck inputs back on the port's net, ahead of the tree, so that in
# scan mode the other trees start about where the divided clocks do; the pass-through mux, 120 um from the
# pin, is fed by a buffer of its own below (run 8 had it on a leaf of the clk_ck tree, which put the
# pass-through registers about 165 ps after the others in scan mode)
set port_net [[$block findBTerm clk_ck] getNet]
foreach entry $::cts_detached {
  lassign $entry name term net
  if {$net ne "clk_ck"} continue
  [[$block findInst $name] findITerm $term] connect $port_net
}

# the tree builder's clones of a mux, made while its clk_ck input was off, take that input as the mux does
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {clone*u_clkgen.u_*_mux.u_cell} $name]} continue
  set iterm [$inst findITerm A1]
  if {[$iterm getNet] ne "NULL"} continue
  $iterm connect $port_net
}

# clk_fe's gated branches: the tree builder gives each clock gate a subtree of two to four levels and pads the
# free branch with delay buffers to match, which put clk_fe 145 to 190 ps after clk_ck in run 10; here the
# padding goes, and each gate (cloned before the tree, flow/cts_pre.tcl) drives its registers directly, so
# that they come one gate delay after the gate's clock pin, about where the free registers are
proc bypass_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc gated_subtree {net} {
  set sinks {}
  set cells {}
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lappend cells $inst
      } elseif {[is_tree_cell $inst]} {
        lappend cells $inst
        set out [[$inst findITerm Y] getNet]
        lappend nets $out
        lappend pending $out
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $cells $nets]
}

set padding 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_clk_fe [$inst getName]]} {
    bypass_buffer $inst
    incr padding
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *clk_fe* [[[$inst findITerm CLK] getNet] getName]]} {
    lappend gates $inst
  }
}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  lassign [gated_subtree $gclk] sinks cells nets
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach iterm $sinks {
    $iterm connect $gclk
  }
  $gate swapMaster $gate_master
}
utl::info FLW 958 "clk_fe: $padding delay buffers taken out, [llength $gates] clock gates driving their registers"

# each macro clock pin behind a buffer of its own, fed from the nearest net of its clock's register tree
# that drives leaf buffers, so that the macro is clocked about when the registers around it are; the buffer
# stands at that net's nearest pin and drives the wire to the macro, since a read clock's net can lie 60 um
# away, and run 8 had the buffer beside the macro, which loaded the tree net with the wire and clocked the
# read ports 33 to 148 ps after their registers at the fast corner
proc nearest_pin_location {net x y} {
  set best ""
  set best_distance -1
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $ix $iy]
      set best_distance $distance
    }
  }
  return $best
}
array unset ::taken
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach entry $::cts_detached {
  lassign $entry name term net
  if {$net eq "clk_ck"} continue
  set inst [$block findInst $name]
  set iterm [$inst findITerm $term]
  lassign [iterm_center $iterm] px py
  # the read clocks' pins lie 30 to 80 um from the nearest early net of clk_dfi, whose tree is sparse over the
  # write buffer: they are fed from a net one level further up, through a buffer there and a second one
  # beside the macro, which keeps their slew down and their arrival near that of their registers
  if {$term eq "rclk"} {
    set target [nearest_tree_net [$block findNet $net] $iterm upper]
    set stages 2
  } else {
    set target [nearest_tree_net [$block findNet $net] $iterm early]
    set stages 1
  }
  set distance [net_distance $target $px $py]
  set feed $target
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_${count}_$stage"]
    set leaf [odb::dbNet_create $block "macro_clock_${count}_${stage}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    if {$stage == 0} {
      $buffer setLocation {*}[nearest_pin_location $target $px $py]
    } else {
      $buffer setLocation $px $py
    }
    $buffer setPlacementStatus PLACED
    set feed $leaf
  }
  $iterm connect $feed
  utl::info FLW 955 [format "%s/%s behind macro_clock_%d (%d buffers) on %s, %.1f um from its nearest pin" $name \
    $term $count $stages [$target getName] [microns $distance]]
  incr count
}

# the port and the two bypass muxes drive their trees through a strong buffer of their own, so that the
# dividers see a sharp clk_ck edge and the muxes drive no long wire; these are added after the tree, which
# the tree builder would otherwise leave unbuilt behind a buffer
set root_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach {driver_name net_name keep} [list PIN clk_ck {u_clkgen.*_div$* *u_clkgen.u_*_mux.u_cell} \
    u_clkgen.u_dfi_mux.u_cell clk_dfi {} u_clkgen.u_fe_mux.u_cell clk_fe {}] {
  if {$driver_name eq "PIN"} {
    set net [[$block findBTerm clk_ck] getNet]
    set pin_box [[lindex [[$block findBTerm clk_ck] getBPins] 0] getBBox]
    set location [list [expr {[[$block getCoreArea] xMin]}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  } else {
    set net [[[$block findInst $driver_name] findITerm Y] getNet]
    set location [[$block findInst $driver_name] getLocation]
  }
  set buffer [odb::dbInst_create $block $root_buffer "${net_name}_tree_root"]
  set tree [odb::dbNet_create $block "${net_name}_tree_root_net"]
  $tree setSigType CLOCK
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set load_name [[$load getInst] getName]
    set stays 0
    foreach pattern $keep {
      if {[string match $pattern $load_name]} {
        set stays 1
      }
    }
    if {!$stays} {
      $load disconnect
      $load connect $tree
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# the dividers and the bypass muxes' clk_ck inputs behind a root buffer of their own at the pin, so that
# no register hangs on the port's net
set port_net [[$block findBTerm clk_ck] getNet]
set pin_box [[lindex [[$block findBTerm clk_ck] getBPins] 0] getBBox]
set pin_location [list [[$block getCoreArea] xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set divider_root [odb::dbInst_create $block $root_buffer clk_ck_divider_root]
set divider_net [odb::dbNet_create $block clk_ck_divider_root_net]
$divider_net setSigType CLOCK
foreach load [$port_net getITerms] {
  set load_name [[$load getInst] getName]
  if {[$load isInputSignal] && $load_name ni {clk_ck_divider_root clk_ck_tree_root} && ![string match *u_pt_mux.u_cell $load_name]} {
    $load disconnect
    $load connect $divider_net
  }
}
[$divider_root findITerm A] connect $port_net
[$divider_root findITerm Y] connect $divider_net
$divider_root setLocation {*}$pin_location
$divider_root setPlacementStatus PLACED

# target latencies: clk_ck later by CLOCK_CK_STAGES buffers after its root, so that it meets clk_fe at the
# crossings; hclk and clk_pt later by CLOCK_HCLK_DELAYS and CLOCK_PT_DELAYS delay cells after their muxes,
# since in shift mode their trees take clk_ck and their port registers are timed against the mean of all
# registers, about 320 ps at the slow corner (run 10's hclk, 150 ps ahead of the mean, broke hold on the AHB
# outputs); in functional mode both clocks' ports follow their own trees, so the delay costs nothing there
proc delay_stages {driver_iterm count master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set location [[$driver_iterm getInst] getLocation]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$driver_iterm getNet]
    set buffer [odb::dbInst_create $block $master "${name}_$stage"]
    set out [odb::dbNet_create $block "${name}_${stage}_net"]
    $out setSigType CLOCK
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $out
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set driver_iterm [$buffer findITerm Y]
  }
}
delay_stages [[$block findInst clk_ck_tree_root] findITerm Y] $::env(CLOCK_CK_STAGES) BUFx12f_ASAP7_75t_L clk_ck_latency
# the tree builder clones a mux that drives a long net, and each clone gets the delay of its own
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {mux stages label} [list u_hclk_mux $::env(CLOCK_HCLK_DELAYS) hclk u_pt_mux $::env(CLOCK_PT_DELAYS) clk_pt] {
    if {[string match *u_clkgen.${mux}.u_cell $name]} {
      delay_stages [$inst findITerm Y] $stages HB4xp67_ASAP7_75t_L ${label}_latency[incr count]
    }
  }
}

# the pass-through mux's clk_ck input through a buffer at the pin, so that neither the port's net nor the
# clk_ck tree's root carries the long wire to it
set port_net [[$block findBTerm clk_ck] getNet]
set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_ck_pt_feed]
set feed_net [odb::dbNet_create $block clk_ck_pt_feed_net]
$feed_net setSigType CLOCK
foreach load [$port_net getITerms] {
  if {[$load isInputSignal] && [string match {*u_clkgen.u_pt_mux.u_cell} [[$load getInst] getName]]} {
    $load disconnect
    $load connect $feed_net
  }
}
[$feed findITerm A] connect $port_net
[$feed findITerm Y] connect $feed_net
set pin_box [[lindex [[$block findBTerm clk_ck] getBPins] 0] getBBox]
$feed setLocation [[$block getCoreArea] xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$feed setPlacementStatus PLACED

detailed_placement
global_connect

source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

# the constraints again, now that port budgets can follow the tree; the flow leaves scan_en free so that
# the shift paths get hold repair under the functional clocks
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/func.sdc
# scan_en is held at 0 in the functional mode's sign-off; here it is freed to time the scan paths as well
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the macro clock feeds moved by arrival: each feed's first buffer goes to the tree net whose arrival, with
# the feed's own delay and about 0.3 ps a micron of wire, lands nearest to 12 ps ahead of the mean arrival of
# the registers that the macro's pins talk to (the specification lets a macro be up to 30 ps early), among
# nets within 100 um; the nearest-net choice alone left the macros 72 ps early to 28 ps late
proc pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {$value eq "" || $value eq "INF" ? "" : $value}]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

proc related_mean {inst port} {
  set prefix [string index $port 0]
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set name [get_name $pin]
    if {$name eq $port || ![string match $prefix* $name]} continue
    if {[get_property $pin direction] eq "input"} {
      set found [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set found [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach other $found {
      if {[sta::Pin_is_top_level_port $other]} continue
      set clock [get_pins -quiet [get_full_name [get_cells -of_objects $other]]/CLK]
      if {$clock ne ""} {
        set arrival [pin_arrival $clock]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set lead 12.0
set wire_delay 0.3
set count 0
foreach entry $::cts_detached {
  lassign $entry name term net
  if {$net eq "clk_ck"} continue
  set inst [$block findInst $name]
  set iterm [$inst findITerm $term]
  set first [$block findInst "macro_clock_${count}_0"]
  incr count
  set target [expr {[related_mean $inst $term] - $lead}]
  set feed [[$first findITerm A] getNet]
  lassign [iterm_center $iterm] px py
  set arrival [pin_arrival [get_pins [$inst getName]/$term]]
  set own [expr {$arrival - [driver_arrival $feed]}]
  set own_distance [microns [net_distance $feed $px $py]]
  set best $feed
  set best_error [expr {abs($arrival - $target)}]
  foreach branch [tree_nets [$block findNet $net]] {
    set candidate [lindex $branch 0]
    if {[string match macro_clock_* [$candidate getName]]} continue
    set distance [microns [net_distance $candidate $px $py]]
    if {$distance > 100.0} continue
    set start [driver_arrival $candidate]
    if {$start eq ""} continue
    set predicted [expr {$start + $own + $wire_delay * ($distance - $own_distance)}]
    if {abs($predicted - $target) + 5.0 < $best_error} {
      set best $candidate
      set best_error [expr {abs($predicted - $target)}]
    }
  }
  if {$best ne $feed} {
    [$first findITerm A] disconnect
    [$first findITerm A] connect $best
    $first setLocation {*}[nearest_pin_location $best $px $py]
  }
  utl::info FLW 956 [format "%s/%s: %.1f ps against a target of %.1f, fed from %s" $name $term $arrival $target \
    [$best getName]]
}
detailed_placement
estimate_parasitics -placement

# the trees as built, before any repair, for the clock figures
write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc
if {[info exists ::env(CTS_TREE_ONLY)]} {
  return
}

foreach clock {clk_ck clk_dfi clk_fe hclk clk_pt} {
  report_clock_latency -clock $clock
}

# setup only: hold is repaired one corner at a time by cts_hold.tcl
repair_timing_helper -setup
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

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
  lassign [iterm_center $iterm] px py
  set best ""
  set best_cost 0
  foreach entry $nets {
    lassign $entry net depth leaf
    if {$kind eq "early" && ![dict exists $leaf_drivers [$net getName]]} continue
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
  set target [nearest_tree_net [$block findNet $net] $iterm early]
  lassign [iterm_center $iterm] px py
  set distance [net_distance $target $px $py]
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_$count"]
  set leaf [odb::dbNet_create $block "macro_clock_${count}_net"]
  [$buffer findITerm A] connect $target
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $leaf setSigType CLOCK
  $buffer setLocation {*}[nearest_pin_location $target $px $py]
  $buffer setPlacementStatus PLACED
  incr count
  utl::info FLW 955 [format "%s/%s behind macro_clock_%d on %s, %.1f um from its nearest pin" $name $term \
    [expr {$count - 1}] [$target getName] [microns $distance]]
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

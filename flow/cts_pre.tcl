source $::env(PROJECT_ROOT)/flow/setup.tcl

clock_wire_rc

set block [ord::get_db_block]
set core [$block getCoreArea]

proc clkgen_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "clock generator cell $name not found"
  }
  return $inst
}

# the cells on a divider's own loop and on its way to the mux: what its QN drives and what drives its D
proc divider_cone {divider} {
  set cone {}
  foreach term {QN D} {
    set net [[$divider findITerm $term] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst ne $divider && ![[$inst getMaster] isBlock] && ![string match {SDF*} $master]
          && ![string match {DFF*} $master] && ![string match {DLL*} $master] && ![string match {ICG*} $master]} {
        lappend cone $inst
      }
    }
  }
  return [lsort -unique $cone]
}

# dividers at the clk_ck entry: the divider registers, their loops and the bypass muxes of clk_dfi and
# clk_fe move beside the clk_ck pin on the west edge, so that the divided trees start about three gate
# delays after the port
set pin_box [[lindex [[$block findBTerm clk_ck] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x [expr {[$core xMin] + [dbu 1.0]}]
set cells {}
foreach divider {dfi_div fe_div} mux {u_dfi_mux u_fe_mux} {
  set flop [clkgen_inst "u_clkgen.${divider}\$_SDFF_PP0_"]
  lappend cells $flop {*}[divider_cone $flop] [clkgen_inst u_clkgen.$mux.u_cell] [clkgen_inst u_clkgen.$mux.u_select_inv]
}
set offset [dbu -3.0]
foreach inst [lsort -unique $cells] {
  $inst setLocation $x [expr {$pin_y + $offset}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [dbu 0.5]}]
}
utl::info FLW 951 "[llength [lsort -unique $cells]] divider and mux cells moved beside the clk_ck pin"

# the bypass muxes drive the tree roots, and the inverters after the dividers' QN drive the muxes: the
# kit's stronger sizes of both
foreach name {u_dfi_mux u_fe_mux u_hclk_mux u_pt_mux} {
  [clkgen_inst u_clkgen.$name.u_cell] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
}
# each mux's divided input comes from an inverter of its own beside it, since the inverter after QN also
# drives the dividers' loops and the phase logic, whose wire cost clk_dfi and clk_fe about 30 ps in run 8
foreach mux {u_dfi_mux u_fe_mux} {
  set mux_cell [clkgen_inst u_clkgen.$mux.u_cell]
  set b1 [$mux_cell findITerm B1]
  set driver [[$b1 getNet] getFirstOutput]
  set inst [$driver getInst]
  if {![string match INVx* [[$inst getMaster] getName]]} {
    utl::error FLW 957 "[$mux_cell getName]/B1 is not driven by an inverter"
  }
  set clock_inv [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_L] u_clkgen.${mux}_clock_inv]
  set clock_net [odb::dbNet_create $block u_clkgen.${mux}_clock_in]
  [$clock_inv findITerm A] connect [[$inst findITerm A] getNet]
  [$clock_inv findITerm Y] connect $clock_net
  $b1 disconnect
  $b1 connect $clock_net
  $clock_inv setLocation {*}[$mux_cell getLocation]
  $clock_inv setPlacementStatus PLACED
}
# the dividers' QN drive the muxes: the scan flop's strongest size, with their scan-out loads behind a
# buffer of their own, since the next flop of the chain may lie far away
foreach divider {dfi_div fe_div} {
  set flop [clkgen_inst "u_clkgen.${divider}\$_SDFF_PP0_"]
  $flop swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
  set qn [[$flop findITerm QN] getNet]
  set far {}
  foreach iterm [$qn getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${divider}_scan_out]
    set net [odb::dbNet_create $block ${divider}_scan_out_net]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $qn
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# clk_fe's clock gates cloned, one for about every CLOCK_GATE_SINKS registers, so that after the tree each
# gate can drive its registers without a subtree (flow/cts_post.tcl); the registers of one gate lie as far
# apart as 60 um, so they are grouped by nearest centre (starting from halves of their spread), which gives a
# few outlying registers a gate of their own, and each gate stands at its group's centre
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_halves {iterms count {axis 0}} {
  if {$count <= 1} {
    return [list $iterms]
  }
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [iterm_center $iterm] $axis] $iterm}]]
  set first [expr {$count / 2}]
  set split [expr {[llength $sorted] * $first / $count}]
  set other [expr {1 - $axis}]
  return [concat [iterm_halves [lmap pair [lrange $sorted 0 [expr {$split - 1}]] {lindex $pair 1}] $first $other] \
    [iterm_halves [lmap pair [lrange $sorted $split end] {lindex $pair 1}] [expr {$count - $first}] $other]]
}

proc group_center {group} {
  set x 0
  set y 0
  foreach iterm $group {
    lassign [iterm_center $iterm] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc iterm_groups {iterms count} {
  set groups [iterm_halves $iterms $count]
  for {set round 0} {$round < 10} {incr round} {
    set centers [lmap group $groups {group_center $group}]
    set groups [lmap center $centers {list}]
    foreach iterm $iterms {
      lassign [iterm_center $iterm] x y
      set best 0
      set best_distance -1
      set index 0
      foreach center $centers {
        set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $iterm]]
    }
    set groups [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
  }
  # a group that the dense middle of the front end made much larger than the rest is halved again
  set limit [expr {$::env(CLOCK_GATE_SINKS) * 3 / 2}]
  set result {}
  foreach group $groups {
    lappend result {*}[iterm_halves $group [expr {int(ceil(double([llength $group]) / $limit))}]]
  }
  return $result
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] eq "clk_fe"} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gclk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [iterm_groups $sinks [expr {int(ceil(double([llength $sinks]) / $::env(CLOCK_GATE_SINKS)))}]]
  $gate setLocation {*}[group_center [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$clones"]
    set net [odb::dbNet_create $block "[$gate getName]_clone${clones}_gclk"]
    $net setSigType CLOCK
    foreach term {CLK ENA SE} {
      [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[group_center $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 959 "clk_fe: [llength $gates] clock gates, $clones clones"

detailed_placement
global_connect

# legalized, the cells at the pin are locked: the tree builder otherwise moves each bypass mux towards its
# tree's sinks, which in run 8 left the clk_fe mux 100 um from its divider, on a wire that an INVx3 drove
foreach inst [concat [lsort -unique $cells] [list [clkgen_inst u_clkgen.u_dfi_mux_clock_inv] \
    [clkgen_inst u_clkgen.u_fe_mux_clock_inv]]] {
  $inst setPlacementStatus LOCKED
}

# pins taken off the clock nets while the trees are built, and put back by cts_post.tcl: the divider
# registers and the muxes' clk_ck inputs go on the port's net ahead of the tree (the pass-through mux, far
# from the pin, on a leaf of the tree); the macros' clock pins go on the register tree of their
# own clock, so that the tree builder doesn't give them a macro tree of their own
set ::cts_detached {}
set clk_ck_net [[$block findBTerm clk_ck] getNet]
foreach iterm [$clk_ck_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  # the placer's clones of a mux count as muxes
  if {[string match {u_clkgen.*_div$*} $name] || [string match {*u_clkgen.u_*_mux.u_cell} $name]} {
    lappend ::cts_detached [list $name [[$iterm getMTerm] getName] clk_ck]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term {wclk rclk} {
    set iterm [$inst findITerm $term]
    lappend ::cts_detached [list [$inst getName] $term [[$iterm getNet] getName]]
  }
}
foreach entry $::cts_detached {
  lassign $entry name term net
  [[$block findInst $name] findITerm $term] disconnect
}
utl::info FLW 952 "[llength $::cts_detached] clock pins taken off their nets for the tree"
if {[llength $::cts_detached] < 26} {
  utl::error FLW 953 "at least 26 clock pins expected off the trees (2 dividers, 4 mux inputs, 20 macro pins)"
}

# the lockup latches' output nets share their instances' names, which a Verilog netlist can't hold
foreach net [$block getNets] {
  if {[string match scan_lockup_* [$net getName]] && [$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_q"
  }
}

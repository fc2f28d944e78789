source $::env(PROJECT_ROOT)/flow/setup.tcl

# stitch the scan flops into 16 chains by clock tree and then by location: chains 0 to 13 hold the clk_ck
# family with a lockup latch where a chain passes from one tree to the next, chain 14 the hclk registers
# and chain 15 the pass-through, so that no chain joins clocks that are asynchronous in functional mode
set block [ord::get_db_block]
set strip [dbu 10.0]
set groups {
  {clk_ck clk_dfi clk_fe} 0 14
  {hclk} 14 1
  {clk_pt} 15 1
}

# registers of each tree, and the scan flops of each group ordered in 10 um strips, up and down in turn
set ::tree_of {}
set ordered {}
foreach {trees first_chain chains} $groups {
  set flops {}
  foreach tree $trees {
    set members {}
    foreach cell [all_registers -clock $tree -cells] {
      set inst [sta::sta_to_db_inst $cell]
      dict lappend ::tree_of [$inst getName] $tree
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set column [expr {$x / $strip}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend members [list $column $along $inst $tree]
    }
    foreach member [lsort -integer -index 1 [lsort -integer -index 0 $members]] {
      lappend flops $member
    }
  }
  lappend ordered $flops
}

# a register reached from an asynchronous clock or from rst_n is a crossing's first stage, and must not end
# a chain or feed a lockup latch
proc tree_of {cell} {
  set name [[sta::sta_to_db_inst $cell] getName]
  return [expr {[dict exists $::tree_of $name] ? [dict get $::tree_of $name] : {}}]
}

set receivers {}
foreach endpoint [get_fanout -from [get_ports rst_n] -endpoints_only -flat] {
  dict set receivers [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getName] 1
}
foreach tree {hclk clk_pt} {
  foreach cell [all_registers -clock $tree -cells] {
    foreach endpoint [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
      if {[sta::Pin_is_top_level_port $endpoint]} continue
      set other [get_cells -of_objects $endpoint]
      set clocks [tree_of $other]
      if {[llength $clocks] && $tree ni $clocks} {
        dict set receivers [[sta::sta_to_db_inst $other] getName] 1
      }
    }
    set data [get_pins -of_objects $cell -filter "direction == input && name != CLK"]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[sta::Pin_is_top_level_port $start]} continue
      set clocks [tree_of [get_cells -of_objects $start]]
      if {[llength $clocks] && $tree ni $clocks} {
        dict set receivers [[sta::sta_to_db_inst $cell] getName] 1
      }
    }
  }
}
utl::info FLW 930 "[dict size $receivers] registers take an asynchronous input"

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# scan_out is tied low in the RTL: its tie cell goes, and the port takes the chain's last QN
proc free_output {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set latches 0
set total 0
foreach {trees first_chain chains} $groups flops $ordered {
  set count [llength $flops]
  incr total $count

  # chain ends and tree changes, moved back past any crossing receiver
  set last_of {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend last_of [expr {($count * ($chain + 1) + $chains - 1) / $chains - 1}]
  }
  set ends $last_of
  for {set index 0} {$index < $count - 1} {incr index} {
    if {[lindex $flops $index 3] ne [lindex $flops [expr {$index + 1}] 3]} {
      lappend ends $index
    }
  }
  foreach index $ends {
    set earlier $index
    while {$earlier > 0 && [dict exists $receivers [[lindex $flops $earlier 2] getName]]} {
      incr earlier -1
    }
    if {$earlier != $index} {
      set moved [lindex $flops $earlier]
      lset flops $earlier [lindex $flops $index]
      lset flops $index $moved
    }
  }

  set first 0
  for {set offset 0} {$offset < $chains} {incr offset} {
    set chain [expr {$first_chain + $offset}]
    set last [lindex $last_of $offset]
    set previous [port_net "scan_in\[$chain\]"]
    set previous_flop ""
    for {set index $first} {$index <= $last} {incr index} {
      lassign [lindex $flops $index] column along inst tree
      if {$previous_flop ne "" && $tree ne $previous_tree} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_$latches"]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[$previous_flop getLocation]
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      set previous_flop $inst
      set previous_tree $tree
    }
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    utl::info FLW 931 "chain $chain: [expr {$last - $first + 1}] flops of $trees"
    set first [expr {$last + 1}]
  }
}
utl::info FLW 932 "$total scan flops in 16 chains, $latches lockup latches"

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 933 "[$inst getName] is in no chain"
  }
}

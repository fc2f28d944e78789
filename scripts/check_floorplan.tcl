# holds a placed database and the flow's settings to the floorplan and scan targets
set ::pending_file [file normalize [file join [file dirname [info script]] .. signoff pending]]
source $::env(PROJECT_ROOT)/flow/setup.tcl
set odb $::env(FLOW_ODB)
flow_load $odb [file rootname $odb].sdc
set block [ord::get_db_block]
set failures 0

proc verdict {item faults} {
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  if {[llength $faults]} {
    puts "FAIL $item ([llength $faults])"
    incr ::failures
  } else {
    puts "pass $item"
  }
}

# outline and starting utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set synthesized 0.0
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
regexp {Chip area for module [^:]*: ([0-9.]+)} [read $stat] -> synthesized
close $stat
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set starting [expr {$synthesized / $core_area}]
set faults {}
if {abs($aspect - $::floorplan_aspect) > 0.002} {
  lappend faults [format "die is %.4f times taller than wide" $aspect]
}
if {abs([microns [$die dx]] - $::floorplan_die_width) > 0.001 || abs([microns [$die dy]] - $::floorplan_die_height) > 0.001} {
  lappend faults [format "die is %.2f x %.2f um, not the frozen %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
    $::floorplan_die_width $::floorplan_die_height]
}
# the die is kept since the write buffer's revision, so a starting utilization away from the plan's is a
# miss of its own, which counts as a fault unless signoff/pending lists it
if {abs($starting - $::floorplan_utilization) > 0.02} {
  set listed 0
  set pending [open $::pending_file]
  foreach line [split [read $pending] "\n"] {
    if {[lindex [split $line] 0] eq "starting_utilization"} {
      set listed 1
    }
  }
  close $pending
  set miss [format "starting utilization %.1f%% against %.0f%%" [expr {100 * $starting}] [expr {100 * $::floorplan_utilization}]]
  if {$listed} {
    puts "  MISS $miss, listed in signoff/pending (starting_utilization)"
  } else {
    lappend faults $miss
  }
}
puts [format "  die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%%" [microns [$die dx]] \
  [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] [expr {100 * $starting}]]
verdict "outline and utilization" $faults

# placed utilization
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "  placed utilization %.1f%% of the core" [expr {100 * $area / $core_area}]]

# macros
verdict "macro placement and orientation" [floorplan_macro_faults]

# keep-outs: no cell inside a macro's halo, and the pass-through registers inside their regions
set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
set faults {}
foreach macro [floorplan_macros] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend faults "[$inst getName] in the keep-out of [$macro getName]"
    }
  }
}
foreach name {pt_stage_one pt_stage_two} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    lappend faults "no region $name"
    continue
  }
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [lindex [$region getBoundaries] 0]
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        lappend faults "[$inst getName] outside $name"
      }
    }
  }
  if {$members != 288} {
    lappend faults "$name holds $members registers"
  }
}
verdict "keep-outs and pass-through rows" $faults

# pin sides
lassign [floorplan_bands] core_west codec_west buffer_west front_west core_east
set sides {
  clk_ck west rst_n west phy_sync west scan_* west dfi_* west
  fe_* east
  hclk north ahb_* north pt_out* north
  clk_pt south pt_in* south
}
set faults {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$port getBPins]
  if {![llength $pins]} {
    lappend faults "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : "south"}]
  if {$side ne $expected} {
    lappend faults "$name is on the $side edge, $expected expected"
  } elseif {[string match pt_* $name] || $name eq "clk_pt"} {
    if {$x < $codec_west || $x > $buffer_west} {
      lappend faults [format "%s at x %.2f um is not over the codec" $name $x]
    }
  } elseif {[string match ahb_* $name] || $name eq "hclk"} {
    if {$x > ([microns [$die xMax]] / 2)} {
      lappend faults [format "%s at x %.2f um is not in the west half" $name $x]
    }
  }
}
verdict "pin sides" $faults

# scan chains: scan_in[i] to scan_out[i] through every scan flop once, a lockup latch at each change of
# clock tree, and no chain ending on a register that takes an asynchronous input
set tree_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend tree_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

proc clock_of {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::tree_of $name] ? [lsort [dict get $::tree_of $name]] : {}}]
}

proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      return $iterm
    }
  }
  # through port and repair buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_stage [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net name} {
  foreach port [$net getBTerms] {
    if {[$port getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

set faults {}
set visited {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set previous ""
  set latched 0
  while {1} {
    if {[reaches_port $net "scan_out\[$chain\]"]} break
    set stage [next_stage $net]
    if {$stage eq ""} {
      lappend faults "chain $chain breaks after $length flops"
      break
    }
    set inst [$stage getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $visited [$inst getName]]} {
      lappend faults "[$inst getName] is in two chains"
      break
    }
    dict set visited [$inst getName] 1
    incr length
    if {$previous ne "" && [clock_of $previous] ne [clock_of $inst]} {
      set trees [concat [clock_of $previous] [clock_of $inst]]
      if {!$latched} {
        lappend faults "chain $chain passes from [clock_of $previous] to [clock_of $inst] without a lockup latch"
      }
      if {"hclk" in $trees || "clk_pt" in $trees} {
        lappend faults "chain $chain joins [clock_of $previous] and [clock_of $inst], asynchronous in functional mode"
      }
    }
    set previous $inst
    set latched 0
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {$previous ne ""} {
    set own [clock_of $previous]
    set data [get_pins -of_objects [get_cells [$previous getName]] -filter "direction == input && name != CLK && name != SI && name != SE"]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[sta::Pin_is_top_level_port $start]} {
        if {[get_full_name $start] eq "rst_n"} {
          lappend faults "chain $chain ends on [$previous getName], the first stage of the reset synchronizer"
        }
        continue
      }
      set other [clock_of [sta::sta_to_db_inst [get_cells -of_objects $start]]]
      if {[llength $other] && $other ne $own && ($own in {hclk clk_pt} || $other in {hclk clk_pt})} {
        lappend faults "chain $chain ends on [$previous getName], which takes an input from $other"
        break
      }
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} {
      lappend faults "[$inst getName] is in no chain"
    }
  } elseif {[regexp {^(DFF|DHL)} [[$inst getMaster] getName]]} {
    lappend faults "[$inst getName] is not a scan flop"
  }
}
set family [lrange $lengths 0 13]
if {[tcl::mathfunc::max {*}$family] - [tcl::mathfunc::min {*}$family] > 1} {
  lappend faults "chains 0 to 13 are of lengths $family"
}
puts "  $scan_flops scan flops, chain lengths $lengths"
verdict "scan chains" $faults

# routing layers: signals on M2 to M7 by the flow's settings, the supply mesh on M8 and M9 with pins on M9
set faults {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend faults "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  foreach layer {M1 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend faults "$name has no $layer shapes"
    }
  }
  set pin_layers [lsort -unique [lmap pin [[$block findBTerm $name] getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
  if {$pin_layers ne "M9"} {
    lappend faults "$name pins on $pin_layers"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach swire [$net getSWires] {
    lappend faults "signal net [$net getName] has special wires"
  }
}
verdict "routing layers" $faults

if {$failures} {
  utl::error FLW 970 "$failures floorplan checks failed"
}
puts "all floorplan checks passed"

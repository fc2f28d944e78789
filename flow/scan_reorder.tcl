# scan chains reordered after the clock tree: within each stretch of a chain on one clock tree, between its
# first and last flops, which stay, the flops are taken leaf net by leaf net of the tree, so that most
# shift paths join two flops on one clock net and need no hold repair

# the flop or lockup latch that a scan net feeds, found through buffers; "" at a scan_out port
proc scan_successor {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        lappend found $inst
      } elseif {[string match BUFx* $master] || [string match HB* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 970 "scan net [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc scan_out_net {inst} {
  set master [[$inst getMaster] getName]
  return [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "QN"}]] getNet]
}

proc scan_in_iterm {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match DLL* $master] ? "D" : "SI"}]]
}

# the order of a stretch: its clock nets nearest first from where the stretch starts, and within each net
# its flops nearest first
proc stretch_order {first flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  lassign [$first getLocation] x y
  while {[dict size $groups]} {
    set best ""
    set best_distance 0
    dict for {name members} $groups {
      foreach inst $members {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set pick 0
      set pick_distance -1
      for {set i 0} {$i < [llength $members]} {incr i} {
        lassign [[lindex $members $i] getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$pick_distance < 0 || $distance < $pick_distance} {
          set pick $i
          set pick_distance $distance
        }
      }
      set inst [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend order $inst
      lassign [$inst getLocation] x y
    }
  }
  return $order
}

set block [ord::get_db_block]
set moved 0
set same_before 0
set same_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  # the chain as stitched, each element with the net that feeds the next one
  set elements {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inst [scan_successor $net]
  while {$inst ne ""} {
    lappend elements $inst
    set inst [scan_successor [scan_out_net $inst]]
  }
  # stretches between lockup latches
  set stretches {}
  set stretch {}
  foreach inst $elements {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend stretches $stretch
      set stretch {}
    } else {
      lappend stretch $inst
    }
  }
  lappend stretches $stretch
  foreach stretch $stretches {
    if {[llength $stretch] < 4} continue
    set first [lindex $stretch 0]
    set last [lindex $stretch end]
    set inner [lrange $stretch 1 end-1]
    # the net that fed each flop's successor, found before any change
    set feeds {}
    foreach inst [lrange $stretch 0 end-1] {
      set out [scan_out_net $inst]
      set next [scan_successor $out]
      dict set feeds [$inst getName] [[[scan_in_iterm $next] getNet] getName]
    }
    for {set i 0} {$i < [llength $stretch] - 1} {incr i} {
      if {[[[lindex $stretch $i] findITerm CLK] getNet] eq [[[lindex $stretch [expr {$i + 1}]] findITerm CLK] getNet]} {
        incr same_before
      }
    }
    set order [list $first {*}[stretch_order $first $inner] $last]
    for {set i 1} {$i < [llength $order]} {incr i} {
      set previous [lindex $order [expr {$i - 1}]]
      set inst [lindex $order $i]
      set iterm [scan_in_iterm $inst]
      set net [$block findNet [dict get $feeds [$previous getName]]]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
      if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr same_after
      }
    }
  }
}
utl::info FLW 971 "scan chains reordered by clock net: $moved scan inputs moved, shift paths within one clock net $same_before before, $same_after after"

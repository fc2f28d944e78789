source $::env(PROJECT_ROOT)/flow/setup.tcl

set odb $::env(WALL_ODB)
if {![file exists $odb]} {
  puts "FAIL no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(WALL_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc um {dbu} {
  return [format %.2f [microns $dbu]]
}

# the two macro columns and the spine between them, each over the columns' height
set macros [floorplan_macros]
set middle [expr {([tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]] + \
  [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]) / 2}]
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend columns [expr {[$box xMin] < $middle ? "west" : "east"}] $box
}
if {[llength $macros] != 10 || [dict size $columns] != 2} {
  puts "FAIL [llength $macros] macros in [dict size $columns] columns, ten in two expected"
  exit 1
}
foreach side {west east} {
  set boxes [dict get $columns $side]
  set x0($side) [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1($side) [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0($side) [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1($side) [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}
set x0(spine) $x1(west)
set x1(spine) $x0(east)
set y0(spine) [expr {min($y0(west), $y0(east))}]
set y1(spine) [expr {max($y1(west), $y1(east))}]
set regions {west spine east}

# east-west traffic is cut half a micron inside each side of a region and at its middle, on the horizontal
# layers; north-south traffic at the middle of each macro row, on the vertical layers; the busiest cut is kept
set rows [lsort -integer -unique [lmap inst $macros {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}}]]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 7} continue
  set name [$layer getName]
  lappend layers $name
  set direction($name) [string tolower [$layer getDirection]]
  set clearance($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set tracks($name) [lsort -integer -unique [expr {$direction($name) eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]]
}
set inset [dbu 0.5]
foreach region $regions {
  set cuts($region) {}
  foreach x [list [expr {$x0($region) + $inset}] [expr {($x0($region) + $x1($region)) / 2}] [expr {$x1($region) - $inset}]] {
    lappend cuts($region) [list x $x]
  }
  foreach y $rows {
    lappend cuts($region) [list y $y]
  }
}

proc nearest_track {layer coordinate} {
  set best ""
  foreach track $::tracks($layer) {
    if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
    if {$track > $coordinate} break
  }
  return $best
}

# tracks that a power shape or a macro obstruction covers at the cut, with the layer's spacing
proc block_tracks {region cut layer box} {
  lassign $cut axis at
  if {$axis eq "x"} {
    if {$::direction($layer) ne "horizontal" || [$box xMin] > $at || [$box xMax] < $at} return
    set low [expr {max([$box yMin] - $::clearance($layer), $::y0($region))}]
    set high [expr {min([$box yMax] + $::clearance($layer), $::y1($region))}]
  } else {
    if {$::direction($layer) ne "vertical" || [$box yMin] > $at || [$box yMax] < $at} return
    set low [expr {max([$box xMin] - $::clearance($layer), $::x0($region))}]
    set high [expr {min([$box xMax] + $::clearance($layer), $::x1($region))}]
  }
  foreach track $::tracks($layer) {
    if {$track > $low && $track < $high} {
      dict set ::blocked $region $cut $layer $track 1
    }
  }
}

set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] eq "NULL"} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $layers} continue
      foreach region $regions {
        foreach cut $cuts($region) {
          block_tracks $region $cut $layer $sbox
        }
      }
    }
  }
}
# the columns are placed R0 and MY only, so obstructions are moved by hand
foreach inst $macros {
  set origin [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    puts "FAIL [$inst getName] is placed $orient"
    exit 1
  }
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer ni $layers} continue
    if {$orient eq "R0"} {
      set left [expr {[$origin xMin] + [$obstruction xMin]}]
      set right [expr {[$origin xMin] + [$obstruction xMax]}]
    } else {
      set left [expr {[$origin xMin] + $width - [$obstruction xMax]}]
      set right [expr {[$origin xMin] + $width - [$obstruction xMin]}]
    }
    set box [odb::new_Rect $left [expr {[$origin yMin] + [$obstruction yMin]}] $right \
      [expr {[$origin yMin] + [$obstruction yMax]}]]
    foreach region $regions {
      foreach cut $cuts($region) {
        block_tracks $region $cut $layer $box
      }
    }
  }
}

# routed signal wires at each cut: segments, nets and tracks
set shapes 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      incr shapes
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} continue
      if {$direction($layer) eq "horizontal"} {
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach region $regions {
          if {$center < $y0($region) || $center > $y1($region)} continue
          foreach cut [lrange $cuts($region) 0 2] {
            set at [lindex $cut 1]
            if {[$shape xMin] <= $at && [$shape xMax] >= $at} {
              lappend used($region,$cut,$layer) [list [$net getName] [nearest_track $layer $center]]
            }
          }
        }
        continue
      }
      set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
      foreach region $regions {
        if {$center < $x0($region) || $center > $x1($region)} continue
        foreach cut [lrange $cuts($region) 3 end] {
          set at [lindex $cut 1]
          if {[$shape yMin] <= $at && [$shape yMax] >= $at} {
            lappend used($region,$cut,$layer) [list [$net getName] [nearest_track $layer $center]]
          }
        }
      }
    }
  }
}
if {!$shapes} {
  puts "FAIL no routed signal wires in $odb"
  exit 1
}

# per region and layer: the cut with the most wires, and the tracks there against those left free of power
# and obstructions
say "routed signal wires across the macro columns and the spine in [file tail $odb]"
foreach region $regions {
  say "  $region: x [um $x0($region)] to [um $x1($region)] um, y [um $y0($region)] to [um $y1($region)] um"
}
say ""
say [format "%-6s %-6s %-5s %-12s %6s %6s %8s %9s %6s" region cut layer at wires nets tracks free share]
set overfull 0
foreach region $regions {
  foreach layer $layers {
    set worst ""
    foreach cut $cuts($region) {
      lassign $cut axis at
      if {($axis eq "x") != ($direction($layer) eq "horizontal")} continue
      # a wire split by a via on the cut line is counted once
      set crossings [lsort -unique [expr {[info exists used($region,$cut,$layer)] ? $used($region,$cut,$layer) : {}}]]
      set wires [llength $crossings]
      set nets [llength [lsort -unique [lmap crossing $crossings {lindex $crossing 0}]]]
      set taken [llength [lsort -unique [lmap crossing $crossings {lindex $crossing 1}]]]
      if {$axis eq "x"} {
        set low $y0($region)
        set high $y1($region)
      } else {
        set low $x0($region)
        set high $x1($region)
      }
      set span [llength [lmap track $tracks($layer) {expr {$track >= $low && $track <= $high ? 1 : [continue]}}]]
      set free [expr {$span - ([dict exists $blocked $region $cut $layer] ? [dict size [dict get $blocked $region $cut $layer]] : 0)}]
      if {$worst eq "" || $wires > [lindex $worst 1]} {
        set worst [list $cut $wires $nets $taken $free]
      }
    }
    lassign $worst cut wires nets taken free
    lassign $cut axis at
    set share [expr {$free > 0 ? [format %.0f%% [expr {100.0 * $taken / $free}]] : "-"}]
    say [format "%-6s %-6s %-5s %-12s %6d %6d %8d %9d %6s" $region "$axis cut" $layer "$axis=[um $at]" $wires $nets $taken $free $share]
    if {$taken > $free} {
      incr overfull
    }
  }
}

# the east-west wires on M6, the only free layer over the macros, at every cut across each region
say ""
say [format "%-6s %-5s %12s %12s %12s" region layer "west side" middle "east side"]
foreach region $regions {
  set counts [lmap cut [lrange $cuts($region) 0 2] {
    llength [lsort -unique [expr {[info exists used($region,$cut,M6)] ? $used($region,$cut,M6) : {}}]]
  }]
  say [format "%-6s %-5s %12d %12d %12d" $region M6 {*}$counts]
}
say ""
say "x cuts count east-west wires half a micron inside either side of each region or at its middle, y cuts"
say "north-south wires at the middle of a macro row, and the busiest cut is shown; free tracks are those of the"
say "track grid within the region, less the tracks that power shapes and macro obstructions cover at the cut"
close $report
if {$overfull} {
  puts "FAIL $overfull layers with more wires than free tracks"
  exit 1
}

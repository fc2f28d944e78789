# floorplan figures shared by the flow hooks and the floorplan check

# outline: a die 1.3 times taller than wide, sized at RTL freeze for this starting utilization of cells and
# macros and kept since
set ::floorplan_aspect 1.3
set ::floorplan_utilization 0.54
set ::floorplan_margin 2.16
set ::floorplan_die_width 129.20
set ::floorplan_die_height 167.96

# bands from west to east: DFI, clocking and scheduler; codec; write buffer; front end
set ::floorplan_band_widths {18 40 32 25}
set ::floorplan_spine 14.0

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# x edges of the four bands in microns, from the core's west edge to its east edge
proc floorplan_bands {} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set width [expr {[microns [$core xMax]] - $x0}]
  set total [tcl::mathop::+ {*}$::floorplan_band_widths]
  set edges [list $x0]
  set x $x0
  foreach band $::floorplan_band_widths {
    set x [expr {$x + $width * $band / $total}]
    lappend edges $x
  }
  return $edges
}

# register-file macros found by master, in a fixed order
proc floorplan_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $macros] {lindex $pair 1}]
}

# clock wires for the tree builder and every estimate of a tree before it is routed, in kohm and fF a micron:
# the layers' resistance and capacitance weighted by the clock wire that run 17's route put on each (M2 19%,
# M3 42%, M4 22%, M5 13%, M6 4%, M7 1%), since leaf and gate nets go on the signal layers and only the trunks
# on M4 to M7; M5 alone, as before, read the global route's clk_fe registers 23 ps early on average
set ::clock_wire_resistance 0.0314
set ::clock_wire_capacitance 0.171
proc clock_wire_rc {} {
  set_wire_rc -clock -resistance $::clock_wire_resistance -capacitance $::clock_wire_capacitance
}

# a session of its own on a database of the flow, with the flow's settings, both corners and the mode's constraints
proc flow_load {odb {sdc ""}} {
  foreach name {RESULTS_DIR REPORTS_DIR LOG_DIR OBJECTS_DIR} {
    set keep($name) $::env($name)
  }
  # vars.tcl sets env() unqualified
  uplevel #0 [list source $::env(OBJECTS_DIR)/vars.tcl]
  array set ::env [array get keep]
  set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# what makes a register-file macro illegal here: outside the core, off the grid or the rows, pins off their M4
# tracks, overlapping, or facing the wrong way (west column mirrored, pins east; east column pins west)
proc floorplan_macro_faults {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_origin [[lindex [$block getRows] 0] getOrigin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set track [dbu 0.048]
  set macros [floorplan_macros]
  set faults {}
  if {[llength $macros] != 10} {
    lappend faults "[llength $macros] register-file macros, 10 expected"
  }
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {($y0 - [lindex $row_origin 1]) % $row_height || ($x0 - [lindex $row_origin 0]) % $site_width} {
      lappend faults "$name is off the rows and sites"
    }
    if {$y0 % $track} {
      lappend faults "$name has its M4 pins off the tracks"
    }
    set column [expr {($x0 + $x1) / 2 < [lindex [floorplan_buffer_band] 1] ? "west" : "east"}]
    set orient [$inst getOrient]
    if {($column eq "west" && $orient ne "MY") || ($column eq "east" && $orient ne "R0")} {
      lappend faults "$name in the $column column is $orient"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set box2 [$other getBBox]
      if {$x0 < [$box2 xMax] && [$box2 xMin] < $x1 && $y0 < [$box2 yMax] && [$box2 yMin] < $y1} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

# west edge, middle and east edge of the write-buffer band in database units
proc floorplan_buffer_band {} {
  lassign [lrange [floorplan_bands] 2 3] west east
  return [list [expr {[dbu $west]}] [dbu [expr {($west + $east) / 2}]] [dbu $east]]
}

# layout picture for the README, of IMAGE_ODB: cells and macros, with IMAGE_LAYERS the clock trunks of the three
# core clocks in colors of their own (nets that drive clock buffers or gates; the leaf nets are left out, since
# at this size they cover the cells), and the floorplan's bands named at the foot of the core
source [file dirname [info script]]/setup.tcl
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc clock_cell {inst} {
  set master [$inst getMaster]
  expr {[regexp {^(BUF|INV|ICG|HB)} [$master getName]] && [$master getType] eq "CORE"}
}

# a clock's nets from its root through buffers, inverters and gates; registers, macros and the muxes end it
proc clock_nets {root} {
  set seen [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![clock_cell [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  dict values $seen
}

proc output_net {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true
gui::set_display_controls "Shape Types/*" visible true

# highlight groups 0, 1 and 4 draw green, yellow and red, and group 3 purple
if {$::env(IMAGE_LAYERS)} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  foreach {clock root group} [list clk_ck [$block findNet clk_ck] 0 \
      clk_dfi [output_net u_clkgen.u_dfi_mux.u_cell] 1 clk_fe [output_net u_clkgen.u_fe_mux.u_cell] 4] {
    set drawn 0
    foreach net [clock_nets $root] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_cell [$iterm getInst]]} {
          gui::highlight_net [$net getName] $group
          incr drawn
          break
        }
      }
    }
    puts "$clock: $drawn trunk nets drawn"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { gui::highlight_inst [$inst getName] 3 }
}

set core [$block getCoreArea]
set y0 [microns [$core yMin]]
set y1 [microns [$core yMax]]
set edges [floorplan_bands]
foreach x [lrange $edges 1 end-1] {
  gui::add_ruler $x $y0 $x $y1 ""
}
foreach name {DFI codec "write buffer" "front end"} left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  gui::add_label [expr {($left + $right) / 2}] [expr {$y0 + 3}] $name center white 14
}
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -width 480 $::env(IMAGE)
exit

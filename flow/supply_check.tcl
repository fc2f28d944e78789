# every supply pin on its net, and each supply net one connected grid
set supply_faults 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr supply_faults
    }
  }
}
if {$supply_faults} {
  utl::error FLW 950 "$supply_faults supply pins are unconnected"
}
set placed [expr {[lsearch -exact [lmap inst [[ord::get_db_block] getInsts] {$inst isPlaced}] 0] < 0}]
foreach net {VDD VSS} {
  if {$placed} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -floorplanning
  }
}

source $::env(PROJECT_ROOT)/flow/setup.tcl
set odb $::env(SCAN_ODB)
set out $::env(SCAN_BUILD)
flow_load $odb [file rootname $odb].sdc
set block [ord::get_db_block]

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# a net named like an instance is illegal in Verilog, so it is renamed in this session only
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    puts "WARNING net $name has the name of an instance, renamed ${name}_net in the written netlist"
    $net rename ${name}_net
  }
}
write_verilog -remove_cells $physical $out/scan_netlist.v

# functional clock of each register
set clock_of {}
foreach clock {clk_ck clk_dfi clk_fe hclk clk_pt} {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

proc clock_of {inst} {
  set name [$inst getName]
  if {[dict exists $::clock_of $name]} {
    return [join [dict get $::clock_of $name] ,]
  }
  return none
}

# the next chain element after a net: a scan flop's SI, a lockup latch's D or a scan_out port, found through
# any buffers and inverters that the placement repair put on the net
proc scan_sinks {net inversions depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions {}]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst $inversions {}]
    } elseif {$depth < 64 && [regexp {^(BUF|HB|INV)} $master kind]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set more [expr {$kind eq "INV" ? $inversions + 1 : $inversions}]
      foreach sink [scan_sinks [$output getNet] $more [expr {$depth + 1}]] {
        lassign $sink kind_found object count path
        lappend found [list $kind_found $object $count [linsert $path 0 $inst]]
      }
    }
  }
  return $found
}

set summary [open $out/scan_chains.txt w]
set chained 0
set elements [open $out/scan_elements.txt w]
set faults 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "chain $chain: scan_in\[$chain\] drives nothing"
    incr faults
    continue
  }
  set net [$port getNet]
  set flops 0
  set latches 0
  set inversions 0
  set clocks {}
  set visited {}
  set end ""
  while {1} {
    set sinks [scan_sinks $net 0 0]
    if {[llength $sinks] != 1} {
      puts "chain $chain: net [$net getName] after element [expr {$flops + $latches}] reaches [llength $sinks] chain elements"
      incr faults
      break
    }
    lassign [lindex $sinks 0] kind object count path
    incr inversions $count
    foreach buffer $path {
      puts $elements "$chain [expr {$flops + $latches}] buffer [$buffer getName] [[$buffer getMaster] getName]"
    }
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      puts "chain $chain: loops back to $name"
      incr faults
      break
    }
    dict set visited $name 1
    if {$kind eq "flop"} {
      set clock [clock_of $object]
      incr flops
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set clock lockup
      incr latches
      set net [[$object findITerm Q] getNet]
    }
    if {$kind eq "flop" && [lsearch -exact $clocks $clock] < 0} {
      lappend clocks $clock
    }
    puts $elements "$chain [expr {$flops + $latches}] $kind $name $clock"
    if {$net eq "NULL"} {
      puts "chain $chain: $name drives nothing"
      incr faults
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    puts "chain $chain: ends at $end"
    incr faults
  }
  incr chained $flops
  puts $summary "$chain $flops $latches [expr {$inversions % 2}] [join $clocks ,]"
}
close $summary
close $elements

# every scan flop in exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "$scan_flops scan flops in the database, $chained in the traced chains"
if {$chained != $scan_flops} {
  incr faults
}
if {$faults} {
  puts "SCAN TRACE FAIL ($faults)"
  exit 1
}
puts "SCAN TRACE DONE"

# the hold buffers that the ECO's rounds placed (cells named eco<ROUND>_hold_<N>, flow/eco_fix.tcl), counted by
# round and by what the end of their chain is: a macro's input, a scan input (SI), a register's data input by
# its unit, or another cell; reads ECO_HOLD_ODB alone (no timing), writes ECO_HOLD_TABLE; a chain that ends on
# no load, or on no other cell within 64 buffers, stops the script
read_db $::env(ECO_HOLD_ODB)
set block [ord::get_db_block]
array set count {}
array set ends {}
set rounds {}
foreach inst [$block getInsts] {
  if {![regexp {^eco([0-9]+)_hold_[0-9]+$} [$inst getName] whole round]} continue
  if {$round ni $rounds} { lappend rounds $round }
  set current $inst
  set end ""
  for {set step 0} {$step < 64 && $end eq ""} {incr step} {
    set output ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} break
    set next ""
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^eco[0-9]+_hold_[0-9]+$} [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      } else {
        set end $iterm
      }
    }
    if {$end eq "" && $next eq ""} break
    if {$end eq ""} { set current $next }
  }
  if {$end eq ""} {
    utl::error FLW 934 "ECO hold buffer [$inst getName]: its chain reaches no other cell"
  }
  set load [$end getInst]
  set master [$load getMaster]
  set pin [[$end getMTerm] getName]
  if {[$master isBlock]} {
    set kind "macro input"
  } elseif {$pin eq "SI"} {
    set kind "scan input"
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    regexp {^([^.]+)} [$load getName] whole unit
    set kind "data input, $unit"
  } else {
    set kind "other, [$master getName] $pin"
  }
  incr count($round,$kind)
  set ends($round,[$load getName]/$pin) 1
}
set out [open $::env(ECO_HOLD_TABLE) w]
puts $out [format "%-6s %-32s %8s" round "chain end" buffers]
set total 0
foreach round [lsort -integer $rounds] {
  foreach key [lsort [array names count "$round,*"]] {
    puts $out [format "%-6s %-32s %8d" $round [string range $key [string length "$round,"] end] $count($key)]
    incr total $count($key)
  }
  puts $out [format "%-6s %-32s %8d" $round "(endpoints)" [llength [array names ends "$round,*"]]]
}
puts $out [format "%-6s %-32s %8d" all "hold buffers" $total]
close $out

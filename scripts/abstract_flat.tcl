# one corner a session: OBJECTS_DIR holds the flow's settings cut to this corner, because with both corners
# loaded the fast corner's divided clocks take the slow delays
source $::env(PROJECT_ROOT)/flow/setup.tcl

set corner $::env(ABSTRACT_CORNER)
set odb $::env(ABSTRACT_ODB)
set spef $::env(ABSTRACT_SPEF)
foreach path [list $odb $spef] {
  if {$path ne "none" && ![file exists $path]} {
    puts "FAIL no file $path"
    exit 1
  }
}
flow_load $odb
set other [dict get {slow _FF_ fast _SS_} $corner]
foreach library [get_libs *] {
  if {[string match *$other* [get_name $library]]} {
    puts "FAIL [get_name $library] is loaded in the $corner session"
    exit 1
  }
}

# the hand-off session's conditions: its constraints without the port driver, propagated clocks and no
# source latency at the clock pins; the divided clocks keep the path from clk_ck through their dividers, so
# that every figure counts from a clock pin of the block
set in [open $::env(PROJECT_ROOT)/flow/constraints/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell}]
close $in
set flat_sdc [file rootname $::env(ABSTRACT_FLAT)].sdc
set out [open $flat_sdc w]
puts $out [join $lines \n]
close $out
set ::clock_tree_built 1
read_sdc $flat_sdc
source $::env(PROJECT_ROOT)/flow/final_pre.tcl
set_propagated_clock [all_clocks]
# a timing model is written without the constraints' derates, which the channel top applies to it again
unset_timing_derate
# a SPEF of none leaves the wires out, to compare with a model written without parasitics
if {$spef ne "none"} {
  read_spef $spef
}
set_clock_latency -source 0 [get_clocks {clk_ck hclk clk_pt}]
set_load $::env(ABSTRACT_LOAD) [all_outputs]

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# an input's setup and hold against its capture clock, as a timing model defines them: data delay from the
# pin less the capture clock's delay from its pin, plus the register's own setup, or the reverse for hold
proc input_figures {port} {
  set figures {}
  foreach {side arc} {max setup min hold} {
    set worst ""
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 10000 -endpoint_path_count 1]
    foreach end $ends {
      if {![$end is_check]} continue
      set points [get_property $end points]
      set data [expr {[$end data_arrival_time] - [get_property [lindex $points 0] arrival] * 1e-12}]
      if {$side eq "max"} {
        set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
      } else {
        set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
      }
      if {$worst eq "" || $value > [lindex $worst 0]} {
        set worst [list $value [get_name [$end target_clk]] [get_full_name [$end pin]]]
      }
    }
    if {$worst eq ""} {
      dict set figures $arc {}
      continue
    }
    lassign $worst value clock endpoint
    dict set figures $arc [list [ps $value] $clock [llength $ends] $endpoint]
  }
  return $figures
}

# an output's clock-to-output: the latest and earliest arrival at the pin after the launching clock edge
proc output_figures {port} {
  set figures {}
  foreach {side arc} {max late min early} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      dict set figures $arc {}
      continue
    }
    set end [lindex $ends 0]
    # arrivals count from the launching edge's time in its clock's waveform, which the path's tag names
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
      puts "FAIL no launching clock in the tag of the path to $port"
      exit 1
    }
    set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set start [get_full_name [get_property [lindex [get_property $end points] 0] pin]]
    dict set figures $arc [list [ps [expr {[$end data_arrival_time] - $launch}]] $clock 1 $start]
  }
  return $figures
}

set result {}
foreach port $::env(ABSTRACT_INPUTS) {
  dict set result $port [dict merge {direction input} [input_figures $port]]
}
foreach port $::env(ABSTRACT_OUTPUTS) {
  dict set result $port [dict merge {direction output} [output_figures $port]]
}
set file [open $::env(ABSTRACT_FLAT) w]
puts $file [list corner $corner database [file tail $odb] spef [file tail $spef] load_ff $::env(ABSTRACT_LOAD) ports $result]
close $file
utl::info FLW 997 "flat figures of [llength $::env(ABSTRACT_INPUTS)] inputs and [llength $::env(ABSTRACT_OUTPUTS)] outputs at the $corner corner in $::env(ABSTRACT_FLAT)"

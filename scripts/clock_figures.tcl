source $::env(PROJECT_ROOT)/scripts/clock_timing.tcl

set binding [expr {$corner eq "slow"}]
set report [open $::env(FIGURES_BUILD)/clock_figures_$corner.txt w]
set misses 0
set broken 0

proc say {line} {
  set line [string trimright $line]
  puts $line
  puts $::report $line
}

# at the slow corner a figure outside its limit is a miss; the fast and typical corners are reported only
proc verdict {pass} {
  if {$pass} {
    return [expr {$::binding ? "pass" : "within"}]
  }
  if {$::binding} {
    incr ::misses
    return "FAIL"
  }
  return "outside"
}

proc unmeasured {what} {
  incr ::broken
  say "FAIL $what"
}

proc ps {value} {
  return [format %.1f $value]
}

say "clock figures at the $corner corner on [file tail $odb], functional constraints, propagated clocks,\
  parasitics from the $parasitics"
if {$binding} {
  say "the limits apply at this corner"
} else {
  say "report only: the limits apply at the slow corner"
}
foreach name $unclocked {
  unmeasured "no clock arrives at $name"
}

# insertion delay and skew of each domain
set insertion_limit [dict create clk_ck $::env(CLOCK_CK_INSERTION) clk_dfi $::env(CLOCK_DIVIDED_INSERTION) \
  clk_fe $::env(CLOCK_DIVIDED_INSERTION)]
set skew_limit $::env(CLOCK_SKEW)
say ""
say "insertion delay and skew of each domain, ps"
say [format "%-8s %9s %8s %8s %8s %6s %-8s %8s %6s %-8s" clock sinks min mean max limit verdict skew limit verdict]
foreach clock $clock_names {
  set pins [dict get $sinks $clock]
  if {![llength $pins]} {
    unmeasured "no register clocked by $clock"
    continue
  }
  set values [lmap pin $pins {dict get $latency $pin}]
  lassign [statistics $values] least mean most
  if {[dict exists $insertion_limit $clock]} {
    set limit [dict get $insertion_limit $clock]
    set insertion [verdict [expr {$most <= $limit}]]
  } else {
    set limit "-"
    set insertion "-"
  }
  set skew [expr {$most - $least}]
  say [format "%-8s %9d %8s %8s %8s %6s %-8s %8s %6s %-8s" $clock [llength $pins] [ps $least] [ps $mean] [ps $most] \
    $limit $insertion [ps $skew] $skew_limit [verdict [expr {$skew <= $skew_limit}]]]
  set earliest [lindex $pins [lsearch -exact -real $values $least]]
  set latest [lindex $pins [lsearch -exact -real $values $most]]
  dict set extremes $clock [list $earliest $latest]
}
say "insertion delay is the late arrival of the active edge (source and network latency); macro clock pins"
say "count as sinks, the dividers ([join $dividers {, }]) are left out"
foreach clock [dict keys $extremes] {
  lassign [dict get $extremes $clock] earliest latest
  say "  $clock earliest $earliest, latest $latest"
}

# skew at the crossing registers: launch arrival less capture arrival over every register pair
set crossing_limit $::env(CLOCK_CROSSING_SKEW)
say ""
say "skew at the crossing registers, ps"
say [format "%-18s %6s %9s %8s %8s %6s %-8s" crossing pairs endpoints min max limit verdict]
foreach {launch capture} {clk_ck clk_dfi clk_dfi clk_ck clk_ck clk_fe clk_fe clk_ck} {
  set records [crossing_paths $launch $capture max]
  set skews {}
  set worst {}
  foreach record $records {
    lassign $record endpoint capture_pin slack launch_pins
    foreach launch_pin $launch_pins {
      set skew [expr {[dict get $latency $launch_pin] - [dict get $latency $capture_pin]}]
      lappend skews $skew
      if {![llength $worst] || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew $launch_pin $capture_pin]
      }
    }
  }
  if {![llength $skews]} {
    unmeasured "no register path from $launch to $capture"
    continue
  }
  set least [tcl::mathfunc::min {*}$skews]
  set most [tcl::mathfunc::max {*}$skews]
  set pass [expr {max(abs($least), abs($most)) <= $crossing_limit}]
  say [format "%-18s %6d %9d %8s %8s %6s %-8s" "$launch to $capture" [llength $skews] [llength $records] [ps $least] \
    [ps $most] $crossing_limit [verdict $pass]]
  lappend worst_crossings "  $launch to $capture worst [ps [lindex $worst 0]] ps, [lindex $worst 1] to [lindex $worst 2]"
}
say "skew is launch arrival less capture arrival; macro clock pins count as crossing registers"
foreach line $worst_crossings {
  say $line
}

# clk_fe at the front-end port registers: the first registers of the fe_* inputs, the last of the outputs
set target $::env(CLOCK_FE_PORT_TARGET)
set tolerance $::env(CLOCK_FE_PORT_TOLERANCE)
set port_pins {}
set other_clocks {}
foreach port [get_ports -filter "direction == input" fe_*] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![sta::Pin_is_top_level_port $pin]} {
      lappend port_pins [element_clock_pin $pin]
    }
  }
}
foreach port [get_ports -filter "direction == output" fe_*] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![sta::Pin_is_top_level_port $pin]} {
      lappend port_pins [element_clock_pin $pin]
    }
  }
}
set fe_pins {}
foreach pin [lsort -unique $port_pins] {
  if {$pin eq ""} {
    unmeasured "a front-end port reaches an element with no clock"
  } elseif {[element_clock $pin] eq "clk_fe"} {
    lappend fe_pins $pin
  } else {
    dict incr other_clocks [element_clock $pin]
  }
}
say ""
if {![llength $fe_pins]} {
  unmeasured "no clk_fe register at the front-end ports"
} else {
  set values [lmap pin $fe_pins {dict get $latency $pin}]
  lassign [statistics $values] least mean most
  set outside [llength [lmap value $values {if {abs($value - $target) > $tolerance} {set value} else continue}]]
  say [format "%-18s %9s %8s %8s %8s %10s %-8s" "clk_fe at fe ports" registers min mean max window verdict]
  say [format "%-18s %9d %8s %8s %8s %10s %-8s" "" [llength $fe_pins] [ps $least] [ps $mean] [ps $most] \
    "$target+-$tolerance" [verdict [expr {$outside == 0}]]]
  say "  $outside of [llength $fe_pins] registers outside the window; the mean is the figure for the scheduler"
  dict for {clock count} $other_clocks {
    say "  $count port registers on $clock are not counted"
  }
}

# macro clock pins against the mean arrival of the registers that they talk to
set lead_min $::env(CLOCK_MACRO_LEAD_MIN)
set lead_max $::env(CLOCK_MACRO_LEAD_MAX)
say ""
say [format "%-38s %-7s %9s %8s %8s %8s %10s %-8s" "macro clock pin" clock registers arrival mean offset window verdict]
foreach instance $macros {
  set cell [dict get $macro_cell $instance]
  foreach port {wclk rclk} {
    set prefix [string index $port 0]
    set related {}
    foreach pin [get_pins -of_objects $cell] {
      set name [get_name $pin]
      if {$name eq $port || ![string match $prefix* $name]} continue
      if {[get_property $pin direction] eq "input"} {
        set found [get_fanin -to $pin -startpoints_only -flat]
      } else {
        set found [get_fanout -from $pin -endpoints_only -flat]
      }
      foreach other $found {
        if {[sta::Pin_is_top_level_port $other]} continue
        set clock_pin [element_clock_pin $other]
        if {$clock_pin ne "" && ![is_macro [get_full_name [get_cells -of_objects $other]]]} {
          lappend related $clock_pin
        }
      }
    }
    set related [lsort -unique $related]
    if {![dict exists $latency $instance/$port]} continue
    if {![llength $related]} {
      unmeasured "no register talks to $instance/$port"
      continue
    }
    lassign [statistics [lmap pin $related {dict get $latency $pin}]] least mean most
    set arrival [dict get $latency $instance/$port]
    set offset [expr {$arrival - $mean}]
    say [format "%-38s %-7s %9d %8s %8s %8s %10s %-8s" $instance/$port [dict get $clock_of $instance/$port] \
      [llength $related] [ps $arrival] [ps $mean] [ps $offset] "$lead_min..$lead_max" \
      [verdict [expr {$offset >= $lead_min && $offset <= $lead_max}]]]
  }
}
say "a negative offset is a macro clocked ahead of its registers"

say ""
if {$binding} {
  say "clock figures at the slow corner: $misses misses, $broken figures not measured"
} else {
  say "clock figures at the $corner corner: reported, $broken figures not measured"
}
close $report
if {$misses || $broken} {
  exit 1
}

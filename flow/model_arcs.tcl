# timing arcs of the DFI and front-end ports for the hand-off Liberty model, sourced by flow/handoff.tcl in
# its session after write_timing_model, which writes arcs only against clocks defined at a port and so
# leaves out every port that clk_dfi or clk_fe times (both are generated inside the block from clk_ck)
#
# each arc refers to clk_ck's rising edge at the block's pin, on which the divided clock's edge starts: an
# input's setup is the data delay from its pin less the capture clock's delay from the clk_ck pin through
# the divider and the tree, plus the register's setup time, over every register the pin reaches, and its hold
# the reverse with the earliest data, one value for data rising and one for falling; an output's delay is the
# latest arrival at the pin after the launching clk_ck edge, with the greater of its rising and falling slew
# there for both edges, at each load of the library's own table; the same conditions as the model (no source
# latency at the clock pins, no derates, the session's parasitics); the loads of the outputs are left at the
# table's last
#
# model_arcs LIBRARY PATTERNS: adds the arcs to the pins of LIBRARY whose ports match PATTERNS, takes the
# clock pins' clock tree groups out of it (see below), and returns the number of ports given arcs; a port
# with no timed path gets none

proc model_arcs_ps {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}

# the worst setup or hold figure of an input port for data rising or falling at the pin
proc model_arcs_input {port side edge} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 10000 \
      -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set points [get_property $end points]
    set data [expr {[$end data_arrival_time] - [get_property [lindex $points 0] arrival] * 1e-12}]
    if {$side eq "max"} {
      set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
    } else {
      set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# the latest arrival at an output port rising or falling, after its launching edge, with the slew there
proc model_arcs_output {port edge} {
  set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
    error "no launching clock in the tag of the path to $port"
  }
  set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
  set arrival [expr {[$end data_arrival_time] - $launch}]
  set slew [expr {[get_property [get_ports $port] slew_max] * 1e-12}]
  return [list $arrival $slew]
}

# a table group of values over the loads of the library's template_1
proc model_arcs_table {group index values} {
  set text "        $group\(template_1) \{\n          index_1(\"[join $index {, }]\");\n"
  append text "          values(\"[join [lmap value $values {model_arcs_ps $value}] ,]\");\n        \}\n"
  return $text
}

proc model_arcs {library patterns} {
  # the loads of the library's delay tables, in fF
  set file [open $library]
  set header [read $file 20000]
  close $file
  if {![regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} $header -> index]} {
    error "model arcs: no template_1 with an index in $library"
  }
  set loads [lmap value [split $index ,] {string trim $value}]

  set groups {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[get_property $port direction] ne "input"} {
        lappend outputs $name
        continue
      }
      set text ""
      foreach {side type} {max setup_rising min hold_rising} {
        set rise [model_arcs_input $name $side rise]
        set fall [model_arcs_input $name $side fall]
        if {$rise eq "" || $fall eq ""} continue
        append text "      timing() \{\n        related_pin : \"clk_ck\";\n        timing_type : $type;\n"
        append text "        rise_constraint(scalar) \{\n          values(\"[model_arcs_ps $rise]\");\n        \}\n"
        append text "        fall_constraint(scalar) \{\n          values(\"[model_arcs_ps $fall]\");\n        \}\n      \}\n"
      }
      if {$text ne ""} {
        dict set groups $name $text
      }
    }
  }
  # outputs: the arrival and slew at each load of the table
  set figures {}
  foreach load $loads {
    set_load $load [get_ports $outputs]
    foreach name $outputs {
      foreach edge {rise fall} {
        set figure [model_arcs_output $name $edge]
        if {$figure ne ""} {
          dict lappend figures "$name $edge" $figure
        }
      }
    }
  }
  foreach name $outputs {
    if {![dict exists $figures "$name rise"] || ![dict exists $figures "$name fall"]} continue
    set text "      timing() \{\n        related_pin : \"clk_ck\";\n        timing_type : rising_edge;\n"
    foreach edge {rise fall} {
      set values [dict get $figures "$name $edge"]
      if {[llength $values] != [llength $loads]} {
        error "model arcs: $name has $edge figures at [llength $values] of [llength $loads] loads"
      }
      append text [model_arcs_table cell_$edge $loads [lmap value $values {lindex $value 0}]]
      append text [model_arcs_table ${edge}_transition $loads [lmap value $values {lindex $value 1}]]
    }
    append text "      \}\n"
    dict set groups $name $text
  }

  # each pin group of the library gains its timing groups ahead of its closing brace, and the clock pins lose
  # their min_clock_tree_path and max_clock_tree_path groups: every arc of the model already counts the
  # clock's delay from the pin, and OpenSTA reading the model under a one-instance top applied those groups
  # again as a macro clock tree delay, which put phy_sync's setup 18.6 ps and its hold 314.2 ps away from the
  # flat block's figures at the slow corner (equal to them once the groups were gone)
  set file [open $library]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set depth 0
  set added 0
  # the clock tree groups out first
  set kept {}
  set dropped 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq "timing() \{"} {
      set depth 0
      set group {}
      for {set j $i} {$j < [llength $lines]} {incr j} {
        set member [lindex $lines $j]
        lappend group $member
        incr depth [expr {[regexp -all {\{} $member] - [regexp -all {\}} $member]}]
        if {$depth == 0} break
      }
      if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} [join $group \n]]} {
        incr dropped
      } else {
        lappend kept {*}$group
      }
      set i $j
      continue
    }
    lappend kept $line
  }
  if {!$dropped} {
    error "model arcs: no clock tree groups in $library"
  }
  set lines $kept
  foreach line $lines {
    if {$pin eq "" && [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] && [dict exists $groups $name]} {
      set pin $name
      set depth 0
    }
    if {$pin ne ""} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        lappend out {*}[split [string trimright [dict get $groups $pin] \n] \n]
        set pin ""
        incr added
      }
    }
    lappend out $line
  }
  if {$added != [dict size $groups]} {
    error "model arcs: [dict size $groups] ports with arcs, [expr {$added}] of their pins found in $library"
  }
  set file [open $library w]
  puts -nonewline $file [join $out \n]
  close $file
  return $added
}

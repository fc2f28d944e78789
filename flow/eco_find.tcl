# the misses of the routed database, one corner and one mode a session, with extracted parasitics:
# ECO_CORNER slow, typical or fast, ECO_MODE func or shift; reads ECO_IN and writes the hold endpoints to
# ECO_LIST and the pins whose slew exceeds ECO_SLEW_LIMIT to ECO_SLEW_LIST; to ECO_CLOCK_LIST, at the typical
# corner the drivers of clock pins whose slew exceeds ECO_CLOCK_SLEW, and at the slow corner in functional
# mode the clock drivers that make registers late (ECO_LATE_CK, ECO_LATE_DIVIDED) and, to ECO_CROSSING_LIST,
# the divided clocks' crossing registers with their skew to the other end and the clock stages above them
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach name {RESULTS_DIR REPORTS_DIR LOG_DIR OBJECTS_DIR} {
  set keep($name) $::env($name)
}
uplevel #0 [list source $::env(OBJECTS_DIR)/vars.tcl]
array set ::env [array get keep]
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
# one corner in the session, since with both loaded the divided clocks take the slow corner's source
# latency at the fast corner too
set ::env(CORNERS) $::env(ECO_CORNER)
# the flow loads no typical corner: the kit's TT files, the macro's only view and the port driver's TT file
if {$::env(ECO_CORNER) eq "typical"} {
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
    $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(ECO_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/final_pre.tcl
set_propagated_clock [all_clocks]
# the extraction reaches the timer only through a SPEF: in a session whose corner has a name, the
# extraction's own annotation is lost, and run 10's sessions timed without wire parasitics (setup +42 ps
# where sign-off found -112 ps on the same database); the SPEF is kept for the fix session
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

utl::info FLW 985 "$::env(ECO_MODE) mode at the $::env(ECO_CORNER) corner"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# each endpoint below the margin with the delay it lacks, in ps
set margin $::env(ECO_HOLD_MARGIN)
set out [open $::env(ECO_LIST) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[sta::Pin_is_top_level_port $pin]} continue
  puts $out [format "%s %.1f %s %s" [get_full_name $pin] [expr {$margin - [get_property $path slack]}] \
    $::env(ECO_CORNER) $::env(ECO_MODE)]
  incr count
}
close $out
utl::info FLW 986 "$count hold endpoints below $margin ps"

# at the typical corner, where the specification's clock-pin slew bar applies (60 ps), each clock pin of a
# register, clock gate or macro over ECO_CLOCK_SLEW with the instance that drives it
if {$::env(ECO_CORNER) eq "typical"} {
  set out [open $::env(ECO_CLOCK_LIST) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          puts $out [format "%s %.1f %s" [[$driver getInst] getName] $slew [get_full_name $pin]]
          incr count
        }
      }
    }
  }
  close $out
  utl::info FLW 987 "$count clock pins over $::env(ECO_CLOCK_SLEW) ps at the typical corner"
}

# signal pins over ECO_SLEW_LIMIT, below Liberty's 320 ps by a margin for the sign-off extraction: a design
# limit of that value is tightened for this report only, after the lists above
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set report $::env(ECO_SLEW_LIST).rpt
sta::redirect_file_begin $report
report_check_types -max_slew -violators -digits 1
sta::redirect_file_end
set in [open $report]
set found {}
set ports 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    # a port's slew follows the load that the constraints give it, which no cell of the block changes
    if {[string first / $pin] < 0} {
      incr ports
      continue
    }
    if {![dict exists $found $pin] || [dict get $found $pin] < $slew} {
      dict set found $pin $slew
    }
  }
}
close $in
set out [open $::env(ECO_SLEW_LIST) w]
dict for {pin slew} $found {
  puts $out [format "%s %.1f %s %s" $pin $slew $::env(ECO_CORNER) $::env(ECO_MODE)]
}
close $out
utl::info FLW 988 "[dict size $found] pins over $::env(ECO_SLEW_LIMIT) ps of slew, and $ports ports left out"

# at the slow corner in functional mode, the clock drivers behind registers and macro clock pins that the
# clock reaches later than ECO_LATE_CK (clk_ck) or ECO_LATE_DIVIDED (clk_dfi, clk_fe) ps: walking from such a
# sink towards the root through buffers and clock gates, each leaf driver with at least ECO_CLOCK_FANOUT loads
# whose stage, from its input to the sink's side of its net, takes more than ECO_CLOCK_STAGE ps; run 12's
# latest clk_fe registers sat behind leaf buffers of 19 clock gates with a stage of 115 ps
proc arrival_of {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {1e12 * [$path arrival]}]
}
if {$::env(ECO_CORNER) eq "slow" && $::env(ECO_MODE) eq "func"} {
  set late [dict create clk_ck $::env(ECO_LATE_CK) clk_dfi $::env(ECO_LATE_DIVIDED) clk_fe $::env(ECO_LATE_DIVIDED)]
  set drivers {}
  set late_sinks 0
  dict for {name limit} $late {
    set clock [get_clocks $name]
    set edge [expr {1e12 * [$clock time rise]}]
    set sinks [all_registers -clock_pins -edge_triggered -rise_clock $name]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $name] >= 0} {
          lappend sinks $pin
        }
      }
    }
    foreach sink $sinks {
      set arrival [arrival_of $sink]
      if {$arrival eq "" || $arrival - $edge <= $limit} continue
      incr late_sinks
      set pin $sink
      while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} break
        set input ""
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_name $candidate] in {A CLK}} {
            set input $candidate
          }
        }
        if {$input eq ""} break
        set from [arrival_of $input]
        set to [arrival_of $pin]
        if {$from eq "" || $to eq ""} break
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set fanout [llength $loads]
        set stage [expr {$to - $from}]
        # the database's name, which the fix session looks up
        set key [[sta::sta_to_db_inst $cell] getName]
        # only a leaf stage, whose loads are all registers, clock gates or macros: run 13's second round twinned
        # the top of clk_fe's gated tree, whose twin loaded the net that feeds all of clk_fe
        set leaf 1
        foreach load $loads {
          set master [[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster]
          if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            set leaf 0
          }
        }
        if {$leaf && $fanout >= $::env(ECO_CLOCK_FANOUT) && $stage > $::env(ECO_CLOCK_STAGE) &&
            (![dict exists $drivers $key] || [lindex [dict get $drivers $key] 0] < $stage)} {
          dict set drivers $key [list $stage [get_full_name $sink] [expr {$arrival - $edge}]]
        }
        set pin $input
      }
    }
  }
  set out [open $::env(ECO_CLOCK_LIST) w]
  dict for {name entry} $drivers {
    lassign $entry stage sink latency
    puts $out [format "%s %.1f %s %.1f" $name $stage $sink $latency]
  }
  close $out
  utl::info FLW 989 "$late_sinks clock sinks later than their limit, [dict size $drivers] clock drivers with a stage over $::env(ECO_CLOCK_STAGE) ps behind them"
}

# at the slow corner in functional mode, the crossing registers: for each register of clk_ck, clk_dfi or
# clk_fe on a path between clk_ck and a divided clock or between the divided clocks, the greatest and least
# of its clock arrival less that of a register at the other end (the crossing report's skew, seen from the
# register), with the clock buffers from the register up to the root, each with its loads and the arrival at
# its input; the fix session's first round moves clock stages from these figures (ECO_CROSSING_LIST)
proc crossing_element {pin} {
  # a register's clock pin, or "" for a port or a macro, whose clock pins the tree's macro feeds set
  set cell [get_cells -of_objects $pin]
  if {[sta::Pin_is_top_level_port $pin] || [[sta::sta_to_db_inst $cell] getMaster] eq "NULL"} {
    return ""
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  return [lindex $clock_pins 0]
}
proc clock_chain {pin} {
  set chain {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|ICG)} $master]} break
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_name $candidate] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} break
    set arrival [arrival_of $input]
    if {$arrival eq ""} break
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    lappend chain [list [[sta::sta_to_db_inst $cell] getName] $master $loads [format %.1f $arrival]]
    set pin $input
  }
  return $chain
}
if {$::env(ECO_CORNER) eq "slow" && $::env(ECO_MODE) eq "func"} {
  set divided {clk_dfi clk_fe}
  set skews {}
  set pairs 0
  foreach {launch capture} {clk_ck clk_dfi clk_dfi clk_ck clk_ck clk_fe clk_fe clk_ck clk_dfi clk_fe clk_fe clk_dfi} {
    # the endpoints first, since a path end lasts only until the next search, which an arrival starts
    set endpoints [lmap end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {get_property $end endpoint}]
    foreach endpoint $endpoints {
      set capture_pin [crossing_element $endpoint]
      if {$capture_pin eq ""} continue
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        set launch_pin [crossing_element $start]
        if {$launch_pin eq ""} continue
        if {[lsearch -exact [lmap c [get_property $launch_pin clocks] {get_name $c}] $launch] < 0} continue
        set launch_edge [expr {1e12 * [[get_clocks $launch] time rise]}]
        set capture_edge [expr {1e12 * [[get_clocks $capture] time rise]}]
        set a [arrival_of $launch_pin]
        set b [arrival_of $capture_pin]
        if {$a eq "" || $b eq ""} continue
        set a [expr {$a - $launch_edge}]
        set b [expr {$b - $capture_edge}]
        incr pairs
        foreach {pin clock skew} [list $capture_pin $capture [expr {$b - $a}] $launch_pin $launch [expr {$a - $b}]] {
          if {$clock ni [concat clk_ck $divided]} continue
          set name [get_full_name $pin]
          if {![dict exists $skews $name]} {
            dict set skews $name [list $clock $skew $skew $pin]
          }
          lassign [dict get $skews $name] clock high low
          dict set skews $name [list $clock [expr {max($high, $skew)}] [expr {min($low, $skew)}] $pin]
        }
      }
    }
  }
  # each line ends with the register's own insertion, its clock arrival less its clock's edge, which the fix
  # session, with both corners loaded, cannot read for a divided clock
  set out [open $::env(ECO_CROSSING_LIST) w]
  dict for {name entry} $skews {
    lassign $entry clock high low pin
    set insertion [expr {[arrival_of $pin] - 1e12 * [[get_clocks $clock] time rise]}]
    puts $out [list $name $clock [format %.1f $high] [format %.1f $low] [clock_chain $pin] [format %.1f $insertion]]
  }
  close $out
  utl::info FLW 965 "$pairs register pairs across clk_ck, clk_dfi and clk_fe, [dict size $skews] registers on them"
}
# with the crossing list, each clock buffer and clock gate of the divided clocks with the arrival at its input
if {$::env(ECO_CORNER) eq "slow" && $::env(ECO_MODE) eq "func"} {
  set out [open $::env(ECO_CROSSING_LIST).buffers w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set clocks [lmap c [get_property $pin clocks] {get_name $c}]
      if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk_dfi clk_fe}} continue
      set arrival [arrival_of $pin]
      if {$arrival eq ""} continue
      puts $out [list [$inst getName] [lindex $clocks 0] [format %.1f $arrival]]
      incr count
    }
  }
  close $out
  utl::info FLW 966 "$count clock buffers and gates of the divided clocks with their input arrival"
}

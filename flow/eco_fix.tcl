# one round of the ECO on the routed database, from the lists of the one-corner sessions of eco_find.tcl:
# sizing for setup, a twin for each clock driver that ECO_CLOCK_LISTS names, in the first round the clock
# stages that ECO_CROSSING_LIST shows late at the crossings taken out or moved and delay stages ahead of the
# registers it shows early, the loads of each net in
# ECO_SLEW_LISTS split by buffers, hold buffers at the endpoints of ECO_LISTS where the slow corner's setup
# leaves room, then an incremental route and fill; the last round places hold buffers and sizes the drivers
# of the nets still over the slew margin, and no twin or split; reads ECO_IN,
# writes ECO_OUT; new cells' names begin with eco and the round, ECO_ROUND
source $::env(PROJECT_ROOT)/flow/setup.tcl
flow_load $::env(ECO_IN) $::env(ECO_SDC)
source $::env(PROJECT_ROOT)/flow/final_pre.tcl
set block [ord::get_db_block]
set locked {}
set round $::env(ECO_ROUND)

# a pin by its full name: brackets in the instance's name are taken as they are, and a bus pin's index as
# an index (a macro's raddr_in[3])
proc pin_of {name} {
  set slash [string last / $name]
  set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  set pin [get_pins -quiet "$inst/[string range $name [expr {$slash + 1}] end]"]
  if {$pin eq ""} {
    utl::error FLW 994 "pin $name not found"
  }
  return $pin
}

# the delay each endpoint lacks at each corner, the larger of the modes
array set need {}
foreach list $::env(ECO_LISTS) {
  set in [open $list]
  while {[gets $in line] >= 0} {
    lassign $line pin lack corner mode
    set key "$pin $corner"
    if {![info exists need($key)] || $need($key) < $lack} {
      set need($key) $lack
    }
  }
  close $in
}
set pins [lsort -unique [lmap key [array names need] {lindex $key 0}]]
utl::info FLW 990 "[llength $pins] hold endpoints to mend"

# a BUFx2 adds about 12 ps at the fast corner and 22 ps at the slow one; enough buffers for the worse corner
set delay(fast) 12.0
set delay(typical) 16.0
set delay(slow) 22.0
# parasitics from the find sessions' SPEF: an extraction in this session would drop the router's patches,
# and the detailed route would then start again from nothing (run 10's try: 1.5 million violations)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
# a listed endpoint can have no setup path in this session (round 2 of run 16 met one); it gets its buffers
proc setup_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -corner slow]
  if {$paths eq ""} {
    utl::info FLW 977 "[get_full_name $pin]: no setup path at the slow corner in func mode"
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set plan {}
set skipped 0
foreach pin $pins {
  set count 1
  foreach corner {fast typical slow} {
    set key "$pin $corner"
    if {[info exists need($key)]} {
      set count [expr {max($count, int(ceil($need($key) / $delay($corner))))}]
    }
  }
  set setup [setup_slack [pin_of $pin]]
  if {$setup ne "" && $setup < $count * $delay(slow) + 10.0} {
    utl::warn FLW 991 [format "%s: %d buffers needed, setup slack %.1f ps at the slow corner too small" $pin $count $setup]
    incr skipped
    continue
  }
  lappend plan [list $pin $count]
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
# as at the global-route stage (flow/grt_pre.tcl)
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# setup first, by sizing alone with the extracted slow corner: buffering rebuilds a net's tree from the
# global routes, which a routed database no longer holds for every net (RSZ-0074 on run 10's database)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -verbose

# after the sizing, which times with the find sessions' parasitics and so must see no new net: a clock
# driver whose clock pins exceed the slew bar at the typical corner gets a twin of its own master,
# which takes the half of its loads on the far side of the median along their longer spread; the twin is
# placed at those loads' centre and legalized with the other new cells, and the driver's input nets gain
# it as a load; the twins' latency is close to the driver's, since each drives half the load over a
# shorter net
set clock_drivers {}
foreach list $::env(ECO_CLOCK_LISTS) {
  set in [open $list]
  while {[gets $in line] >= 0} {
    dict set clock_drivers [lindex [split $line] 0] 1
  }
  close $in
}
set split_nets {}

# the output pin of an instance that drives a net, or an empty string
proc driving_iterm {inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  return $output
}

# a twin of a driver, of its own master, named NAME, placed at the centre of LOADS ({iterm x y} each), which
# move to a new net of the sigtype given; the driver's input nets gain the twin as a load; every net touched
# is noted for the route
proc make_twin {driver output loads name sigtype} {
  set twin [odb::dbInst_create $::block [$driver getMaster] $name]
  set cx [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads]))}]
  $twin setLocation $cx $cy
  $twin setPlacementStatus PLACED
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$iterm eq $output || $input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $input_net
    dict set ::split_nets [$input_net getName] $input_net
  }
  set twin_net [odb::dbNet_create $::block ${name}_net]
  $twin_net setSigType $sigtype
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  set net [$output getNet]
  dict set ::split_nets [$net getName] $net
  dict set ::split_nets [$twin_net getName] $twin_net
  return $twin
}

# a net's load pins with their centres, {iterm x y} each
proc net_loads {net output} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $loads
}

# the rounds from ECO_HOLD_ONLY_ROUND on (the last one always) mend hold alone, since every twin speeds paths
# up after the hold lists are drawn, and no later round may time them (run 13: hold -47.3 ps at FF after a
# last round with twins); the variable keeps its name 'last' for what such a round leaves out
set last [expr {$round >= $::env(ECO_HOLD_ONLY_ROUND) || $round == $::env(ECO_ROUNDS)}]
if {$last} {
  set clock_drivers {}
  utl::info FLW 976 "round $round of $::env(ECO_ROUNDS): hold buffers and slew drivers sized only"
}
set twins 0
set twins_on {}
foreach name [dict keys $clock_drivers] {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    utl::error FLW 981 "clock driver $name not found"
  }
  set output [driving_iterm $driver]
  set net [$output getNet]
  if {[llength [$net getBTerms]]} {
    utl::warn FLW 982 "clock net [$net getName] reaches a port and is not split"
    continue
  }
  set loads [net_loads $net $output]
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  # the half farther from the driver moves
  lassign [$driver getLocation] dx dy
  set half [expr {[llength $loads] / 2}]
  set low [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  set d [expr {$axis == 1 ? $dx : $dy}]
  if {abs([lindex $low 0 $axis] - $d) > abs([lindex $high end $axis] - $d)} {
    set moved $low
  } else {
    set moved $high
  }
  # a twin's input is one more load on each of the driver's input nets, which slows that net for every
  # sibling stage on it: run 14 gave six leaves under one quadrant buffer of clk_fe a twin, from 11 loads to
  # 17, and the other leaves there came 48 ps later; each clock net takes at most ECO_CLOCK_TWINS_PER_NET
  # twins a round, while a gate's enable net is not counted (a cap on the net's loads instead, 12, left 7 of run 14's 40 twins in a trial and would
  # have kept most clock pins over the slew bar, whose drivers hang on leaf nets of 16 to 20 gate clones)
  set crowded ""
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$iterm eq $output || $input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} continue
    if {[dict exists $twins_on [$input_net getName]] &&
        [dict get $twins_on [$input_net getName]] >= $::env(ECO_CLOCK_TWINS_PER_NET)} {
      set crowded [$input_net getName]
    }
  }
  if {$crowded ne ""} {
    utl::info FLW 975 "clock driver $name not twinned: its input net $crowded has $::env(ECO_CLOCK_TWINS_PER_NET) twins already"
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$iterm eq $output || $input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} continue
    dict incr twins_on [$input_net getName]
  }
  make_twin $driver $output $moved eco${round}_clock_twin_$twins CLOCK
  incr twins
}
utl::info FLW 983 "$twins clock drivers given a twin, for the slew at the typical corner or the latency at the slow one"

# the first round moves clock stages of the divided clocks for the crossing skew, from the slow corner's
# crossing list (ECO_CROSSING_LIST): each figure is a divided clock's register arrival less that of the
# register at the other end, and the specification's limit is ECO_CROSSING_SKEW either way, aimed at
# ECO_CROSSING_MARGIN inside it; run 14's clk_fe registers came 22 to 132 ps after their clk_ck and clk_dfi
# partners (crossing report, 3 of 8 groups missed), all of them on the free branch of clk_fe's tree below a
# buffer that drives one buffer, and the latest behind one leaf buffer wired to a far parent; first, a buffer
# whose only load is a buffer is taken out when registers behind it are over the aim and none would fall
# below its negative, which moves its whole branch earlier by its stage; then each leaf buffer whose
# registers are still over the aim moves its input to the input net of another leaf buffer of the same gate
# within ECO_CROSSING_REACH um whose arrival is earlier by enough and not by too much, the least such, one
# leaf on a net; a move makes registers earlier than the paths into and out of them were timed, and the
# hold they lose is mended by the next round
set crossing_removed 0
set crossing_moved 0
set crossing_delays 0
if {$round == 1} {
  set aim [expr {$::env(ECO_CROSSING_SKEW) - $::env(ECO_CROSSING_MARGIN)}]
  set entries {}
  set in [open $::env(ECO_CROSSING_LIST)]
  while {[gets $in line] >= 0} {
    lappend entries $line
  }
  close $in
  set arrival_in {}
  set clock_in {}
  set in [open $::env(ECO_CROSSING_LIST).buffers]
  while {[gets $in line] >= 0} {
    lassign $line name clock arrival
    dict set arrival_in $name $arrival
    dict set clock_in $name $clock
  }
  close $in
  if {![llength $entries] || ![dict size $arrival_in]} {
    utl::error FLW 972 "no crossing registers or clock buffers in $::env(ECO_CROSSING_LIST)"
  }
  # the single-load buffers above the registers, with the stage each takes and the registers behind it
  set behind {}
  set stage_of {}
  foreach entry $entries {
    lassign $entry name clock high low chain
    if {$clock eq "clk_ck"} continue
    for {set i 1} {$i < [llength $chain]} {incr i} {
      lassign [lindex $chain $i] buffer master loads arrival
      if {$loads != 1 || ![string match BUF* $master]} continue
      # a buffer fed from a buffer, so that no mux or gate is left driving its branch, and from one within
      # ECO_CROSSING_REPEATER um, since a buffer at the end of a long wire restores its slew: run 15 took out
      # the one at the end of clk_fe's 82 um root wire, and its branch gained 2.9 ps instead of 28.6
      set input_driver ""
      set input_span 0
      set buffer_inst [$block findInst $buffer]
      if {$buffer_inst eq "NULL"} continue
      lassign [$buffer_inst getLocation] bx by
      foreach iterm [$buffer_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
              set input_driver [[[$other getInst] getMaster] getName]
              lassign [[$other getInst] getLocation] dx dy
              set input_span [expr {abs($dx - $bx) + abs($dy - $by)}]
            }
          }
        }
      }
      if {![string match BUF* $input_driver] || $input_span > [ord::microns_to_dbu $::env(ECO_CROSSING_REPEATER)]} continue
      dict set stage_of $buffer [expr {[lindex [lindex $chain [expr {$i - 1}]] 3] - $arrival}]
      dict lappend behind $buffer [list $high $low]
    }
  }
  set removed {}
  dict for {buffer figures} $behind {
    set stage [dict get $stage_of $buffer]
    set over 0
    set least ""
    foreach figure $figures {
      lassign $figure high low
      if {$high > $aim} {
        incr over
      }
      if {$least eq "" || $low < $least} {
        set least $low
      }
    }
    if {$over == 0 || $least - $stage < -$aim || [dict exists $clock_drivers $buffer]} {
      utl::info FLW 971 [format "crossing: %s kept (%d registers behind it over %.0f ps, least %.1f ps, stage %.1f ps)" \
        $buffer $over $aim $least $stage]
      continue
    }
    dict set removed $buffer $stage
  }
  # every register behind a removed buffer gains its stage
  set gain_of {}
  foreach entry $entries {
    lassign $entry name clock high low chain
    set gain 0.0
    foreach link $chain {
      if {[dict exists $removed [lindex $link 0]]} {
        set gain [expr {$gain + [dict get $removed [lindex $link 0]]}]
      }
    }
    dict set gain_of $name $gain
  }
  # a leaf's input arrival after the removals: its own arrival less the stages removed above it, found by
  # walking the database from the leaf to the root
  proc clock_ancestors {inst} {
    set ancestors {}
    while {1} {
      set next ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set next [$other getInst]
            }
          }
        }
      }
      if {$next eq "" || ![regexp {^(BUF|ICG)} [[$next getMaster] getName]]} break
      lappend ancestors [$next getName]
      set inst $next
    }
    return $ancestors
  }
  proc first_gate {ancestors} {
    foreach name $ancestors {
      if {[string match ICG* [[[$::block findInst $name] getMaster] getName]]} {
        return $name
      }
    }
    return ""
  }
  proc arrival_after {name} {
    set arrival [dict get $::arrival_in $name]
    foreach ancestor [clock_ancestors [$::block findInst $name]] {
      if {[dict exists $::removed $ancestor]} {
        set arrival [expr {$arrival - [dict get $::removed $ancestor]}]
      }
    }
    return $arrival
  }
  # the leaves with registers still over the aim: the most each must gain and the most it may
  set leaf_lack {}
  set leaf_room {}
  foreach entry $entries {
    lassign $entry name clock high low chain
    if {$clock eq "clk_ck"} continue
    set leaf [lindex [lindex $chain 0] 0]
    if {$leaf eq "" || ![string match BUF* [lindex [lindex $chain 0] 1]]} continue
    set gain [dict get $gain_of $name]
    set lack [expr {$high - $gain - $aim}]
    set room [expr {$low - $gain + $aim}]
    if {![dict exists $leaf_lack $leaf] || [dict get $leaf_lack $leaf] < $lack} {
      dict set leaf_lack $leaf $lack
    }
    if {![dict exists $leaf_room $leaf] || [dict get $leaf_room $leaf] > $room} {
      dict set leaf_room $leaf $room
    }
  }
  set reach [ord::microns_to_dbu $::env(ECO_CROSSING_REACH)]
  set taken {}
  set moves {}
  set moves_of {}
  dict for {leaf lack} $leaf_lack {
    if {$lack <= 0 || [dict exists $clock_drivers $leaf]} continue
    set room [dict get $leaf_room $leaf]
    set inst [$block findInst $leaf]
    if {![dict exists $arrival_in $leaf]} continue
    set own [arrival_after $leaf]
    set gate [first_gate [clock_ancestors $inst]]
    lassign [$inst getLocation] lx ly
    set input [$inst findITerm A]
    set best ""
    dict for {candidate arrival} $arrival_in {
      # a net of the leaf's own clock alone: a harness on run 15's first input at a reach of 25 um moved three
      # clk_fe leaves onto clk_dfi nets before this test
      if {$candidate eq $leaf || [dict exists $removed $candidate] || [dict exists $clock_drivers $candidate] ||
          ([dict exists $leaf_lack $candidate] && [dict get $leaf_lack $candidate] > 0) ||
          [dict get $clock_in $candidate] ne [dict get $clock_in $leaf]} continue
      set other [$block findInst $candidate]
      if {$other eq "NULL" || ![string match BUF* [[$other getMaster] getName]]} continue
      lassign [$other getLocation] cx cy
      if {abs($cx - $lx) + abs($cy - $ly) > $reach} continue
      set other_input [$other findITerm A]
      set other_output [$other findITerm Y]
      if {$other_input eq "NULL" || $other_output eq "NULL" || [$other_input getNet] eq "NULL" ||
          [$other_output getNet] eq "NULL"} continue
      set net [$other_input getNet]
      if {$net eq [$input getNet] || [dict exists $taken [$net getName]]} continue
      # a leaf buffer, whose loads are registers alone, under the same clock gate: no macro, whose clock pins
      # have targets of their own, and no clock gate, since the nets above clk_fe's gates feed its latest
      # registers (run 14's six twins on one of them made its other leaves 48 ps later)
      set leaf_like 1
      foreach iterm [[$other_output getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && (![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]])} {
          set leaf_like 0
        }
      }
      if {!$leaf_like || [first_gate [clock_ancestors $other]] ne $gate} continue
      set gain [expr {$own - [arrival_after $candidate]}]
      if {$gain > $room || $gain < $::env(ECO_CROSSING_GAIN)} continue
      # the least gain that covers the need, or else the largest that does not
      if {$best eq "" || ($gain >= $lack && ([lindex $best 1] < $lack || $gain < [lindex $best 1])) ||
          ($gain < $lack && [lindex $best 1] < $lack && $gain > [lindex $best 1])} {
        set best [list $candidate $gain $net]
      }
    }
    if {$best eq ""} {
      utl::info FLW 970 [format "crossing: leaf %s needs %.1f ps (room %.1f ps) and has no net within reach" $leaf $lack $room]
      continue
    }
    lassign $best candidate gain net
    dict set taken [$net getName] 1
    lappend moves [list $leaf $net $candidate $gain $lack]
    dict set moves_of $leaf 1
  }
  # the edits: each removed buffer's load moves to its input net, and each moved leaf's input to its new net
  dict for {buffer stage} $removed {
    set inst [$block findInst $buffer]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    if {[$output_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$output_net getWire]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    dict set split_nets [$input_net getName] $input_net
    utl::info FLW 969 [format "crossing: %s taken out, its branch %.1f ps earlier at the slow corner" $buffer $stage]
    incr crossing_removed
  }
  foreach move $moves {
    lassign $move leaf net candidate gain lack
    set input [[$block findInst $leaf] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    dict set split_nets [$old getName] $old
    dict set split_nets [$net getName] $net
    utl::info FLW 968 [format "crossing: leaf %s moved to %s, the input net of %s, %.1f ps earlier (%.1f needed)" \
      $leaf [$net getName] $candidate $gain $lack]
    incr crossing_moved
  }
  # last, the registers that come earlier than the other end by more than the aim, of any of the three
  # clocks, and whose other pairs leave room: a delay of whole BUFx12f stages, taken as ECO_CROSSING_STAGE ps
  # each at SS, between their leaf net and their clock pins, at most ECO_CROSSING_STAGES of them, one chain a
  # leaf for those of its registers; run 15's worst pairs were clk_ck registers of the decoder's output
  # 95.6 ps ahead of their clk_fe captures, with no clk_fe net within reach to move those captures to
  set early {}
  foreach entry $entries {
    lassign $entry name clock high low chain
    if {$low >= -$aim} continue
    set leaf [lindex [lindex $chain 0] 0]
    if {$leaf eq "" || [dict exists $moves_of $leaf]} continue
    dict lappend early $leaf [list $name [expr {-$aim - $low}] [expr {$aim - $high}] $clock [lindex $entry 5]]
  }
  set stage $::env(ECO_CROSSING_STAGE)
  # no stage may make a register later than its own clock's late figure, ECO_LATE_CK for clk_ck and
  # ECO_LATE_DIVIDED for the divided clocks, inside the specification's 350 and 420 ps: run 16's stages put
  # clk_ck's latest register at 376 ps; a leaf gets as many stages as fit under that figure, and none if
  # not one fits
  set late_of [dict create clk_ck $::env(ECO_LATE_CK) clk_dfi $::env(ECO_LATE_DIVIDED) clk_fe $::env(ECO_LATE_DIVIDED)]
  dict for {leaf members} $early {
    set lack [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    set room [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    set stages [expr {int(ceil($lack / $stage))}]
    if {$stages > $::env(ECO_CROSSING_STAGES) || $stages * $stage > $room} {
      utl::info FLW 961 [format "crossing: %d registers on leaf %s need %.1f ps later, room %.1f ps; no delay" \
        [llength $members] $leaf $lack $room]
      continue
    }
    set pins [lmap member $members {pin_of [lindex $member 0]}]
    set latest ""
    foreach member $members {
      lassign $member register member_lack member_room clock insertion
      if {![dict exists $late_of $clock]} {
        utl::error FLW 946 "crossing: register $register on leaf $leaf is of clock $clock, which has no late figure"
      }
      if {![string is double -strict $insertion]} {
        utl::error FLW 947 "crossing: no insertion for $register in $::env(ECO_CROSSING_LIST)"
      }
      set headroom [expr {[dict get $late_of $clock] - $insertion}]
      if {$latest eq "" || $headroom < $latest} {
        set latest $headroom
      }
    }
    set fit [expr {int(floor($latest / $stage))}]
    if {$fit < $stages} {
      utl::info FLW 945 [format "crossing: %d registers on leaf %s need %d stages, %d fit under the clock's late figure (%.1f ps left)" \
        [llength $members] $leaf $stages [expr {max($fit, 0)}] $latest]
      if {$fit < 1} continue
      set stages $fit
    }
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    for {set k 0} {$k < $stages} {incr k} {
      set name eco${round}_crossing_delay_${crossing_delays}
      set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name $name -net_name ${name}_net]
      if {[catch {$buffer getName}]} {
        set buffer [sta::sta_to_db_inst $buffer]
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          $net setSigType CLOCK
          dict set split_nets [$net getName] $net
        }
      }
      incr crossing_delays
    }
    utl::info FLW 960 [format "crossing: %d %s registers on leaf %s %d stages later (%.1f ps needed, room %.1f ps)" \
      [llength $members] [lindex [lindex $members 0] 3] $leaf $stages $lack $room]
  }
}
utl::info FLW 967 "crossing: $crossing_removed buffers taken out, $crossing_moved leaves moved, $crossing_delays delay stages"

# signal nets with a load pin over the slew margin at any corner: their loads are cut along the longer spread
# into groups of at most ECO_SLEW_LOADS loads and ECO_SLEW_SPAN um; the group nearest the driver stays on it,
# and each other group gets a BUFx4f at its centre, fed from the driver's net, and a net with one load gets
# one halfway; run 12's worst was a placement buffer driving 70 loads over 34 um, 114 ps at its output and
# 500 ps at its far loads at every corner, which the wire's resistance makes; run 13 gave each group a twin
# of the driver instead, whose input wire moved the slew to a weaker driver upstream
set slew_nets {}
foreach list [expr {$last ? {} : $::env(ECO_SLEW_LISTS)}] {
  set in [open $list]
  while {[gets $in line] >= 0} {
    set iterm [sta::sta_to_db_pin [pin_of [lindex $line 0]]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set slew_nets [$net getName] $net
    }
  }
  close $in
}
set span [expr {[ord::microns_to_dbu $::env(ECO_SLEW_SPAN)]}]

# a BUFx4f ahead of the load pins given, moved to x, y um; insert_buffer's own -location legalizes every cell
# of the block, which moved placed cells in a trial and left the incremental global route congested (GRT-0232)
proc slew_buffer {pins x y name} {
  set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name $name -net_name ${name}_net]
  if {[catch {$buffer getName}]} {
    set buffer [sta::sta_to_db_inst $buffer]
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}
set slew_buffers 0
dict for {name net} $slew_nets {
  set output ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [llength [$net getBTerms]]} {
    utl::warn FLW 978 "net $name has a port or no driving cell and is not split"
    continue
  }
  set loads [net_loads $net $output]
  set unit [$block getDbUnitsPerMicron]
  # a net with one load gets a BUFx4f halfway along
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] iterm lx ly
    set box [$output getBBox]
    set cx [expr {(($lx + ([$box xMin] + [$box xMax]) / 2) / 2.0) / $unit}]
    set cy [expr {(($ly + ([$box yMin] + [$box yMax]) / 2) / 2.0) / $unit}]
    slew_buffer [list [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] $cx $cy \
      eco${round}_slew_buffer_$slew_buffers
    dict set split_nets $name $net
    incr slew_buffers
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set spread [expr {max($spread_x, $spread_y)}]
  set count [llength $loads]
  set groups [expr {max(2, int(ceil($count / double($::env(ECO_SLEW_LOADS)))), int(ceil($spread / double($span))))}]
  set groups [expr {min($groups, $count, 6)}]
  set loads [lsort -integer -index $axis $loads]
  set chunks {}
  for {set g 0} {$g < $groups} {incr g} {
    lappend chunks [lrange $loads [expr {$g * $count / $groups}] [expr {($g + 1) * $count / $groups - 1}]]
  }
  # the group whose centre lies nearest the driver stays
  set driver [$output getInst]
  lassign [$driver getLocation] dx dy
  set nearest 0
  set best ""
  for {set g 0} {$g < $groups} {incr g} {
    set chunk [lindex $chunks $g]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 1}]] / double([llength $chunk])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 2}]] / double([llength $chunk])}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $g
    }
  }
  dict set split_nets $name $net
  for {set g 0} {$g < $groups} {incr g} {
    if {$g == $nearest} continue
    set chunk [lindex $chunks $g]
    set pins [lmap load $chunk {sta::find_pin "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 1}]] / double([llength $chunk]) / $unit}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 2}]] / double([llength $chunk]) / $unit}]
    slew_buffer $pins $cx $cy eco${round}_slew_buffer_$slew_buffers
    incr slew_buffers
  }
}
utl::info FLW 979 "[dict size $slew_nets] nets over the slew margin split by $slew_buffers buffers"

# the last round sizes the driver of each signal net with a pin over Liberty's 320 ps instead, to the least
# master of its family with at least three times its drive (or the largest there is): run 14 left an INVx1
# fed at 240 ps that drove two long wires after a split, and an SDFHx1 output register at 327 ps; sizing
# speeds up only the paths through those few nets, so it may join the hold buffers of the last round; run
# 17's third round also sized nets between the margin and the bar, which sign-off passed, and made a hold
# miss and new slew misses through them, so only pins over the bar count here
proc drive_of {master_name} {
  if {![regexp {x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7_75t_[A-Z]+$} $master_name whole point units fraction digits]} {
    return ""
  }
  if {$point ne ""} {
    return [expr {double("0.$units")}]
  }
  return [expr {double($units) + ($digits eq "" ? 0.0 : double("0.$digits"))}]
}
set sized 0
set driven 0
set resized {}
if {$last} {
  set drivers {}
  foreach list $::env(ECO_SLEW_LISTS) {
    set in [open $list]
    while {[gets $in line] >= 0} {
      if {[lindex $line 1] <= $::env(ECO_SLEW_BAR)} continue
      set iterm [sta::sta_to_db_pin [pin_of [lindex $line 0]]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      foreach net_iterm [$net getITerms] {
        if {[$net_iterm isOutputSignal]} {
          dict set drivers [[$net_iterm getInst] getName] [$net_iterm getInst]
        }
      }
    }
    close $in
  }
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set drive [drive_of $master]
    if {$drive eq "" || [$inst isDoNotTouch]} continue
    regexp {^(.*)x(p?[0-9]+(p[0-9]+)?f?)_(ASAP7_75t_[A-Z]+)$} $master whole family size fraction flavor
    set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
    set best ""
    set largest ""
    foreach candidate [[[$inst getMaster] getLib] getMasters] {
      set candidate_name [$candidate getName]
      if {![string match "${family}x*_$flavor" $candidate_name]} continue
      if {![regexp "^[string map {. \.} $family]x(p?\[0-9\]+(p\[0-9\]+)?f?)_$flavor\$" $candidate_name]} continue
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
      set candidate_drive [drive_of $candidate_name]
      if {$candidate_drive eq "" || $candidate_drive <= $drive} continue
      # a master the timer has no view of is not taken, nor one that the flow keeps out of the design by a
      # pattern that the present master escapes (the scan flops, SDF*, are kept out of synthesis only)
      if {[llength [get_lib_cells -quiet $candidate_name]] == 0} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $candidate_name] && ![string match $pattern $master]} {
          set barred 1
        }
      }
      if {$barred} continue
      if {$largest eq "" || $candidate_drive > [drive_of $largest]} {
        set largest $candidate_name
      }
      if {$candidate_drive >= 3 * $drive && ($best eq "" || $candidate_drive < [drive_of $best])} {
        set best $candidate_name
      }
    }
    if {$best eq ""} {
      set best $largest
    }
    # a driver that is already the largest of its family gets a BUFx6f beside it for all its loads: run 15
    # left eight pins over 320 ps on the nets of two OAI21x1, which have no larger size; a driver as strong
    # as that buffer keeps its net, since the buffer would drive the loads more weakly (run 17's third round
    # put one behind a BUFx24 and left 9 pins over the bar)
    if {$best eq ""} {
      if {$drive >= [drive_of BUFx6f_ASAP7_75t_L]} {
        utl::warn FLW 943 "$name ($master) is the largest of its family and at least as strong as a BUFx6f, so its net is left as it is"
        continue
      }
      set output_iterm [driving_iterm $inst]
      if {$output_iterm eq ""} continue
      set loads {}
      foreach load [[$output_iterm getNet] getITerms] {
        if {$load ne $output_iterm && [$load isInputSignal]} {
          lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
      if {![llength $loads]} continue
      set buffer [insert_buffer -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L \
        -buffer_name eco${round}_drive_$driven -net_name eco${round}_drive_${driven}_net]
      if {[catch {$buffer getName}]} {
        set buffer [sta::sta_to_db_inst $buffer]
      }
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      lappend resized [$buffer getName]
      utl::info FLW 964 "$name ($master, the largest of its family) given eco${round}_drive_$driven for its slew"
      incr driven
      continue
    }
    # the database's names carry their brackets escaped already, as get_cells reads them
    replace_cell [get_cells $name] $best
    lappend resized $name
    utl::info FLW 974 "$name sized from $master to $best for its slew"
    incr sized
  }
}
utl::info FLW 973 "$sized slew drivers sized, $driven given a buffer"

# a sized driver or a new buffer speeds up the paths through it after the hold lists were drawn: run 15's
# last round sized an INVx1 to INVx3 and left -16.9 ps of hold at a macro input that was not on its lists;
# so the hold of every path through them is timed again at the fast corner with the find sessions'
# parasitics, and each endpoint below the round's margin joins the plan
set added 0
foreach name $resized {
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {![llength $outputs]} continue
  foreach path [find_timing_paths -through $outputs -path_delay min -corner fast -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[sta::Pin_is_top_level_port $pin]} continue
    set lack [expr {$::env(ECO_HOLD_MARGIN) - [get_property $path slack]}]
    set count [expr {max(1, int(ceil($lack / $delay(fast))))}]
    set full [get_full_name $pin]
    set setup [setup_slack $pin]
    if {$setup ne "" && $setup < $count * $delay(slow) + 10.0} {
      utl::warn FLW 962 [format "%s: %d buffers needed after the sizing, setup slack %.1f ps at the slow corner too small" $full $count $setup]
      continue
    }
    set found 0
    for {set k 0} {$k < [llength $plan]} {incr k} {
      lassign [lindex $plan $k] planned planned_count
      if {$planned eq $full} {
        set plan [lreplace $plan $k $k [list $planned [expr {max($planned_count, $count)}]]]
        set found 1
      }
    }
    if {!$found} {
      lappend plan [list $full $count]
    }
    incr added
  }
}
utl::info FLW 963 "$added hold endpoints timed again after the slew drivers changed"

set index 0
foreach entry $plan {
  lassign $entry pin count
  set sta_pin [pin_of $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins $sta_pin -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name eco${round}_hold_$index -net_name eco${round}_hold_${index}_net
    incr index
  }
}
utl::info FLW 992 "$index hold buffers at [llength $plan] endpoints, $skipped endpoints left for lack of setup slack"

# only new, resized and repair-moved cells are legalized; the rest stay put
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
# new and changed cells keep a site free on each side: in run 10's try a new buffer abutting an untouched
# register took its scan-enable pin's only access point (DRT-1231 after 45 minutes of routing)
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement -max_displacement {1000 200}
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict merge $nets $split_nets]
# the cells that an earlier attempt of this session found a pin without access point on (DRT-1231), listed in
# ECO_FREE: their nets are routed again too
set freed_cells 0
if {[file exists $::env(ECO_FREE)]} {
  set in [open $::env(ECO_FREE)]
  foreach name [split [string trim [read $in]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 997 "ECO: no instance $name of $::env(ECO_FREE)"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
    incr freed_cells
  }
  close $in
}
# the nets of the violations that the route before this round left, from its report (ECO_PREVIOUS_DRC): a
# region that no changed net crosses would not be routed again, so run 22's second round's 37 violations
# (three of them shorts) would stand; each 'srcs:' line names nets or instances, and any other source, or a
# name the database lacks, stops the session; the supply nets are the grid's and stay
set drc_nets 0
set drc_violations 0
set in [open $::env(ECO_PREVIOUS_DRC)]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr drc_violations
    continue
  }
  if {![string match "srcs:*" $line]} continue
  foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {![regexp {^(net|inst):(.+)$} $source whole kind name]} {
      utl::error FLW 937 "ECO: source $source in $::env(ECO_PREVIOUS_DRC) is neither a net nor an instance"
    }
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 938 "ECO: no net $name of $::env(ECO_PREVIOUS_DRC)"
      }
      set candidates [list $net]
    } else {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 938 "ECO: no instance $name of $::env(ECO_PREVIOUS_DRC)"
      }
      set candidates [lmap iterm [$inst getITerms] {$iterm getNet}]
    }
    foreach net $candidates {
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr drc_nets
      }
    }
  }
}
close $in
utl::info FLW 936 "$drc_violations violations left by the route before this round; $drc_nets more nets of theirs rerouted"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 993 "[llength $changed] cells new, resized or moved, $freed_cells cells of earlier attempts freed; [dict size $nets] nets rerouted"
# the global route of run 20 kept 30 edges one track over at the north end of the west macro column, which an
# incremental route without the flag stops on (GRT-0116); the detailed route below is judged instead
global_route -end_incremental -allow_congestion

# at most ECO_ROUTE_END_ITER + 1 passes; what is left stands in the DRC report (run 22's second round left 37
# violations after nine, with 60 and 37 in its last two, so the cap is 16); a pin that
# the router finds no access to (DRT-1231, on an untouched register beside a new buffer in runs 10 and 12)
# ends the session with its cell added to ECO_FREE, and make starts the session again, which then routes
# that cell's nets too: run 12's retry within one session routed on the failed attempt's wires and ended
# with 1,338 violations; the router's messages are kept in a file of their own, since the error it raises
# names only its number
set route_log $::env(LOG_DIR)/5_4_eco_r${round}_route.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_r${round}_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set in [open $route_log]
  set text [read $in]
  close $in
  # every pin the router names: run 13 met two at the end of one pass, and freeing only the first cost a session
  set named [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $text]
  if {![llength $named]} {
    utl::error FLW 996 "ECO route failed: $message"
  }
  set cells [lsort -unique [lmap {whole inst_name} $named {set inst_name}]]
  set out [open $::env(ECO_FREE) a]
  foreach inst_name $cells {
    puts $out $inst_name
  }
  close $out
  utl::error FLW 999 "ECO route: no access to pins of [join $cells {, }]; the cells are added to $::env(ECO_FREE) for the next attempt"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)

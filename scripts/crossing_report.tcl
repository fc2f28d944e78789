# run once a corner in openroad (FIGURES_CORNER set), which writes that corner's groups, then in tclsh, which
# joins both corners into the report
set build $::env(FIGURES_BUILD)
set directions [lmap pair $::env(CROSSING_DIRECTIONS) {split $pair :}]

if {[info exists ::env(FIGURES_CORNER)]} {
  source $::env(PROJECT_ROOT)/scripts/clock_timing.tcl

  # setup at the slow corner, hold at the fast corner
  set side [dict get {slow max fast min} $corner]
  set data [open $build/crossing_$corner.tcl w]
  puts $data [list set parasitics $parasitics]
  puts $data [list set database [file tail $odb]]
  foreach direction $directions {
    lassign $direction launch capture
    set skews {}
    set endpoints {}
    set worst {}
    set macro_pairs {}
    foreach record [crossing_paths $launch $capture $side] {
      lassign $record endpoint capture_pin slack launch_pins end
      foreach launch_pin $launch_pins {
        set key [list $launch $capture [dict get $edge_of $launch_pin] [dict get $edge_of $capture_pin]]
        set skew [expr {[dict get $latency $launch_pin] - [dict get $latency $capture_pin]}]
        dict lappend skews $key $skew
        if {[is_macro [file dirname $launch_pin]] || [is_macro [file dirname $capture_pin]]} {
          dict incr macro_pairs $key
        }
        dict set endpoints $key $endpoint 1
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack $end]
        }
      }
    }

    # the edges that the timer pairs, read from its report of the worst path of each group; the path
    # ends last only until the next search
    dict for {key values} $skews {
      lassign [dict get $worst $key] slack end
      tee -variable text -quiet [list sta::report_path_end $end]
      set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $text]
      if {[llength $edges] != 8 || [lindex $edges 2] ne $launch || [lindex $edges 6] ne $capture} {
        puts $text
        puts "FAIL the edges of $launch to $capture are not in the timer's report"
        exit 1
      }
      set macro_count [expr {[dict exists $macro_pairs $key] ? [dict get $macro_pairs $key] : 0}]
      set group [dict create paths [llength $values] macro_pairs $macro_count endpoints [dict size [dict get $endpoints $key]] slack $slack \
        skew_min [tcl::mathfunc::min {*}$values] skew_max [tcl::mathfunc::max {*}$values] \
        launch_time [lindex $edges 1] capture_time [lindex $edges 5]]
      puts $data [list dict set groups $key $group]
    }
    puts "$launch to $capture at the $corner corner: [dict size $skews] groups"
  }
  close $data
  exit 0
}

# report from both corners
foreach corner {slow fast} {
  set groups {}
  if {[catch {source $build/crossing_$corner.tcl} message]} {
    puts "FAIL no crossing groups from the $corner corner: $message"
    exit 1
  }
  set found($corner) $groups
}
set skew_limit $::env(CLOCK_CROSSING_SKEW)
set missing {}
foreach direction $directions {
  lassign $direction launch capture
  foreach corner {slow fast} {
    if {![llength [dict keys $found($corner) [list $launch $capture * *]]]} {
      lappend missing "no paths from $launch to $capture at the $corner corner"
    }
  }
}

proc ps {value} {
  return [format %.1f $value]
}

set header [list launch edge capture edge "setup edges SS" "hold edges FF" paths "at macros" endpoints "setup SS" "hold FF" \
  "skew SS" "skew FF" targets]
set rows {}
set missed 0
set misses {}
foreach key [lsort -unique [concat [dict keys $found(slow)] [dict keys $found(fast)]]] {
  lassign $key launch capture launch_edge capture_edge
  if {![dict exists $found(slow) $key] || ![dict exists $found(fast) $key]} {
    lappend missing "$launch $launch_edge to $capture $capture_edge is found at one corner only"
    continue
  }
  set setup [dict get $found(slow) $key]
  set hold [dict get $found(fast) $key]
  set met [expr {[dict get $setup slack] >= 0 && [dict get $hold slack] >= 0 &&
    max(abs([dict get $setup skew_min]), abs([dict get $setup skew_max])) <= $skew_limit}]
  if {!$met} {
    incr missed
    lappend misses "$launch $launch_edge to $capture $capture_edge: setup [ps [dict get $setup slack]] at SS,\
      hold [ps [dict get $hold slack]] at FF, skew [ps [dict get $setup skew_min]]..[ps [dict get $setup skew_max]] at SS"
  }
  set paths [dict get $setup paths]
  if {[dict get $hold paths] != $paths} {
    append paths "/[dict get $hold paths]"
  }
  lappend rows [list $launch $launch_edge $capture $capture_edge \
    "[ps [dict get $setup launch_time]] to [ps [dict get $setup capture_time]]" \
    "[ps [dict get $hold launch_time]] to [ps [dict get $hold capture_time]]" \
    $paths [dict get $setup macro_pairs] [dict get $setup endpoints] [ps [dict get $setup slack]] [ps [dict get $hold slack]] \
    "[ps [dict get $setup skew_min]]..[ps [dict get $setup skew_max]]" \
    "[ps [dict get $hold skew_min]]..[ps [dict get $hold skew_max]]" [expr {$met ? "met" : "missed"}]]
}

set widths [lmap cell $header {string length $cell}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}

proc line {cells} {
  set text ""
  foreach cell $cells width $::widths {
    append text [format "%-*s " $width $cell]
  }
  return [string trimright $text]
}

set table [open $build/crossing_report.txt w]
set title "Crossings between clk_ck, clk_dfi and clk_fe on $database, functional mode, parasitics from the $parasitics"
puts $table $title
puts $table ""
puts $table [line $header]
puts $table [line [lmap width $widths {string repeat - $width}]]
foreach row $rows {
  puts $table [line $row]
}
puts $table ""
puts $table "Times in ps. Edges are the launch and capture edge times that the timer pairs for setup at SS and for hold"
puts $table "at FF. Paths are launching and capturing register pairs, macro clock pins included and counted apart"
puts $table "(two counts where the corners differ). Skew is the launch clock arrival less the capture clock arrival over"
puts $table "those pairs. Targets are met with both slacks at least 0 and the skew at SS within $skew_limit ps either way."
close $table

# the same table as a reStructuredText fragment
set fragment [open $build/crossing_report.rst w]
set rule [join [lmap width $widths {string repeat = $width}] " "]
puts $fragment $rule
puts $fragment [line $header]
puts $fragment $rule
foreach row $rows {
  puts $fragment [line $row]
}
puts $fragment $rule
close $fragment

set file [open $build/crossing_report.txt]
puts [read $file]
close $file
foreach line $missing {
  puts "FAIL $line"
}
foreach line $misses {
  puts "FAIL missed $line"
}
puts "crossing report: [llength $rows] groups, $missed missing their targets, [llength $missing] sections missing"
if {[llength $missing] || $missed || ![llength $rows]} {
  exit 1
}

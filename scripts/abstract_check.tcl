set tolerance [lindex $argv 0]
set pairs [lrange $argv 1 end]
if {![string is double -strict $tolerance] || ![llength $pairs] || [llength $pairs] % 2} {
  puts "FAIL usage: abstract_check.tcl tolerance_ps flat.tcl library.lib ..."
  exit 1
}
set faults 0

proc fault {line} {
  puts "FAIL $line"
  incr ::faults
}

# the timing groups of one pin of a Liberty file: {related_pin timing_type {rise value fall value}} with
# scalar constraints, or tables over the output load for delays
proc library_pins {path names} {
  set file [open $path]
  set found {}
  set pin ""
  set depth 0
  while {[gets $file line] >= 0} {
    if {$pin eq "" && [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] && $name in $names} {
      set pin $name
      set depth 0
      set text ""
    }
    if {$pin eq ""} continue
    append text $line\n
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      dict set found $pin $text
      set pin ""
    }
  }
  close $file
  set pins {}
  dict for {name text} $found {
    # the pin's own capacitance, ahead of its timing groups: a timer that reads the model adds it to the load
    # that the top puts on an output (OpenSTA under a one-instance top gave ahb_hreadyout 404.2 ps at 10 fF
    # outside, with 18.59 fF on the pin, on release 2.0's slow model), so outputs are read at both together
    set head [lindex [split [string map {"timing()" \x01} $text] \x01] 0]
    set ::pin_capacitance($name) 0.0
    if {[regexp {\n\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $head -> capacitance]} {
      set ::pin_capacitance($name) $capacitance
    }
    set arcs {}
    foreach group [lrange [split [string map {"timing()" \x01} $text] \x01] 1 end] {
      regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $group -> related
      regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type
      set values {}
      foreach edge {rise fall} {
        set pattern [expr {[string match *_edge $type] ? "cell_$edge" : "${edge}_constraint"}]
        if {![regexp "$pattern\\(\[^)\]*\\)\\s*\\{(.*?)\\}" $group -> table]} continue
        set index {}
        regexp {index_1\("([^"]*)"\)} $table -> index
        regexp {values\("([^"]*)"\)} $table -> numbers
        dict set values $edge [list [string map {, " "} $index] [string map {, " "} $numbers]]
      }
      lappend arcs [list $related $type $values]
    }
    dict set pins $name $arcs
  }
  return $pins
}

# a table's value at a load, linear between its points and beyond its ends
proc at_load {table load} {
  lassign $table index values
  if {[llength $index] <= 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

puts [format "%-8s %-18s %-8s %-8s %-9s %9s %9s %9s  %s" corner port arc clock related abstract flat difference verdict]
foreach {flat_path library_path} $pairs {
  foreach path [list $flat_path $library_path] {
    if {![file readable $path]} {
      puts "FAIL cannot read $path"
      exit 1
    }
  }
  set file [open $flat_path]
  set flat [read $file]
  close $file
  if {[catch {dict get $flat ports} ports] || [catch {dict get $flat corner} corner] || [catch {dict get $flat load_ff} load]} {
    puts "FAIL $flat_path holds no flat figures"
    exit 1
  }
  set library [library_pins $library_path [dict keys $ports]]
  # a clock pin's min_clock_tree_path or max_clock_tree_path group counts the clock's delay into every arc
  # a second time when OpenSTA reads the model under a top (flow/model_arcs.tcl takes them out)
  set file [open $library_path]
  set text [read $file]
  close $file
  set trees [regexp -all {timing_type\s*:\s*(min|max)_clock_tree_path} $text]
  if {$trees} {
    fault "[file tail $library_path] holds $trees clock tree groups, which a top counts on top of its arcs"
  }

  dict for {port figures} $ports {
    set arcs [expr {[dict exists $library $port] ? [dict get $library $port] : {}}]
    set kinds [expr {[dict get $figures direction] eq "input" ? {setup setup_rising hold hold_rising} : {late rising_edge}}]
    foreach {arc type} $kinds {
      set measured [dict get $figures $arc]
      set modeled ""
      foreach group $arcs {
        lassign $group related group_type values
        if {$group_type ne $type} continue
        set pin_load [expr {$load + $::pin_capacitance($port)}]
        set edges [lmap edge {rise fall} {expr {[dict exists $values $edge] ? [at_load [dict get $values $edge] $pin_load] : [continue]}}]
        if {[llength $edges]} {
          set modeled [list [tcl::mathfunc::max {*}$edges] $related]
        }
      }
      if {![llength $measured] && $modeled eq ""} {
        puts [format "%-8s %-18s %-8s %-8s %-9s %9s %9s %9s  %s" $corner $port $arc - - - - - "no path"]
        continue
      }
      lassign $measured value clock
      if {$modeled eq ""} {
        puts [format "%-8s %-18s %-8s %-8s %-9s %9s %9s %9s  %s" $corner $port $arc $clock - - $value - "FAIL no arc"]
        fault "$port has no $type arc in [file tail $library_path], and the flat block times it ($arc $value ps)"
        continue
      }
      lassign $modeled model related
      if {![llength $measured]} {
        puts [format "%-8s %-18s %-8s %-8s %-9s %9.2f %9s %9s  %s" $corner $port $arc - $related $model - - "FAIL no path"]
        fault "$port has a $type arc in [file tail $library_path] but no path in the flat block"
        continue
      }
      set difference [expr {$model - $value}]
      set verdict [expr {abs($difference) <= $tolerance ? "within" : "FAIL"}]
      puts [format "%-8s %-18s %-8s %-8s %-9s %9.2f %9.2f %+9.2f  %s" $corner $port $arc $clock $related $model $value $difference $verdict]
      if {$verdict eq "FAIL"} {
        fault "$port $arc differs by [format %.2f $difference] ps at the $corner corner"
      }
    }
  }
}
puts "abstract against flat, ps: setup and hold of inputs, clock-to-output of outputs at $load fF (the model's at that load plus the pin's own capacitance); tolerance $tolerance ps"
if {$faults} {
  puts "FAIL abstract check: $faults faults"
  exit 1
}
puts "abstract check passed"

# the hold misses of the routed database, one corner and one mode a session, with extracted parasitics:
# ECO_CORNER slow, typical or fast, ECO_MODE func or shift; reads ECO_IN and writes the endpoints to ECO_LIST;
# at the typical corner also the drivers of clock pins whose slew exceeds ECO_CLOCK_SLEW, to ECO_CLOCK_LIST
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

# hand-off views of the final database for the channel top, one corner a session (HANDOFF_CORNER slow,
# typical or fast), since with both corners loaded a timing model of the fast corner takes the slow corner's
# clock-to-output: the extracted SPEF and the Liberty timing model of that corner, and at the slow corner
# also the LEF abstract and the netlist; written to HANDOFF_DIR
source $::env(PROJECT_ROOT)/flow/setup.tcl
foreach name {RESULTS_DIR REPORTS_DIR LOG_DIR OBJECTS_DIR} {
  set keep($name) $::env($name)
}
uplevel #0 [list source $::env(OBJECTS_DIR)/vars.tcl]
array set ::env [array get keep]
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(CORNERS) $::env(HANDOFF_CORNER)
# the flow loads no typical corner: the kit's TT files, the macro's only view and the port driver's TT file
if {$::env(HANDOFF_CORNER) eq "typical"} {
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
    $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the flow's scripts use a variable named corner of their own, so the corner is read from the environment here
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
set name [[ord::get_db_block] getName]

# the constraints without their port driver: write_timing_model counts a driving cell into every arc, which
# set_drive does not undo (25.7 ps at hclk), and the top gives its own drivers
set in [open $::env(PROJECT_ROOT)/flow/constraints/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell}]
close $in
set model_sdc $dir/${name}_model_$corner.sdc
set out [open $model_sdc w]
puts $out [join $lines \n]
close $out
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
source $::env(PROJECT_ROOT)/flow/final_pre.tcl
set_propagated_clock [all_clocks]

# the extraction reaches the timer only through the SPEF read back, as in the ECO sessions
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/${name}_$corner.spef
read_spef $dir/${name}_$corner.spef
# the clocks' source latency is the top's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $dir/${name}_$corner.lib
# the DFI and front-end ports' arcs against clk_ck, which the model leaves out (flow/model_arcs.tcl): with the
# divided clocks' path from clk_ck through their dividers given back and without derates, as the model is
# written
source $::env(PROJECT_ROOT)/flow/model_arcs.tcl
unset_clock_latency -source [get_clocks {clk_dfi clk_fe}]
unset_timing_derate
set arcs [model_arcs $dir/${name}_$corner.lib {dfi_* fe_*}]
utl::info FLW 996 "$arcs DFI and front-end ports given arcs against clk_ck in ${name}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $dir/$name.v
}
utl::info FLW 995 "hand-off views of $name at the $corner corner in $dir"

# functional mode, times in ps and capacitances in fF

source /opt/signoff/sdc.tcl

# clk_ck
create_clock -name clk_ck -period 833 [get_ports clk_ck]
set_clock_uncertainty -setup 25 [get_clocks clk_ck]
set_clock_uncertainty -hold 8 [get_clocks clk_ck]

# clk_dfi and clk_fe
# the divided clocks are created on the output of the kit cell inside each bypass mux, since the
# tree builder stops on a generated clock at a divider register's own output
set dfi_root [get_pins -of_objects [get_cells -hierarchical *u_dfi_mux*u_cell] -filter "direction == output"]
create_generated_clock -name clk_dfi -source [get_ports clk_ck] -edges {1 3 5} $dfi_root
set_clock_uncertainty -setup 50 [get_clocks clk_dfi]
set_clock_uncertainty -hold 8 [get_clocks clk_dfi]

# every clk_fe rise coincides with a clk_dfi rise
set fe_root [get_pins -of_objects [get_cells -hierarchical *u_fe_mux*u_cell] -filter "direction == output"]
create_generated_clock -name clk_fe -source [get_ports clk_ck] -edges {1 5 9} $fe_root
set_clock_uncertainty -setup 100 [get_clocks clk_fe]
set_clock_uncertainty -hold 8 [get_clocks clk_fe]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# clk_pt
create_clock -name clk_pt -period 833 [get_ports clk_pt]
set_clock_uncertainty -setup 25 [get_clocks clk_pt]
set_clock_uncertainty -hold 8 [get_clocks clk_pt]

# mode
# functional mode: the bypass muxes pass the divided clocks, hclk and clk_pt rather than clk_ck
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional mode; the shift mode times it
set_case_analysis 0 [get_ports scan_en]
# the AO22 of each bypass mux still passes clk_ck on A1 with its select at 0, since its output stays live,
# so that arc is disabled by name to keep clk_ck off the other roots and out of the divided clocks' latency
set_disable_timing -from A1 -to Y [get_cells -hierarchical {*u_dfi_mux.u_cell *u_fe_mux.u_cell *u_hclk_mux.u_cell *u_pt_mux.u_cell}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register-file macro has only a typical view, so it is derated twice as much
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DFI
set outside [at_mean_arrival clk_dfi]
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$outside -max 667 $dfi_inputs
set_input_delay {*}$outside -min 0 $dfi_inputs
set_output_delay {*}$outside -max 667 $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs

# PHY control
# phy_sync gets the DFI ports' share of the period on its own clock, 40% of 833 ps
set outside [at_mean_arrival clk_ck]
set_input_delay {*}$outside -max 333 [get_ports phy_sync]
set_input_delay {*}$outside -min 0 [get_ports phy_sync]

# rst_n is asserted asynchronously and enters only synchronizers (clk_fe in the clock generator, clk_dfi in
# the scheduler), so its paths are only kept short; the zero input delay on clk_fe gives them a clocked
# start, and the bound comes from the maximum delay
set_input_delay {*}[at_mean_arrival clk_fe] 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# the reset is asserted without regard to any clock, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# scan ports in functional mode, 40% of the period of the chain's registers: chains 0 to 13 hold the
# clk_ck family, chain 14 the hclk registers and chain 15 the pass-through
for {set chain 0} {$chain < 14} {incr chain} {
  set_input_delay {*}$outside -max 333 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 333 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# front end
set outside [at_mean_arrival clk_fe]
set fe_inputs [get_ports -filter "direction == input" fe_*]
set fe_outputs [get_ports -filter "direction == output" fe_*]
set_input_delay {*}$outside -max 1500 $fe_inputs
set_input_delay {*}$outside -min 0 $fe_inputs
set_output_delay {*}$outside -max 1500 $fe_outputs
set_output_delay {*}$outside -min 0 $fe_outputs

# AHB
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 1375 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1375 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]

# configuration and counters cross between hclk and clk_dfi as held words behind synchronized
# toggles, so each word path is bounded to one clk_dfi period and needs no hold check
set_max_delay 1667 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dfi]
set_max_delay 1667 -ignore_clock_latency -from [get_clocks clk_dfi] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dfi]
set_false_path -hold -from [get_clocks clk_dfi] -to [get_clocks hclk]

# pass-through
set outside [at_mean_arrival clk_pt]
set_input_delay {*}$outside -max 450 [get_ports pt_in*]
set_input_delay {*}$outside -min 0 [get_ports pt_in*]
set_output_delay {*}$outside -max 450 [get_ports pt_out*]
set_output_delay {*}$outside -min 0 [get_ports pt_out*]
set_input_delay {*}$outside -max 333 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 333 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# scan shift mode, times in ps and capacitances in fF

source /opt/signoff/sdc.tcl

# clk_ck
# in scan mode the bypass muxes put every register on clk_ck, shifted at 200 MHz
create_clock -name clk_ck -period 5000 [get_ports clk_ck]
set_clock_uncertainty -setup 150 [get_clocks clk_ck]
set_clock_uncertainty -hold 8 [get_clocks clk_ck]

# mode
# scan mode: the dividers are bypassed and the hclk and clk_pt roots are taken from clk_ck
set_case_analysis 1 [get_ports scan_mode]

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

# every port, 40% of the shift period
# scan_en is left free, so the clock gates keep their rising edges and the shift paths are timed
set outside [at_mean_arrival clk_ck]
set inputs [get_ports -filter "direction == input" {rst_n phy_sync scan_en scan_in* dfi_* fe_* ahb_* pt_in*}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

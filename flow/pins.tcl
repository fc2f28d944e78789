source $::env(PROJECT_ROOT)/flow/setup.tcl
set die [[ord::get_db_block] getDieArea]
set height [microns [$die yMax]]
lassign [floorplan_bands] core_west codec_west buffer_west front_west
set codec [format "%.3f-%.3f" $codec_west $buffer_west]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# west: clk_ck at mid-height beside the dividers, then DFI, PHY control and scan
set middle [expr {$height / 2}]
set_io_pin_constraint -pin_names clk_ck -region [format "left:%.3f-%.3f" [expr {$middle - 2}] [expr {$middle + 2}]]
set_io_pin_constraint -pin_names [port_names {dfi_* rst_n phy_sync scan_*}] -region left:*

# east: the front end
set_io_pin_constraint -pin_names [port_names fe_*] -region right:*

# north: AHB over the west band, the pass-through outputs over the codec
set_io_pin_constraint -pin_names [port_names {hclk ahb_*}] -region [format "top:0-%.3f" $codec_west]
set_io_pin_constraint -pin_names [port_names pt_out*] -region top:$codec

# south: the pass-through clock and inputs under the codec
set_io_pin_constraint -pin_names [port_names {clk_pt pt_in*}] -region bottom:$codec

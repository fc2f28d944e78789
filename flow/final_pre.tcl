# the extraction rules' sheet resistances of the M8 and M9 mesh, which the platform's RC file leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# nets that share an instance's name (the root and macro clock buffers, the dividers' scan-out buffers) take
# a suffix, since a Verilog netlist can't hold both
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# the global-route stage legalizes after each repair with the placer's default search window (500 sites by
# 100 rows), and in run 10 the south-east corner of the core, where front-end port buffers and their hold
# buffers crowd against two edges, had no free site within it for 12 hold buffers (DPL-0036); the window
# is doubled for this stage, which moves a few buffers at most 55 um
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  if {[lsearch -exact $args -max_displacement] < 0} {
    lappend args -max_displacement {1000 200}
  }
  return [flow_detailed_placement {*}$args]
}

# every global route of this stage goes on past congestion: the incremental routes after each repair do not
# inherit the first route's -allow_congestion and stop on the 30 edges that it kept (GRT-0116)
rename global_route flow_global_route
proc global_route {args} {
  if {[lsearch -exact $args -allow_congestion] < 0} {
    lappend args -allow_congestion
  }
  return [flow_global_route {*}$args]
}

# the platform holds back 25% of every routing layer; run 11's trees and hold buffers left 41 overflowing
# edges after 60 passes at that (M4 19, M6 14, M2 6, GRT-0116), and 20% cleared them; the revised write
# buffer's netlist (run 20) left 61 at 20% (M6 34, M4 21, most at the mouths of the macro columns) and 30 at
# 15%, so 10% is held back
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

# the tree builder gives every clock net it roots the double-spacing rule, and each clock gate roots one, so
# after cloning (flow/cts_pre.tcl) 565 gate outputs carry it straight to their 12 or so registers in the
# densest rows; run 11's detailed route, with the rule on them, counted 76,685 violations after its first
# pass against run 10's 42,921 and ran at half its pace; the rule is kept on the trunks above the gates and
# taken off the nets that a clock gate drives, which are short (clusters within 60 um)
set ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $net setNonDefaultRule NULL
      incr ndr_cleared
      break
    }
  }
}
utl::info FLW 980 "clock rule taken off $ndr_cleared nets driven by clock gates"

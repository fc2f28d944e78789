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

# the share of each routing layer held back, as layer and share pairs (GRT_LAYER_ADJUSTMENT, mk/flow.mk)
foreach {layer share} $::env(GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}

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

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

# the platform holds back 25% of every routing layer; run 11's trees and hold buffers left 41 overflowing
# edges after 60 passes at that (M4 19, M6 14, M2 6, GRT-0116), and 20% clears them
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

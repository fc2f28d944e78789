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

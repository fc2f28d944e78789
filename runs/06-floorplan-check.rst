Floorplan check on a good and a bad database
============================================

``make check-floorplan`` holds the placed database and the flow's settings to the floorplan and scan
targets. On the database of run 4 every item passed::

  die 129.20 x 167.96 um, core 124.85 x 163.62 um, starting utilization 53.6%
  pass outline and utilization
  placed utilization 61.1% of the core
  pass macro placement and orientation
  pass keep-outs and pass-through rows
  pass pin sides
  14331 scan flops, chain lengths 974 974 973 974 973 974 973 974 974 973 974 973 974 973 125 576
  pass scan chains
  pass routing layers

A copy of the same database was then damaged in three ways: the first macro of the west column was
turned to R0, the ``fe_wr_valid`` pin was moved to the west edge, and one scan flop's SI was
disconnected. The check failed on each, and stopped with an error::

  u_wbuf.g_data\[0\].u_data.u_macro is not fixed
  u_wbuf.g_data\[0\].u_data.u_macro is off the rows and sites
  u_wbuf.g_data\[0\].u_data.u_macro in the west column is R0
  FAIL macro placement and orientation (3)
  FAIL keep-outs and pass-through rows (1221)
  fe_wr_valid is on the west edge, east expected
  FAIL pin sides (1)
  chain 5 breaks after 354 flops
  FAIL scan chains (621)
  pass routing layers
  [ERROR FLW-0970] 4 floorplan checks failed

The turned macro no longer covered its own site, so the cells beside it fell inside its keep-out, and the
broken chain left the rest of chain 5 without a chain. The outline and the routing layers were left
intact in the copy, and passed.

First placement: scan enable and scan paths in functional timing
=================================================================

The first full run went from the first synthesis of the complete RTL through scan insertion, the floorplan
and timing-driven placement with ``make place``. Every stage check passed: both constraint files matched
every name on the synthesized netlist and left no endpoint open, the macros were legal, and the supplies
were connected.

The placed timing was dominated by ``scan_en``. The functional constraints left it free with 40% of the
clk_ck period as input delay, so every scan flop's SE pin became an endpoint of a 14,000-load net that
reached all five clock domains. The worst paths of every clock started at the port::

  clk_ck     -546.1 ps  11 cells  scan_en -> u_encoder.message_landed[116]$_DFF_P_/SE
  clk_fe     -718.9 ps  12 cells  scan_en -> u_wbuf.g_address[42].stored[21]$_DFF_P_/SE
  hclk       -589.2 ps   3 cells  scan_en -> u_ahb.hresp$_SDFF_PN0_/SE
  clk_pt     -460.7 ps  11 cells  scan_en -> u_passthru.south_stage[270]$_DFF_P_/SE

With ``scan_en`` held low in the functional constraints, the same placed database showed the functional
paths, and two scan paths that crossed between asynchronous clocks through lockup latches, because the
chains were cut from one ordering of all five trees::

  hclk      -142.5 ps   2 cells  scan_lockup_2/Q -> u_ahb.shadow[2]$_SDFFE_PN0P_/SI
  clk_pt     -44.6 ps   3 cells  scan_lockup_3/Q -> u_passthru.pt_out[187]$_DFF_P_/SI

The fix was made in two places. The functional mode now holds ``scan_en`` at 0 by case analysis, and the
shift mode times it. The stitching now gives chains 0 to 13 to the clk_ck family (clk_ck, clk_dfi and
clk_fe, which are synchronous), chain 14 to the hclk registers and chain 15 to the pass-through, so no
chain joins clocks that are asynchronous in functional mode. The scan ports of chains 14 and 15 take
their functional budgets from hclk and clk_pt.

=========================  ==================  ==================
placed, slow corner        scan_en free        scan_en held low
=========================  ==================  ==================
clk_ck worst setup         -546.1 ps           +56.9 ps
clk_dfi worst setup        -439.6 ps           +293.4 ps
clk_fe worst setup         -718.9 ps           +259.4 ps
hclk worst setup           -589.2 ps           -142.5 ps (scan)
clk_pt worst setup         -460.7 ps           -44.6 ps (scan)
=========================  ==================  ==================

The right-hand column is the first database timed again with the new functional constraints, before the
chains were restitched. Hold repair of the shift paths is left to the clock-tree stage, which must time
the shift constraints as well, since the flow itself reads only the functional file.

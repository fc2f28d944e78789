Timing correlation between the flow and sign-off
================================================

On run 10's routed database the ECO stage's slow-corner session reported setup +42.2 ps, the global-route
stage -80.9 ps and sign-off -111.6 ps. Each was traced on that database (``6_final.odb``, identical in
netlist to ``5_1_grt.odb`` and ``5_route.odb``), with the worst path of sign-off, u_decoder.u_kes.update_phase
to u_decoder.u_kes.delta[8], read pin by pin in each session, and the 20 worst endpoints compared.

What was the same
-----------------

Sign-off and the flow read the same Liberty files at each corner (the flow's ``INVBUF`` file is dated 220122,
whose library is named 211120 inside), the same SDC with its 5% derates and the 10% macro derate, the same
clock propagation, and the same extraction rules (the platform's ``rcx_patterns.rules``). Sign-off sets the
kit's via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9) on the
technology before it extracts; the flow's ``setRC.tcl`` sets the same values, and the database's layers held
them before and after it was sourced. Sign-off also edits the clock gates' ``when`` conditions in its copy
of the sequential libraries, which touches no path of this comparison.

What differed
-------------

The ECO session extracted with ``extract_parasitics`` in a session whose corner is named ``slow``. The
extraction was not annotated on that corner: ``report_net`` showed no wire capacitance on any net, so the
session timed the routed design with pin loads alone. Writing the extraction as a SPEF and reading it back
in the same session gave sign-off's figures to the hundredth of a picosecond:

==============================================  =============================  ==================
session on run 10's final database              update_phase to delta[8] (ps)  worst setup (ps)
==============================================  =============================  ==================
ECO find session as in run 10, extraction only   +172.4 (another path worst)    +42.2
same session, SPEF written and read back          -111.64                        -111.64
sign-off, func mode at SS                         -111.64                        -111.64
global route estimate (``5_1_grt.odb`` rerouted)  -76.8                          -77.5
==============================================  =============================  ==================

With the SPEF read back, the 20 worst endpoints and their slacks were those of sign-off's report. The clock
figures script already wrote and read its SPEF, so its figures of run 10 stand.

The global route's estimate is 35 ps better than the extraction on that path. Pin by pin, nearly all of the
difference lies on one net, the output of the XNOR cell ``_074857_`` (24.9 fF estimated, 37.5 fF
extracted, 85 against 104 ps for the cell and 80 against 110 ps for the buffer after it). The clock arrivals
differ by 14 to 17 ps in the same direction at launch and capture (295.5 and 251.7 ps estimated, 278.6 and
237.5 ps extracted), which the path's common clock mostly cancels.

Changes
-------

- The ECO stage's find sessions write the extraction to a SPEF and read it back, and the fix session reads
  those SPEF files (one per corner) in place of extracting again, which also keeps the router's patches
  (flow/eco_find.tcl, flow/eco_fix.tcl).
- The global-route stage repairs setup with a margin of 40 ps, which covers the 35 ps found here, and slew
  and capacitance with a margin of 20% (mk/flow.mk).
- The repairs after the tree (flow/cts_hold.tcl) already run one corner and one mode a session, as sign-off
  does; they use placement estimates, which are judged again at global route and on the routed database.

The path itself was logic-bound: with ideal clocks and placement parasitics it missed by 4.2 ps, and moving
the 2,918 cells of the solver's own fan-in cone next to its registers only reduced that to 0.5 ps. The
solver's multiplier operand is now registered a cycle ahead (the README's freeze note), and the placed
design of run 11 meets setup at SS with 40.3 ps on clk_ck.

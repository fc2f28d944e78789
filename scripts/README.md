# Scripts

These scripts hold a database of the flow to the targets of the specification that the sign-off command does
not measure. They only read: the database, the functional constraints in flow/constraints/func.sdc and the
flow's settings.

## Figures

Each figure has a make target that prints it, writes a short report under build/figures/ and fails on a
miss. The database is given as `FIGURES_ODB` (default build/flow/results/6_final.odb), and a missing file
fails.

| target | script | figure | limit |
|---|---|---|---|
| `make clock-figures` | clock_figures.tcl | insertion delay of each clock | clk_ck 350 ps, clk_dfi and clk_fe 420 ps |
| | | skew within each domain | 80 ps |
| | | skew at the registers between clk_ck and clk_dfi or clk_fe | 80 ps either way |
| | | clk_fe at the front-end port registers | 380 +/- 40 ps |
| | | each macro clock pin against its registers' mean | 30 ps early to 5 ps late |
| `make crossing-report` | crossing_report.tcl | paths, edges, slack and skew between clk_ck, clk_dfi and clk_fe | every direction found, every group met |
| `make vt-mix` | vt_mix.tcl | SLVT share of the standard cells | 28% by count |
| `make utilization` | utilization.tcl | cells, taps, fill and macros over the core | reported only |
| `make verify-turnaround` | verify_turnaround.py | clk_ck cycles from the last read-back beat to the decision | 8 |
| `make eco-hold-ends` | eco_hold_ends.tcl | the ECO's hold buffers by round and by the end of their chains (`ECO_HOLD_ODB`, default the ECO's 5_route.odb) | reported only |

The limits are the specification's, from its sections Clock tree targets, Floorplan and Throughput, and can
be overridden on the make command line (`CLOCK_SKEW`, `VT_LIMIT` and so on in mk/figures.mk). The
specification states no limit on the utilization after placement, so that figure is compared with the
starting utilization of 54% and reported only, unless `UTILIZATION_LIMIT` is given. The turnaround comes from
the smoke bench, built in build/figures/ from the working tree, and is taken only when the bench passes.

The clock figures and the crossing report time the design with propagated clocks. Parasitics follow the stage
of the database: extraction once it is routed, the global route where the database holds one, and placement
otherwise, with clock wires estimated as M5 like the tree. Each corner runs in an openroad session of its own,
both at once, because with both corners loaded the fast corner's divided clocks take the slow delays up to
their dividers. The limits apply at the slow corner, and the fast corner is reported beside it.

A register's clock arrival is the late arrival of its active edge less the edge's own time, which is the
source latency and the network latency. Clock gates are followed, and macros are kept out of the insertion
delay and the skew within a domain. The crossing skew is the launch arrival less the capture arrival over
every pair of launching and capturing elements, macro clock pins and scan lockup latches included. The
front-end port registers are the first registers behind the fe_* inputs and the last ones ahead of the fe_*
outputs. A macro clock pin is compared with the mean arrival of the registers that drive its inputs or take
its read data on the same port (w* pins with wclk, r* pins with rclk), and a negative offset is a macro
clocked early.

The crossing report groups every path between clk_ck, clk_dfi and clk_fe in either direction by launch
clock, capture clock and their edges. For each group it gives the edge times that the timer pairs, the
number of element pairs (with those at a macro clock pin counted apart) and endpoints, the worst setup slack at the slow corner, the worst hold slack at the
fast corner and the skew range at both. It writes build/figures/crossing_report.txt and the same table as a
reStructuredText fragment, crossing_report.rst. A group meets its targets with setup slack at SS and hold
slack at FF of at least 0 and the skew at SS within 80 ps either way. The report fails on any group that
misses them, printing a FAIL line for each, and on a direction with no paths at either corner.

`make figures-selftest` runs each script once where it must fail: every clock limit tightened to a few ps,
LVT held to the SLVT limit, a utilization limit of 10%, a turnaround bound of one cycle, a bench log
without its figure, a crossing from clk_pt that the design does not have, and a crossing group with both
slacks met and a skew of 81 ps. Each run must end in its own failure line, so a crash does not count, and the
selftest fails if any of them passes. The same group at 80 ps must pass.

## Hand-off

These targets read the final database (`HANDOFF_ODB`, default build/flow/results/6_final.odb) and write to
build/handoff and build/abstract. Each is shown failing on a bad input by its selftest.

| target | script | what it does |
|---|---|---|
| `make pin-order` | pin_order.tcl, pin_check.tcl | writes the pin order table and checks it against the flow's DEF and netlist: every port exactly once, on the layer, edge and position of its pin, each bus ranked 1 to its width; `make handoff` runs it first |
| `make pin-order-doc` | | copies the table to doc/pin_order.csv |
| `make abstract-check` | abstract_flat.tcl, abstract_check.tcl | times a few ports of each interface flat with the hand-off SPEF, one corner a session, and compares their setup, hold and clock-to-output with the Liberty model of the same corner; a difference over `ABSTRACT_TOLERANCE` (5 ps), a port that the flat block times and the model leaves out, or a clock tree group left in the model fails |
| `make wall-wires` | wall_wires.tcl | counts the routed signal wires across the two macro columns and the spine by layer and compares them with the free tracks; more wires than free tracks, or a database without routed wires, fails |

The pin check reads the table, the netlist and either a DEF or a LEF (`PIN_CHECK_VIEW`, by its extension), so
the same check holds the table against the hand-off LEF. `make pin-order-selftest` gives it a table with one
port twice, one missing and one on the wrong layer.

The abstract check mirrors how the timing model is written: an input's setup is its data delay from the pin
less the capture clock's delay from the clock pin plus the register's setup time, worst over every register
it reaches, and its hold the reverse with the earliest data; an output's figure is the latest arrival after
the launching edge at `ABSTRACT_LOAD` (10 fF, as in the constraints), against the model's table at that load.
The flat session has the hand-off session's conditions (`set_drive 0` at the inputs, which leaves the
constraints' driving cell in effect, no source latency, derates removed), and the divided clocks keep their
path through the dividers. `ABSTRACT_WIRES=none` times the flat
block without parasitics. The ports are `ABSTRACT_INPUTS` and `ABSTRACT_OUTPUTS`. `make
abstract-check-selftest` compares each corner's flat figures with the other corner's model, which must fail,
and the slow figures with a copy of the slow model that has a `max_clock_tree_path` group put back on
clk_ck, which must fail too: every arc already counts the clock's delay from its pin, and OpenSTA under a top
counted such a group in a second time (doc/integration.rst). The DFI and front-end arcs that
flow/model_arcs.tcl adds are the flat figures themselves, so for them the check shows only that they were
written and read back right.

The wall count cuts each column and the spine half a micron inside either side and at its middle for
east-west wires on the horizontal layers, and at the middle of each macro row for north-south wires on the
vertical layers, and shows the busiest cut of each region and layer, with the M6 count at each of the three
east-west cuts beside it. A
wire is a routed segment that runs across the cut in its layer's direction, and it takes the nearest track
of the layer's grid. Free tracks are the grid's within the region less those that power shapes and macro
obstructions cover at the cut, with the layer's spacing. `make wall-wires-selftest` gives it the placed
database, which has no routed wires and must fail.

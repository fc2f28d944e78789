FLOW_BUILD ?= $(BUILD)/flow
FLOW_THREADS ?= 8
FLOW_SOURCES ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports

# the platform overwrites DONT_USE_CELLS, so it is given here: DFFHQx4 has no scan twin, and RVT is loaded only
# for the port driver that the constraints name
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	FLOW_SOURCES="$(FLOW_SOURCES)" \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
	LOG_DIR=$(abspath $(FLOW_LOGS)) \
	REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys)

FLOW_OPENROAD = env PROJECT_ROOT=$(CURDIR) RESULTS_DIR=$(abspath $(FLOW_RESULTS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	LOG_DIR=$(abspath $(FLOW_LOGS)) OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
	openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: synth floorplan place cts grt route eco final congestion check-floorplan early paths flow-clean flow-status \
	flow-force

# stages in order, each with its database and the stage whose database it reads
FLOW_STAGES := synth floorplan place cts grt route eco final
FLOW_OUTPUT_synth := 1_synth.odb
FLOW_OUTPUT_floorplan := 2_floorplan.odb
FLOW_OUTPUT_place := 3_place.odb
FLOW_OUTPUT_cts := 4_cts.odb
FLOW_OUTPUT_grt := 5_1_grt.odb
FLOW_OUTPUT_route := 5_3_fillcell.odb
FLOW_OUTPUT_eco := 5_route.odb
FLOW_OUTPUT_final := 6_final.gds
FLOW_AFTER_floorplan := synth
FLOW_AFTER_place := floorplan
FLOW_AFTER_cts := place
FLOW_AFTER_grt := cts
FLOW_AFTER_route := grt
FLOW_AFTER_eco := route
FLOW_AFTER_final := eco

# a stage reruns when the digest of its inputs' content differs from its stamp: the files, make variables and
# tools listed with its rule, its own rule text in mk/, and the digest of the stage before it, so a change
# reruns every stage after it; the sources' dates are not read, and a stamp is written only once its stage
# has succeeded
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_STAMP := python3 scripts/flow_stamp.py

flow_spec = $(foreach stage,$(FLOW_STAGES),--stage $(stage) --output $(FLOW_OUTPUT_$(stage)) \
	$(addprefix --after ,$(FLOW_AFTER_$(stage))) $(addprefix --file ,$(FLOW_INPUTS_$(stage))) \
	$(foreach var,$(FLOW_VARS_$(stage)),--var '$(var)=$($(var))') $(addprefix --tool ,$(FLOW_TOOLS_$(stage))))

# worked out once a run, and only when a flow target is needed
FLOW_STATE = $(eval FLOW_STATE := $(shell $(FLOW_STAMP) state $(FLOW_STAMPS) $(flow_spec)))$(if \
	$(filter 0,$(.SHELLSTATUS)),,$(error flow stamps: the stages' inputs could not be read))$(FLOW_STATE)
flow_digest = $(word 2,$(subst :, ,$(filter $(1):%,$(FLOW_STATE))))
flow_stale = $(if $(filter $(1):%:stale,$(FLOW_STATE)),flow-force)

# prerequisites of a stage's database: the database before it, which recipes read as $<, with its stamp
# written first, and flow-force while the stage is stale
flow_stage = $(if $(FLOW_AFTER_$(1)),$(FLOW_RESULTS)/$(FLOW_OUTPUT_$(FLOW_AFTER_$(1)))) \
	$(call flow_stale,$(1)) $(if $(FLOW_AFTER_$(1)),| $(FLOW_STAMPS)/$(FLOW_AFTER_$(1)))

.SECONDEXPANSION:

define flow_stamp_rule
$(FLOW_STAMPS)/$(1): $(FLOW_RESULTS)/$(FLOW_OUTPUT_$(1)) $$$$(call flow_stale,$(1))
	@mkdir -p $(FLOW_STAMPS)
	@$(FLOW_STAMP) write $(FLOW_STAMPS) $(1) $$(call flow_digest,$(1)) $$(flow_spec)
	@echo "stamped $(1)"
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stamp_rule,$(stage))))

flow-force:

# each stage, its reason if stale; reads only
flow-status:
	@FLOW_RESULTS=$(FLOW_RESULTS) $(FLOW_STAMP) status $(FLOW_STAMPS) $(flow_spec)

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place
cts: $(FLOW_STAMPS)/cts
grt: $(FLOW_STAMPS)/grt
route: $(FLOW_STAMPS)/route
final: $(FLOW_STAMPS)/final
congestion: $(FLOW_RESULTS)/3_grt.odb

FLOW_INPUTS_synth := design.json $(FLOW_SOURCES) flow/config.mk flow/constraints/func.sdc flow/constraints/shift.sdc \
	flow/check_constraints.tcl flow/setup.tcl flow/synth_canonicalize.tcl
FLOW_VARS_synth := FLOW_DONT_USE
FLOW_TOOLS_synth := yosys openroad flow-scripts
$(FLOW_RESULTS)/1_synth.odb: $$(call flow_stage,synth)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	$(ORFS) vars
	FLOW_MODE=func $(FLOW_OPENROAD) flow/check_constraints.tcl > $(FLOW_LOGS)/1_check_func.log 2>&1 || \
		(tail -20 $(FLOW_LOGS)/1_check_func.log; exit 1)
	FLOW_MODE=shift $(FLOW_OPENROAD) flow/check_constraints.tcl > $(FLOW_LOGS)/1_check_shift.log 2>&1 || \
		(tail -20 $(FLOW_LOGS)/1_check_shift.log; exit 1)

FLOW_INPUTS_floorplan := flow/layout.mk flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl \
	flow/supply_check.tcl
$(FLOW_RESULTS)/2_floorplan.odb: $$(call flow_stage,floorplan)
	$(ORFS) do-floorplan

FLOW_INPUTS_place := flow/layout.mk flow/scan_stitch.tcl flow/pins.tcl flow/scan_enable.tcl flow/place_checks.tcl
$(FLOW_RESULTS)/3_place.odb: $$(call flow_stage,place)
	$(ORFS) do-place

# the tree and its setup repair, then hold repair one corner and one mode a session (flow/cts_hold.tcl),
# slow corner first, whose session guards setup exactly
HOLD_SESSIONS := slow-func slow-shift fast-func fast-shift
FLOW_INPUTS_cts := flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_hold.tcl flow/scan_reorder.tcl
FLOW_VARS_cts := HOLD_SESSIONS
$(FLOW_RESULTS)/4_cts.odb: $$(call flow_stage,cts)
	rm -f $@ $(FLOW_RESULTS)/4_2_hold_*.odb
	$(ORFS) do-cts
	mv $@ $(FLOW_RESULTS)/4_1_setup.odb
	input=$(abspath $(FLOW_RESULTS))/4_1_setup.odb; \
	for session in $(HOLD_SESSIONS); do \
	  output=$(abspath $(FLOW_RESULTS))/4_2_hold_$$session.odb; \
	  HOLD_CORNER=$${session%-*} HOLD_MODE=$${session#*-} HOLD_IN=$$input HOLD_OUT=$$output \
	    SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 $(FLOW_OPENROAD) flow/cts_hold.tcl \
	    > $(FLOW_LOGS)/4_2_hold_$$session.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_2_hold_$$session.log; exit 1; }; \
	  grep -h "RSZ-0032\|RSZ-0046\|worst slack\|tns" $(FLOW_LOGS)/4_2_hold_$$session.log; \
	  input=$$output; \
	done; \
	cp $$input $@

# global route with repair, detailed route and fill, then the final database, its report and the GDS
# the global route's repair times both corners in one session, which gives the divided clocks the slow
# corner's source latency at the fast corner too and so shows hold misses on the crossings that a session of
# one corner doesn't see; it repairs setup and only hold misses beyond 200 ps, which leaves hold to the
# one-corner sessions after the tree and to the ECO stage on the routed database
# slew and capacitance are repaired with a margin of 20%, and setup with 40 ps, since the global route's
# estimates read about 35 ps better than the extraction on run 10's worst path
GRT_MARGINS := SLEW_MARGIN=20 CAP_MARGIN=20 SETUP_SLACK_MARGIN=40 HOLD_SLACK_MARGIN=-200
# the share of each routing layer held back, as layer and share pairs, for the global route and the ECO's
# incremental route alike (flow/grt_pre.tcl); the platform holds back 25%; run 11 left 41 edges over at that
# and 20% cleared them; run 20's netlist left 61 edges over at 20% on every layer (M6 34, M4 21, M2, M5 and
# M7 2 each) and 30 at 15%, all on one column of routing cells over the north end of the west macro column
# (x = 72.4 to 73.5 um, y = 147 to 166 um), and 0 at 10%; but its detailed route from the 10% guides cleared
# far less a pass than run 17's from 20% (68,403, 23,297 and 21,336 violations after passes 0 to 2, most of
# them end-of-line keep-out, shorts and spacing on M2 to M4), so M2 and M3, where the pins are reached and
# the detailed router's misses lie, keep 20%, and the layers above, which carry the wires past the column,
# hold back less (runs/20-revised-rtl.rst, runs/21-layer-shares.rst); the stage goes on past any edge still
# over and leaves it to the detailed route, whose report lists whatever stays
GRT_LAYER_ADJUSTMENT ?= M2 0.20 M3 0.20 M4 0.10 M5 0.15 M6 0.10 M7 0.10
GRT_ARGS := -allow_congestion -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
FLOW_INPUTS_grt := flow/grt_pre.tcl
FLOW_VARS_grt := GRT_MARGINS GRT_LAYER_ADJUSTMENT GRT_ARGS
$(FLOW_RESULTS)/5_1_grt.odb: $$(call flow_stage,grt)
	$(ORFS) do-5_1_grt $(GRT_MARGINS) GRT_LAYER_ADJUSTMENT="$(GRT_LAYER_ADJUSTMENT)" GLOBAL_ROUTE_ARGS="$(GRT_ARGS)"

# detailed routing on a fixed thread count, so that a rerun repeats; it stops after ROUTE_END_ITERATION
# passes, since run 8 spent its last hour and a half on four violations, and what is left is listed in
# its DRC report for the ECO stage's incremental route
ROUTE_THREADS := 13
ROUTE_END_ITERATION := 12
FLOW_VARS_route := ROUTE_THREADS ROUTE_END_ITERATION
$(FLOW_RESULTS)/5_3_fillcell.odb: $$(call flow_stage,route)
	$(ORFS) do-5_2_route NUM_CORES=$(ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)
	$(ORFS) do-5_3_fillcell do-5_route.sdc

# the ECO of the routed database, which gives 5_route.odb, in ECO_ROUNDS rounds (flow/eco_rounds.sh): each
# finds the misses one corner and one mode a session with extracted parasitics, then mends them in one
# session by sizing, leaf clock-driver twins, in the first round clock stages moved for the crossing skew,
# buffers against slew, hold buffers, an incremental route and
# fill; the rounds from ECO_HOLD_ONLY_ROUND on place hold buffers and size the drivers of the nets still over
# the slew margin, for what the rounds before them leave or make (run 13's second round twinned and split
# too, and left hold at -47.3 ps, runs/13-eco-rounds.rst); the clock pins of flow/eco_clock_twins.txt get
# their twins in a step after round ECO_TWIN_ROUND; a third round after the twins, hold only at 5 ps, was
# tried in run 17 and taken out: its slew sizing left 9 pins over 320 ps and hold at -10.7 ps at FF
# (runs/17-eco-clock-twin.rst); run 21 takes one round, hold buffers and slew drivers only: its global route's
# repair left setup at SS met (worst 28.8 ps, at u_encoder.u_landing_gate), its
# crossings are 100 ps past what the first round's three stages can move, and each round's detailed route at
# this density takes about an hour (runs/21-layer-shares.rst); run 22 takes two rounds again, since its global
# route leaves 13 clock pins over 55 ps at the typical corner (worst 80.6 ps, behind clock-gate clones of the
# address match), which only the first round's twins mend, and one crossing 15 ps past 80 ps, within the
# first round's three stages (runs/22-empty-build.rst); a third round, hold buffers and slew drivers only,
# follows, since run 22's second route left 37 violations (three shorts) and its sign-off run read four pins over
# Liberty's 320 ps at SS, a hold buffer's input the worst at 367.9 ps; it routes again the nets of the
# violations the round before it left too, and every round after the first frees the cells the round before it
# met DRT-1231 on
ECO_ROUNDS ?= 3
ECO_HOLD_ONLY_ROUND ?= 2
ECO_TWIN_ROUND ?= 2
ECO_SESSIONS := fast-func slow-func typical-func fast-shift slow-shift typical-shift
# each round's hold margin in ps: run 14's last round, at 5 ps, left 7 endpoints at -5.8 ps at FF once routed,
# so the round of 2,113 hold buffers takes 8; run 22's second round at 8 ps left hold at FF +3.3 ps in sign-off,
# so the third, which changes few nets, takes 3 ps and mends what its find sessions read below that, not the
# hundreds of endpoints between 3 and 8 ps; one word a round
ECO_HOLD_MARGINS ?= 5 8 3
ECO_SETUP_MARGIN ?= 5
# clock pins over this slew at the typical corner have their driver split (the specification's bar is 60 ps)
ECO_CLOCK_SLEW ?= 55
# registers later than these at the slow corner have the slow stages behind them split (the specification's
# limits are 350 and 420 ps)
ECO_LATE_CK ?= 345
ECO_LATE_DIVIDED ?= 410
ECO_CLOCK_FANOUT ?= 6
ECO_CLOCK_STAGE ?= 60
# at most this many twins hang on one net a round, since each slows its siblings (run 14: a quadrant net of
# clk_fe went from 11 loads to 17, and its other leaves came 48 ps later)
ECO_CLOCK_TWINS_PER_NET ?= 2
# the first round moves clock stages of the divided clocks until their crossing registers are within the
# specification's 80 ps of clk_ck and of each other, aimed ECO_CROSSING_MARGIN ps inside it, a leaf moving to
# the input net of another leaf within ECO_CROSSING_REACH um
ECO_CROSSING_SKEW ?= 80
ECO_CROSSING_MARGIN ?= 15
ECO_CROSSING_REACH ?= 25
# a single-load buffer whose input comes over a longer wire than this is a repeater and stays
ECO_CROSSING_REPEATER ?= 30
# registers earlier than the other end by more than the aim get whole BUFx12f stages ahead of their clock
# pins, each taken as ECO_CROSSING_STAGE ps at SS, at most ECO_CROSSING_STAGES (two left the decoder's
# clk_ck registers on two leaves 36.5 and 36.9 ps short in a trial of the first round on run 12's route)
ECO_CROSSING_STAGE ?= 18
ECO_CROSSING_STAGES ?= 3
# a leaf move that does not cover the need is still made when it gains at least this
ECO_CROSSING_GAIN ?= 10
# signal pins over this slew at any corner have their net split (Liberty's limit is 320 ps), into groups of at
# most ECO_SLEW_LOADS loads and ECO_SLEW_SPAN um
ECO_SLEW_LIMIT ?= 272
# the last round sizes drivers only for pins over Liberty's limit itself
ECO_SLEW_BAR ?= 320
ECO_SLEW_LOADS ?= 24
ECO_SLEW_SPAN ?= 20
# with ECO_APPLY=0 the stage takes the detailed route's database as it is; ECO_FROM_ROUND=N in the environment
# restarts it at round N from the saved databases of the rounds before (flow/eco_rounds.sh)
ECO_APPLY ?= 1
# each round's detailed route stops after this pass at the latest, or once it is clean (run 22's second round
# left 37 violations after its ninth pass, with 123, 60 and 37 in the last three)
ECO_ROUTE_END_ITER ?= 15
eco: $(FLOW_STAMPS)/eco
FLOW_INPUTS_eco := flow/eco_rounds.sh flow/eco_find.tcl flow/eco_fix.tcl flow/eco_twins.tcl flow/eco_free_cells.txt \
	flow/eco_clock_twins.txt flow/final_pre.tcl
FLOW_VARS_eco := ECO_APPLY ECO_ROUNDS ECO_HOLD_ONLY_ROUND ECO_TWIN_ROUND ECO_SESSIONS ECO_HOLD_MARGINS ECO_SETUP_MARGIN ECO_CLOCK_SLEW ECO_LATE_CK \
	ECO_LATE_DIVIDED ECO_CLOCK_FANOUT ECO_CLOCK_STAGE ECO_CLOCK_TWINS_PER_NET ECO_CROSSING_SKEW ECO_CROSSING_MARGIN ECO_CROSSING_REACH ECO_CROSSING_REPEATER ECO_CROSSING_STAGE ECO_CROSSING_STAGES ECO_CROSSING_GAIN ECO_SLEW_LIMIT ECO_SLEW_BAR ECO_SLEW_LOADS \
	ECO_SLEW_SPAN ECO_ROUTE_END_ITER GRT_LAYER_ADJUSTMENT \
	ROUTE_THREADS
$(FLOW_RESULTS)/5_route.odb: $$(call flow_stage,eco)
	if [ "$(ECO_APPLY)" = 0 ]; then \
	  echo "eco: ECO_APPLY=0, the routed database is taken as it is"; cp $< $@; exit 0; \
	fi; \
	ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) ECO_SDC=$(abspath $(FLOW_RESULTS))/5_route.sdc \
	  ECO_ROUNDS=$(ECO_ROUNDS) ECO_SESSIONS="$(ECO_SESSIONS)" RESULTS=$(abspath $(FLOW_RESULTS)) LOGS=$(abspath $(FLOW_LOGS)) \
	  ECO_HOLD_ONLY_ROUND=$(ECO_HOLD_ONLY_ROUND) ECO_TWIN_ROUND=$(ECO_TWIN_ROUND) ECO_HOLD_MARGINS="$(ECO_HOLD_MARGINS)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	  ECO_LATE_CK=$(ECO_LATE_CK) ECO_LATE_DIVIDED=$(ECO_LATE_DIVIDED) ECO_CLOCK_FANOUT=$(ECO_CLOCK_FANOUT) \
	  ECO_CLOCK_STAGE=$(ECO_CLOCK_STAGE) ECO_CLOCK_TWINS_PER_NET=$(ECO_CLOCK_TWINS_PER_NET) \
	  ECO_CROSSING_SKEW=$(ECO_CROSSING_SKEW) ECO_CROSSING_MARGIN=$(ECO_CROSSING_MARGIN) ECO_CROSSING_REACH=$(ECO_CROSSING_REACH) ECO_CROSSING_REPEATER=$(ECO_CROSSING_REPEATER) \
	  ECO_CROSSING_STAGE=$(ECO_CROSSING_STAGE) ECO_CROSSING_STAGES=$(ECO_CROSSING_STAGES) ECO_CROSSING_GAIN=$(ECO_CROSSING_GAIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_BAR=$(ECO_SLEW_BAR) ECO_SLEW_LOADS=$(ECO_SLEW_LOADS) \
	  ECO_SLEW_SPAN=$(ECO_SLEW_SPAN) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) GRT_LAYER_ADJUSTMENT="$(GRT_LAYER_ADJUSTMENT)" \
	  REPORTS=$(abspath $(FLOW_REPORTS)) ECO_ROUTE_DRC=$(abspath $(FLOW_REPORTS))/5_route_drc.rpt \
	  FIND_OPENROAD="$(subst -threads $(FLOW_THREADS),-threads 2,$(FLOW_OPENROAD))" \
	  FIX_OPENROAD="$(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD))" \
	  bash flow/eco_rounds.sh

# the final database, its report and the GDS, from the routed database after the ECO
FLOW_INPUTS_final := flow/final_pre.tcl
FLOW_TOOLS_final := klayout
$(FLOW_RESULTS)/6_final.gds: $$(call flow_stage,final)
	$(ORFS) do-finish
	$(ORFS) do-gds

# the congestion picture needs the route in memory, so the session runs with an offscreen display
$(FLOW_RESULTS)/3_grt.odb: $(FLOW_STAMPS)/place flow/grt.tcl
	QT_QPA_PLATFORM=offscreen $(subst -exit,-gui -exit,$(FLOW_OPENROAD)) flow/grt.tcl > $(FLOW_LOGS)/3_grt.log 2>&1 || \
		(tail -20 $(FLOW_LOGS)/3_grt.log; exit 1)

# the checks read the placed database as it stands, since the RTL moves under it; run make place first
check-floorplan:
	FLOW_ODB=$(abspath $(FLOW_RESULTS))/3_place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# the worst setup paths of each clock on the placed design, by unit and depth
paths:
	$(FLOW_OPENROAD) flow/report_paths.tcl > $(FLOW_REPORTS)/3_paths.txt 2>&1
	grep " ps " $(FLOW_REPORTS)/3_paths.txt

early:
	signoff run signoff/anthem_wve.toml --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_BUILD)/objects $(FLOW_STAMPS)

flow-vars:
	$(ORFS) vars

# hand-off views for the channel top, from the final database: GDS, LEF abstract, netlist, the constraints
# of both modes, and per corner the extracted SPEF and a Liberty timing model, each corner in a session of
# its own (flow/handoff.tcl); written to build/handoff
HANDOFF_DIR := $(BUILD)/handoff
.PHONY: handoff
handoff: $(FLOW_STAMPS)/final flow/handoff.tcl flow/model_arcs.tcl
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	status=0; \
	for corner in slow typical fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	    $(subst -threads $(FLOW_THREADS),-threads 4,$(FLOW_OPENROAD)) flow/handoff.tcl \
	    > $(FLOW_LOGS)/7_handoff_$$corner.log 2>&1 & \
	done; \
	for corner in slow typical fast; do wait -n || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 5 $(FLOW_LOGS)/7_handoff_*.log; exit 1; }
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/anthem_wve.gds
	cp flow/constraints/func.sdc $(HANDOFF_DIR)/anthem_wve_func.sdc
	cp flow/constraints/shift.sdc $(HANDOFF_DIR)/anthem_wve_shift.sdc
	for view in anthem_wve.gds anthem_wve.lef anthem_wve.v anthem_wve_slow.lib anthem_wve_typical.lib \
	    anthem_wve_fast.lib anthem_wve_slow.spef anthem_wve_typical.spef anthem_wve_fast.spef anthem_wve_func.sdc anthem_wve_shift.sdc; do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view missing or empty"; exit 1; }; \
	done
	$(MAKE) --no-print-directory pin-order
	ls -l $(HANDOFF_DIR)

FIGURES_BUILD := $(BUILD)/figures
FIGURES_ODB ?= $(FLOW_RESULTS)/6_final.odb
FIGURES_THREADS ?= 2

# limits from the specification's clock tree targets, in ps
export CLOCK_CK_INSERTION ?= 350
export CLOCK_DIVIDED_INSERTION ?= 420
export CLOCK_SKEW ?= 80
export CLOCK_CROSSING_SKEW ?= 80
export CLOCK_FE_PORT_TARGET ?= 380
export CLOCK_FE_PORT_TOLERANCE ?= 40
export CLOCK_MACRO_LEAD_MIN ?= -30
export CLOCK_MACRO_LEAD_MAX ?= 5
export CROSSING_DIRECTIONS ?= clk_ck:clk_dfi clk_dfi:clk_ck clk_dfi:clk_fe clk_fe:clk_dfi clk_ck:clk_fe clk_fe:clk_ck

# the specification's Vt mix, starting utilization and verify turnaround; no limit on placed utilization is
# stated, so UTILIZATION_LIMIT is empty and the figure is reported only
export VT_RESTRICTED ?= SLVT
export VT_LIMIT ?= 28
export UTILIZATION_PLANNED ?= 54
export UTILIZATION_LIMIT ?=
VERIFY_TURNAROUND_BOUND ?= 8
VERIFY_TURNAROUND_LOG ?= $(FIGURES_BUILD)/smoke.log

FIGURES_OPENROAD = env PROJECT_ROOT=$(CURDIR) FIGURES_BUILD=$(abspath $(FIGURES_BUILD)) FIGURES_ODB=$(abspath $(FIGURES_ODB)) \
	RESULTS_DIR=$(abspath $(FLOW_RESULTS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) LOG_DIR=$(abspath $(FLOW_LOGS)) \
	openroad -exit -no_init -threads $(FIGURES_THREADS)

.PHONY: clock-figures vt-mix utilization verify-turnaround crossing-report figures-selftest

# one session a corner, both at once; each reads the flow's settings with CORNERS cut to its own corner
# the typical corner's libraries, which the flow does not load: the kit's TT files, the macro and the port driver
FIGURES_TYPICAL_LIBS = $$::env(TC_NLDM_LIB_FILES) $$::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$$::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
define figures_corners
	start=$$(date +%s); \
	for corner in $(4); do \
	  mkdir -p $(FIGURES_BUILD)/$$corner; \
	  { cat $(FLOW_BUILD)/objects/vars.tcl && echo "set env(CORNERS) $$corner" && \
	    echo 'set env(TYPICAL_LIB_FILES) "$(FIGURES_TYPICAL_LIBS)"'; } > $(FIGURES_BUILD)/$$corner/vars.tcl || exit 1; \
	  FIGURES_CORNER=$$corner OBJECTS_DIR=$(abspath $(FIGURES_BUILD))/$$corner $(FIGURES_OPENROAD) $(1) \
	    > $(FIGURES_BUILD)/$(2)_$$corner.log 2>&1 & \
	  eval pid_$$corner=$$!; \
	done; \
	status=0; \
	for corner in $(4); do \
	  eval wait \$$pid_$$corner || status=1; \
	  [ -f $(FIGURES_BUILD)/$(3) ] || { echo "$(2): no output from the $$corner session"; tail -n 5 $(FIGURES_BUILD)/$(2)_$$corner.log; }; \
	done; \
	echo "$(2): $$(( $$(date +%s) - start )) s for the corners $(4)";
endef

clock-figures:
	@test -f $(FIGURES_ODB) || { echo "clock figures: no database $(FIGURES_ODB)"; exit 1; }
	@rm -f $(FIGURES_BUILD)/clock_figures_*.txt
	@$(call figures_corners,scripts/clock_figures.tcl,clock_figures,clock_figures_$$corner.txt,slow fast typical) \
	for corner in slow fast typical; do \
	  echo; cat $(FIGURES_BUILD)/clock_figures_$$corner.txt 2> /dev/null || echo "no clock figures at the $$corner corner"; \
	done; \
	cat $(FIGURES_BUILD)/clock_figures_slow.txt $(FIGURES_BUILD)/clock_figures_fast.txt \
	  $(FIGURES_BUILD)/clock_figures_typical.txt > $(FIGURES_BUILD)/clock_figures.txt 2> /dev/null; \
	exit $$status

crossing-report:
	@test -f $(FIGURES_ODB) || { echo "crossing report: no database $(FIGURES_ODB)"; exit 1; }
	@rm -f $(FIGURES_BUILD)/crossing_slow.tcl $(FIGURES_BUILD)/crossing_fast.tcl $(FIGURES_BUILD)/crossing_report.*
	@$(call figures_corners,scripts/crossing_report.tcl,crossing_report,crossing_$$corner.tcl,slow fast) \
	if [ $$status -ne 0 ]; then \
	  echo "crossing report: a corner session failed"; tail -n 3 $(FIGURES_BUILD)/crossing_report_*.log; exit 1; \
	fi; \
	FIGURES_BUILD=$(FIGURES_BUILD) tclsh scripts/crossing_report.tcl

vt-mix:
	@mkdir -p $(FIGURES_BUILD)
	@test -f $(FIGURES_ODB) || { echo "vt mix: no database $(FIGURES_ODB)"; exit 1; }
	@OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) $(FIGURES_OPENROAD) scripts/vt_mix.tcl > $(FIGURES_BUILD)/vt_mix.log 2>&1; \
	status=$$?; \
	cat $(FIGURES_BUILD)/vt_mix.txt 2> /dev/null || tail -n 5 $(FIGURES_BUILD)/vt_mix.log; \
	exit $$status

utilization:
	@mkdir -p $(FIGURES_BUILD)
	@test -f $(FIGURES_ODB) || { echo "utilization: no database $(FIGURES_ODB)"; exit 1; }
	@OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) $(FIGURES_OPENROAD) scripts/utilization.tcl > $(FIGURES_BUILD)/utilization.log 2>&1; \
	status=$$?; \
	cat $(FIGURES_BUILD)/utilization.txt 2> /dev/null || tail -n 5 $(FIGURES_BUILD)/utilization.log; \
	exit $$status

# the smoke bench, built here from the working tree and run without its throughput runs, which the
# turnaround does not need
$(FIGURES_BUILD)/smoke/sim: $(CONTROL_SMOKE_FILES) mk/figures.mk
	@mkdir -p $(FIGURES_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module smoke_tb \
	  -Mdir $(FIGURES_BUILD)/smoke -o sim $(CONTROL_SMOKE_FILES) > $(FIGURES_BUILD)/smoke.build.log 2>&1 \
	  || (tail -n 20 $(FIGURES_BUILD)/smoke.build.log; exit 1)

$(FIGURES_BUILD)/smoke.log: $(FIGURES_BUILD)/smoke/sim
	timeout 300 $(FIGURES_BUILD)/smoke/sim > $@ 2>&1 || { tail -n 5 $@; mv $@ $@.failed; exit 1; }

verify-turnaround: $(VERIFY_TURNAROUND_LOG)
	@python3 scripts/verify_turnaround.py $(VERIFY_TURNAROUND_LOG) --bound $(VERIFY_TURNAROUND_BOUND) \
	  --report $(FIGURES_BUILD)/verify_turnaround.txt

# each script run once where it must fail: limits tightened past any layout, a flavor held to the
# SLVT limit, a bound of one cycle, a log without its figure, and a crossing that the design lacks;
# each run must end in its own failure line, so a crash does not count
SELFTEST_BUILD := $(FIGURES_BUILD)/selftest

define expect_failure
	if $(2) > $(SELFTEST_BUILD)/$(1).log 2>&1; then \
	  echo "figures selftest: $(1) passed where it must fail"; status=1; \
	elif ! grep -Eq '$(3)' $(SELFTEST_BUILD)/$(1).log; then \
	  echo "figures selftest: $(1) failed without its own verdict"; tail -n 5 $(SELFTEST_BUILD)/$(1).log; status=1; \
	else \
	  echo "figures selftest: $(1) fails as it must: $$(grep -Em 1 '$(3)' $(SELFTEST_BUILD)/$(1).log)"; \
	fi;
endef

SELFTEST_MAKE = $(MAKE) --no-print-directory FIGURES_BUILD=$(SELFTEST_BUILD) FIGURES_ODB=$(abspath $(FIGURES_ODB))

figures-selftest: $(VERIFY_TURNAROUND_LOG)
	@mkdir -p $(SELFTEST_BUILD)
	@status=0; \
	$(call expect_failure,clock-figures,$(SELFTEST_MAKE) clock-figures CLOCK_CK_INSERTION=1 CLOCK_DIVIDED_INSERTION=1 \
	  CLOCK_SKEW=1 CLOCK_CROSSING_SKEW=1 CLOCK_FE_PORT_TARGET=0 CLOCK_FE_PORT_TOLERANCE=1 CLOCK_MACRO_LEAD_MIN=1000 \
	  CLOCK_MACRO_LEAD_MAX=1001,slow corner: [1-9][0-9]* misses) \
	$(call expect_failure,vt-mix,$(SELFTEST_MAKE) vt-mix VT_RESTRICTED=LVT,^LVT .*: FAIL$$) \
	$(call expect_failure,utilization,$(SELFTEST_MAKE) utilization UTILIZATION_LIMIT=10,FAIL above the limit) \
	$(call expect_failure,verify-turnaround-bound,python3 scripts/verify_turnaround.py $(VERIFY_TURNAROUND_LOG) \
	  --bound 1 --report $(SELFTEST_BUILD)/verify_turnaround_bound.txt,exceeds the bound of 1) \
	grep -v "verify turnaround" $(VERIFY_TURNAROUND_LOG) > $(SELFTEST_BUILD)/smoke_without_figure.log; \
	$(call expect_failure,verify-turnaround-missing,python3 scripts/verify_turnaround.py \
	  $(SELFTEST_BUILD)/smoke_without_figure.log --bound 8 --report $(SELFTEST_BUILD)/verify_turnaround_missing.txt,\
	  no verify turnaround line) \
	$(call expect_failure,crossing-report,$(SELFTEST_MAKE) crossing-report \
	  CROSSING_DIRECTIONS="$(CROSSING_DIRECTIONS) clk_pt:clk_ck",FAIL no paths from clk_pt to clk_ck) \
	exit $$status

SHELL := /bin/bash
BUILD := build
export TMPDIR ?= /tmp
SIGNOFF_CORES ?= 8
TEST_JOBS ?= 8

.PHONY: all test test-parts bench unit-tests flow-ci synth-ci place-ci

all: test

# the README's test command, as continuous integration runs it: the parts side by side, each part's output
# printed whole once it ends
test:
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --keep-going --output-sync=target test-parts

# the flow first, since synthesis and placement are the longest chain
test-parts: flow-ci bench unit-tests

bench:
	signoff run signoff/anthem_wve.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci

unit-tests: codec-test infra-test

include $(sort $(wildcard mk/*.mk))

# the flow through placement, and the checks of each database as soon as it stands: the four-state reset of
# the synthesized netlist beside floorplan and placement, then the constraints, the floorplan and the
# project's own checks of the placed database, each selftest beside the check that it shows failing
flow-ci: synth-ci place-ci

synth-ci: synth
	$(MAKE) --no-print-directory reset-fourstate reset-fourstate-selftest

place-ci: place $(VERIFY_TURNAROUND_LOG)
	$(MAKE) --no-print-directory early check-floorplan scan-shift scan-shift-selftest figures-selftest \
	  FIGURES_ODB=$(FLOW_RESULTS)/3_place.odb

# the full sign-off run on the final database, then the project's own checks of what signoff does not
# measure; both always run, and the target fails if either does; SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift reset-fourstate clock-figures crossing-report vt-mix utilization verify-turnaround

.PHONY: signoff own-checks

signoff: $(FLOW_STAMPS)/final
	status=0; \
	signoff run signoff/anthem_wve.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks:
	$(MAKE) -k $(OWN_CHECKS) SCAN_ODB=$(FLOW_RESULTS)/6_final.odb FIGURES_ODB=$(FLOW_RESULTS)/6_final.odb

SHELL := /bin/bash
BUILD := build
export TMPDIR ?= /tmp
SIGNOFF_CORES ?= 8

.PHONY: all test bench unit-tests flow-ci own-ci

all: test

# the README's test command, as continuous integration runs it
test: bench unit-tests flow-ci

bench:
	signoff run signoff/anthem_wve.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci

unit-tests: codec-test infra-test

flow-ci: place early check-floorplan own-ci

# the project's own checks that run without a routed database, each beside the selftest that shows it fail
own-ci: place
	$(MAKE) scan-shift scan-shift-selftest reset-fourstate reset-fourstate-selftest figures-selftest \
	  FIGURES_ODB=$(FLOW_RESULTS)/3_place.odb

include $(sort $(wildcard mk/*.mk))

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

SHELL := /bin/bash
BUILD := build
export TMPDIR ?= /tmp
SIGNOFF_CORES ?= 8

.PHONY: all test bench unit-tests flow-ci

all: test

# the README's test command, as continuous integration runs it
test: bench unit-tests flow-ci

bench:
	signoff run signoff/anthem_wve.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci

unit-tests: codec-test infra-test

flow-ci: place early check-floorplan

include $(sort $(wildcard mk/*.mk))

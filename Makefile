SHELL := /bin/bash
BUILD := build
export TMPDIR ?= /tmp

.PHONY: all test bench lock

all: test

bench:
	signoff run signoff/anthem_wve.toml --only lock,design,bench --out $(BUILD)/signoff/bench

include $(sort $(wildcard mk/*.mk))

GATES_BUILD := $(BUILD)/sims
GATES_THREADS := 4
GATES_TIMEOUT := 600
GATES_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)
# the shift runs in under a second, so its C++ is compiled unoptimized, which halves that part of the build
GATES_VERILATOR := verilator --binary --timing -j $(GATES_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
GATES_OPENROAD = env PROJECT_ROOT=$(CURDIR) RESULTS_DIR=$(abspath $(FLOW_RESULTS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	LOG_DIR=$(abspath $(FLOW_LOGS)) OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
	openroad -exit -no_init -threads $(GATES_THREADS)

# the placed database now, the routed one later
SCAN_ODB ?= $(FLOW_RESULTS)/3_place.odb

# the selftest swaps the scan inputs of two flops of one chain
SCAN_BREAK_CHAIN := 4
SCAN_BREAK := --chain $(SCAN_BREAK_CHAIN) --first 100 --second 600

.PHONY: scan-shift scan-shift-selftest

# netlist, chains and elements from the database into folder $(1)
define scan_trace
	@mkdir -p $(1)
	@test -f $(SCAN_ODB) || { echo "no database $(SCAN_ODB)"; echo "SCAN SHIFT FAIL"; exit 1; }
	@SCAN_ODB=$(abspath $(SCAN_ODB)) SCAN_BUILD=$(abspath $(1)) $(GATES_OPENROAD) tests/gates/scan_trace.tcl \
	  > $(1)/trace.log 2>&1 || { grep -v '^read_liberty' $(1)/trace.log | tail -n 20; echo "SCAN SHIFT FAIL"; exit 1; }
	@grep -E '^(WARNING net|chain )' $(1)/trace.log || true
endef

# shift simulation of netlist $(2) in folder $(1), with $(3) = - when a failure is expected
define scan_simulate
	@rm -f $(1)/report.txt $(1)/scan_shift.trace
	$(3)@python3 tests/gates/liberty_cells.py --out $(1)/cells.sv $(addprefix --lib ,$(GATES_LIBERTY)) $(2) \
	  || { echo "SCAN SHIFT FAIL"; exit 1; }
	$(3)@$(GATES_VERILATOR) --top-module scan_shift_tb -Mdir $(1)/obj -o sim tests/gates/scan_shift_tb.sv $(1)/cells.sv \
	  views/fakeregfile_64x64.sv $(2) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "SCAN SHIFT FAIL"; exit 1; }
	$(3)@cycles=$$(awk '$$2 > longest { longest = $$2 } END { print longest + 64 }' $(1)/scan_chains.txt); \
	  cd $(1) && timeout $(GATES_TIMEOUT) ./obj/sim +cycles=$$cycles > sim.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ]; then tail -n 5 sim.log; echo "simulation ended with code $$code (124 is the time-out)"; \
	    echo "SCAN SHIFT FAIL"; exit 1; fi
	$(3)@python3 tests/gates/scan_check.py $(1)/scan_chains.txt $(1)/scan_shift.trace > $(1)/report.txt; \
	  code=$$?; \
	  cat $(1)/report.txt; \
	  exit $$code
endef

scan-shift:
	$(call scan_trace,$(GATES_BUILD)/scan)
	$(call scan_simulate,$(GATES_BUILD)/scan,$(GATES_BUILD)/scan/scan_netlist.v)

# passes only when the broken chain fails and every other chain passes
scan-shift-selftest:
	$(call scan_trace,$(GATES_BUILD)/scan_selftest)
	@python3 tests/gates/scan_break.py $(SCAN_BREAK) $(GATES_BUILD)/scan_selftest/scan_elements.txt \
	  $(GATES_BUILD)/scan_selftest/scan_netlist.v $(GATES_BUILD)/scan_selftest/broken.v
	$(call scan_simulate,$(GATES_BUILD)/scan_selftest,$(GATES_BUILD)/scan_selftest/broken.v,-)
	@report=$(GATES_BUILD)/scan_selftest/report.txt; \
	  test -f $$report && tail -n 1 $$report | grep -qx 'SCAN SHIFT FAIL' \
	  && [ "$$(grep -c ' FAIL ' $$report)" = 1 ] \
	  && grep -Eq '^$(SCAN_BREAK_CHAIN) .* FAIL ' $$report \
	  || { echo "SCAN SHIFT SELFTEST FAIL: the broken chain was not caught alone"; exit 1; }
	@echo "SCAN SHIFT SELFTEST PASS: chain $(SCAN_BREAK_CHAIN) broken and caught"

# the synthesized netlist, since icarus does not take the RTL's packed-array parameters
RESET_NETLIST ?= $(FLOW_RESULTS)/1_synth.v
RESET_BREAK_PORT := dfi_cs_n_p0

.PHONY: reset-fourstate reset-fourstate-selftest

reset-fourstate:
	@GATES_TIMEOUT=$(GATES_TIMEOUT) tests/gates/reset_fourstate.sh $(GATES_BUILD)/reset $(RESET_NETLIST)

# passes only when the broken output fails and every other output passes
reset-fourstate-selftest:
	@mkdir -p $(GATES_BUILD)
	-@GATES_TIMEOUT=$(GATES_TIMEOUT) tests/gates/reset_fourstate.sh $(GATES_BUILD)/reset_selftest $(RESET_NETLIST) \
	  $(RESET_BREAK_PORT) > $(GATES_BUILD)/reset_selftest.log 2>&1
	@cat $(GATES_BUILD)/reset_selftest.log
	@log=$(GATES_BUILD)/reset_selftest.log; \
	  tail -n 1 $$log | grep -qx 'RESET FOURSTATE FAIL' \
	  && grep -Eq '^$(RESET_BREAK_PORT) +control .* FAIL$$' $$log \
	  && ! grep -E '^[a-z_0-9]+ +control .* FAIL$$' $$log | grep -vq '^$(RESET_BREAK_PORT) ' \
	  && [ "$$(grep -c ': FAIL$$' $$log)" = 4 ] \
	  || { echo "RESET FOURSTATE SELFTEST FAIL: the broken output was not caught alone"; exit 1; }
	@echo "RESET FOURSTATE SELFTEST PASS: $(RESET_BREAK_PORT) without its reset caught from every divider start"

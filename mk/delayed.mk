DELAYED_BUILD := $(BUILD)/delayed
DELAYED_PS ?= 30
DELAYED_ROOTS ?= fe dfi
DELAYED_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module anthem_wve_tb
DELAYED_MODELS := tests/delayed/AO22x1_ASAP7_75t_L.sv tests/models/ICGx1_ASAP7_75t_L.sv \
	tests/models/INVx1_ASAP7_75t_L.sv views/fakeregfile_64x64.sv
DELAYED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DELAYED_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
DELAYED_SOURCES := $(DELAYED_MODELS) $(DELAYED_RTL) $(DELAYED_BENCH) tests/delayed/delayed_trace.sv

# the selftest's copy of the scheduler raises the offer and read takes on the clk_dfi edge that clk_fe shares
DELAYED_BROKEN := $(DELAYED_BUILD)/broken/wve_sched.sv
DELAYED_BROKEN_SOURCES := $(DELAYED_MODELS) $(filter-out rtl/wve_sched.sv,$(DELAYED_RTL)) $(DELAYED_BROKEN) \
	$(DELAYED_BENCH) tests/delayed/delayed_trace.sv

.PHONY: delayed-clock delayed-clock-selftest

delayed-clock: $(DELAYED_BUILD)/obj/sim
	nice -n 10 python3 tests/delayed/delayed_compare.py --sim $< --logs $(DELAYED_BUILD)/logs \
	  --delay-ps $(DELAYED_PS) --roots $(DELAYED_ROOTS)

$(DELAYED_BUILD)/obj/sim: $(DELAYED_SOURCES) design.json mk/delayed.mk
	@mkdir -p $(DELAYED_BUILD)
	nice -n 10 $(DELAYED_VERILATOR) -Mdir $(DELAYED_BUILD)/obj -o sim $(DELAYED_SOURCES) \
	  > $(DELAYED_BUILD)/build.log 2>&1 || (tail -n 20 $(DELAYED_BUILD)/build.log; exit 1)

delayed-clock-selftest: $(DELAYED_BUILD)/broken/obj/sim
	@nice -n 10 python3 tests/delayed/delayed_compare.py --sim $< --logs $(DELAYED_BUILD)/broken/logs \
	  --delay-ps $(DELAYED_PS) --roots fe > $(DELAYED_BUILD)/broken/compare.log; \
	code=$$?; \
	grep -A 2 FAIL $(DELAYED_BUILD)/broken/compare.log | head -n 6; \
	tail -n 1 $(DELAYED_BUILD)/broken/compare.log; \
	if [ $$code -ne 0 ] && grep -q 'FAIL, differs at cycle' $(DELAYED_BUILD)/broken/compare.log \
	  && ! grep -q 'did not pass' $(DELAYED_BUILD)/broken/compare.log; then \
	  echo "delayed-clock-selftest: the broken crossing is caught"; \
	else \
	  echo "delayed-clock-selftest: FAIL, the broken crossing was not caught as a difference"; \
	  exit 1; \
	fi

$(DELAYED_BROKEN): rtl/wve_sched.sv mk/delayed.mk
	@mkdir -p $(dir $@)
	perl -0pe 's/if \(!dfi_phase\) begin\n(\s*)offer_take <= slot_took;\n(\s*)read_take <= read_took;/if (dfi_phase) begin\n$$1offer_take <= take_slot;\n$$2read_take <= take_read;/' \
	  rtl/wve_sched.sv > $@
	@if cmp -s rtl/wve_sched.sv $@; then echo "the selftest's edit matched nothing in rtl/wve_sched.sv"; rm -f $@; exit 1; fi

$(DELAYED_BUILD)/broken/obj/sim: $(DELAYED_BROKEN_SOURCES) design.json mk/delayed.mk
	nice -n 10 $(DELAYED_VERILATOR) -Mdir $(DELAYED_BUILD)/broken/obj -o sim $(DELAYED_BROKEN_SOURCES) \
	  > $(DELAYED_BUILD)/broken/build.log 2>&1 || (tail -n 20 $(DELAYED_BUILD)/broken/build.log; exit 1)

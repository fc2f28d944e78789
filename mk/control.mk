CONTROL_BUILD := $(BUILD)/control
CONTROL_SMOKE_FILES := tests/models/AO22x1_ASAP7_75t_L.sv tests/models/ICGx1_ASAP7_75t_L.sv \
	tests/models/INVx1_ASAP7_75t_L.sv views/fakeregfile_64x64.sv \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	tests/smoke/smoke_tb.sv

.PHONY: smoke

# bring-up bench of the top against a simple dfi responder: a write with its verify, reads, rewrites,
# then sustained reads and a 2:1 mix measured against the throughput targets
smoke: $(CONTROL_BUILD)/smoke/sim
	@timeout 300 $(CONTROL_BUILD)/smoke/sim +throughput > $(CONTROL_BUILD)/smoke.log 2>&1; \
	code=$$?; \
	grep -v '^-' $(CONTROL_BUILD)/smoke.log; \
	[ $$code -eq 0 ] && [ "$$(grep -v '^-' $(CONTROL_BUILD)/smoke.log | tail -n 1)" = "SMOKE PASS" ]

$(CONTROL_BUILD)/smoke/sim: $(CONTROL_SMOKE_FILES) mk/control.mk
	@mkdir -p $(CONTROL_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module smoke_tb \
	  -Mdir $(CONTROL_BUILD)/smoke -o sim $(CONTROL_SMOKE_FILES) > $(CONTROL_BUILD)/smoke.build.log 2>&1 \
	  || (tail -n 20 $(CONTROL_BUILD)/smoke.build.log; exit 1)

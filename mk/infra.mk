INFRA_BUILD := $(BUILD)/infra
INFRA_BENCHES := cells passthru clkgen ahb
INFRA_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
INFRA_MODELS := tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv tests/models/ICGx1_ASAP7_75t_L.sv

INFRA_FILES_cells := rtl/wve_sync.sv rtl/wve_clock_mux.sv rtl/wve_clock_gate.sv
INFRA_FILES_passthru := rtl/wve_passthru.sv
INFRA_FILES_clkgen := rtl/wve_sync.sv rtl/wve_clock_mux.sv rtl/wve_clkgen.sv
INFRA_FILES_ahb := rtl/wve_sync.sv rtl/wve_clock_mux.sv rtl/wve_clkgen.sv rtl/wve_ahb.sv

.PHONY: infra-test

infra-test: $(foreach bench,$(INFRA_BENCHES),$(INFRA_BUILD)/$(bench)/sim)
	@status=0; \
	for bench in $(INFRA_BENCHES); do \
	  timeout 60 $(INFRA_BUILD)/$$bench/sim +verilator+quiet > $(INFRA_BUILD)/$$bench.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $(INFRA_BUILD)/$$bench.log | tail -n 1); \
	  echo "$$bench: $$last"; \
	  if [ $$code -ne 0 ] || ! echo "$$last" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
	    grep FAIL $(INFRA_BUILD)/$$bench.log | head -n 5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# each bench is rebuilt when its sources change
define infra_bench_rule
$(INFRA_BUILD)/$(1)/sim: $(INFRA_FILES_$(1)) $(INFRA_MODELS) tests/infra/wve_$(1)_tb.sv mk/infra.mk
	@mkdir -p $(INFRA_BUILD)
	$(INFRA_VERILATOR) --top-module wve_$(1)_tb -Mdir $(INFRA_BUILD)/$(1) -o sim \
	  $(INFRA_FILES_$(1)) $(INFRA_MODELS) tests/infra/wve_$(1)_tb.sv > $(INFRA_BUILD)/$(1).build.log 2>&1 \
	  || (tail -n 20 $(INFRA_BUILD)/$(1).build.log; exit 1)
endef

$(foreach bench,$(INFRA_BENCHES),$(eval $(call infra_bench_rule,$(bench))))

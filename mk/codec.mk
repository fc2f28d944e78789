CODEC_BUILD := $(BUILD)/codec
CODEC_VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style
CODEC_CASES := tests/cases/codec_encoder.txt tests/cases/codec_decoder.txt tests/cases/codec_verify.txt
CODEC_DECODER_FILES := tests/codec/clock_gate_model.sv rtl/wve_syndrome.sv rtl/wve_kes.sv rtl/wve_chien.sv \
	rtl/wve_correct.sv rtl/wve_decoder.sv tests/codec/decoder_tb.sv
CODEC_ENCODER_FILES := tests/codec/clock_gate_model.sv rtl/wve_encoder.sv tests/codec/encoder_tb.sv
CODEC_VERIFY_FILES := rtl/wve_verify.sv tests/codec/verify_tb.sv

# verilator's own closing lines start with '- '; the decoder runs at the default and at both ends of the legal CHIEN_POSITIONS range
CODEC_BENCHES := decoder_36 decoder_24 decoder_48 encoder verify

.PHONY: vectors codec-test

vectors:
	python3 model/gen_vectors.py

codec-test: $(foreach bench,$(CODEC_BENCHES),$(CODEC_BUILD)/$(bench)/sim)
	@status=0; \
	python3 model/wve_ref.py --self-test --lines 100 > $(CODEC_BUILD)/model.log 2>&1 || status=1; \
	echo "model: $$(tail -n 1 $(CODEC_BUILD)/model.log)"; \
	mkdir -p $(CODEC_BUILD)/cases; \
	python3 model/gen_vectors.py --out $(CODEC_BUILD)/cases || status=1; \
	for file in $(CODEC_CASES); do \
	  cmp -s $$file $(CODEC_BUILD)/cases/$$(basename $$file) || { echo "$$file differs from its generator"; status=1; }; \
	done; \
	for bench in $(CODEC_BENCHES); do \
	  timeout 60 $(CODEC_BUILD)/$$bench/sim +verilator+quiet > $(CODEC_BUILD)/$$bench.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $(CODEC_BUILD)/$$bench.log | tail -n 1); \
	  echo "$$bench: $$(grep -v '^- ' $(CODEC_BUILD)/$$bench.log | tail -n 2 | head -n 1); $$last"; \
	  if [ $$code -ne 0 ] || ! echo "$$last" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
	    grep FAIL $(CODEC_BUILD)/$$bench.log | head -n 5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

define codec_bench_rule
$(CODEC_BUILD)/$(1)/sim: $(2) mk/codec.mk
	@mkdir -p $(CODEC_BUILD)
	$(CODEC_VERILATOR) --top-module $(3) $(4) -Mdir $(CODEC_BUILD)/$(1) -o sim $(2) \
	  > $(CODEC_BUILD)/$(1).build.log 2>&1 || (tail -n 20 $(CODEC_BUILD)/$(1).build.log; exit 1)
endef

$(eval $(call codec_bench_rule,decoder_36,$(CODEC_DECODER_FILES),decoder_tb,-GCHIEN_POSITIONS=36))
$(eval $(call codec_bench_rule,decoder_24,$(CODEC_DECODER_FILES),decoder_tb,-GCHIEN_POSITIONS=24))
$(eval $(call codec_bench_rule,decoder_48,$(CODEC_DECODER_FILES),decoder_tb,-GCHIEN_POSITIONS=48))
$(eval $(call codec_bench_rule,encoder,$(CODEC_ENCODER_FILES),encoder_tb,))
$(eval $(call codec_bench_rule,verify,$(CODEC_VERIFY_FILES),verify_tb,))

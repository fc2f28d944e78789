HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_OPENROAD = env PROJECT_ROOT=$(CURDIR) RESULTS_DIR=$(abspath $(FLOW_RESULTS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	LOG_DIR=$(abspath $(FLOW_LOGS)) openroad -exit -no_init -threads 2

.PHONY: pin-order pin-order-selftest pin-order-doc

# pin order of the final database, checked against the flow's DEF and netlist; make handoff builds it
PIN_ORDER := $(HANDOFF_DIR)/anthem_wve_pins.csv
PIN_CHECK_VIEW ?= $(FLOW_RESULTS)/6_final.def
PIN_CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v

handoff: pin-order

pin-order:
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	@PIN_ORDER_ODB=$(abspath $(HANDOFF_ODB)) PIN_ORDER_CSV=$(abspath $(PIN_ORDER)) $(HANDOFF_OPENROAD) scripts/pin_order.tcl \
	  > $(FLOW_LOGS)/7_pin_order.log 2>&1 || { tail -n 5 $(FLOW_LOGS)/7_pin_order.log; exit 1; }
	@grep -A 200 "^bus " $(FLOW_LOGS)/7_pin_order.log
	tclsh scripts/pin_check.tcl $(PIN_ORDER) $(PIN_CHECK_NETLIST) $(PIN_CHECK_VIEW)

# the committed copy
pin-order-doc: pin-order
	cp $(PIN_ORDER) doc/pin_order.csv

# a table with one port twice, one missing and one moved must fail the check
pin-order-selftest:
	@test -s $(PIN_ORDER) || { echo "pin order selftest: no table $(PIN_ORDER), run make pin-order"; exit 1; }
	@sed -e '3d' -e '5p' -e '7s/,M4,/,M5,/' $(PIN_ORDER) > $(HANDOFF_DIR)/pins_bad.csv
	@if tclsh scripts/pin_check.tcl $(HANDOFF_DIR)/pins_bad.csv $(PIN_CHECK_NETLIST) $(PIN_CHECK_VIEW) \
	    > $(HANDOFF_DIR)/pins_bad.log 2>&1; then \
	  echo "pin order selftest: FAIL, the damaged table passed"; exit 1; \
	fi
	@cat $(HANDOFF_DIR)/pins_bad.log
	@grep -q "^FAIL pin check" $(HANDOFF_DIR)/pins_bad.log || { echo "pin order selftest: FAIL, the check ended without its verdict"; exit 1; }
	@echo "pin order selftest: the damaged table failed as it must"

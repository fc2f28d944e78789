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

.PHONY: wall-wires wall-wires-selftest

# routed signal wires across the two macro columns and the spine, by layer, against the free tracks
WALL_ODB ?= $(FLOW_RESULTS)/6_final.odb
WALL_REPORT ?= $(HANDOFF_DIR)/wall_wires.txt

wall-wires:
	@mkdir -p $(dir $(WALL_REPORT)) $(FLOW_LOGS)
	@WALL_ODB=$(abspath $(WALL_ODB)) WALL_REPORT=$(abspath $(WALL_REPORT)) $(HANDOFF_OPENROAD) scripts/wall_wires.tcl \
	  > $(FLOW_LOGS)/7_wall_wires.log 2>&1; \
	status=$$?; \
	grep -q "^routed signal wires\|^FAIL" $(FLOW_LOGS)/7_wall_wires.log || tail -n 5 $(FLOW_LOGS)/7_wall_wires.log; \
	sed -n '/^routed signal wires/,$$p' $(FLOW_LOGS)/7_wall_wires.log | grep -v "^FAIL"; \
	grep "^FAIL" $(FLOW_LOGS)/7_wall_wires.log; \
	exit $$status

# the placed database has no routed wires and must fail
wall-wires-selftest:
	@test -f $(FLOW_RESULTS)/3_place.odb || { echo "wall wires selftest: no placed database"; exit 1; }
	@if $(MAKE) --no-print-directory wall-wires WALL_ODB=$(FLOW_RESULTS)/3_place.odb WALL_REPORT=$(HANDOFF_DIR)/wall_wires_bad.txt \
	    > $(HANDOFF_DIR)/wall_wires_bad.log 2>&1; then \
	  echo "wall wires selftest: FAIL, the placed database passed"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_DIR)/wall_wires_bad.log || { echo "wall wires selftest: FAIL, no failure line"; exit 1; }
	@echo "wall wires selftest: the placed database failed as it must"

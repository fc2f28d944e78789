HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_OPENROAD = env PROJECT_ROOT=$(CURDIR) RESULTS_DIR=$(abspath $(FLOW_RESULTS)) REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	LOG_DIR=$(abspath $(FLOW_LOGS)) openroad -exit -no_init -threads 2

.PHONY: pin-order pin-order-selftest pin-order-doc

# pin order of the final database, checked against the flow's DEF and netlist; make handoff builds it last
PIN_ORDER := $(HANDOFF_DIR)/anthem_wve_pins.csv
PIN_CHECK_VIEW ?= $(FLOW_RESULTS)/6_final.def
PIN_CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v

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

.PHONY: abstract-flat abstract-check abstract-check-selftest

# the Liberty timing abstract against the flat block's timing with its SPEF, a few ports of each interface,
# one corner a session, both at once; ABSTRACT_WIRES=none times the flat block without parasitics
ABSTRACT_INPUTS ?= dfi_rddata_w0[5] fe_wr_data[0] ahb_hwdata[0] phy_sync pt_in[0]
ABSTRACT_OUTPUTS ?= dfi_wrdata_p0[3] fe_rdata_data[0] ahb_hrdata[0] ahb_hreadyout pt_out[0]
ABSTRACT_LOAD ?= 10
ABSTRACT_TOLERANCE ?= 5
ABSTRACT_WIRES ?= spef
ABSTRACT_BUILD := $(BUILD)/abstract/$(ABSTRACT_WIRES)
ABSTRACT_PAIRS = $(foreach corner,slow fast,$(ABSTRACT_BUILD)/flat_$(corner).tcl $(HANDOFF_DIR)/anthem_wve_$(corner).lib)

abstract-flat:
	@test -f $(HANDOFF_ODB) || { echo "abstract check: no database $(HANDOFF_ODB)"; exit 1; }
	@rm -f $(ABSTRACT_BUILD)/flat_*.tcl
	@status=0; \
	for corner in slow fast; do \
	  mkdir -p $(ABSTRACT_BUILD)/$$corner; \
	  { cat $(FLOW_BUILD)/objects/vars.tcl && echo "set env(CORNERS) $$corner"; } > $(ABSTRACT_BUILD)/$$corner/vars.tcl || exit 1; \
	  spef=$(abspath $(HANDOFF_DIR))/anthem_wve_$$corner.spef; \
	  [ $(ABSTRACT_WIRES) = none ] && spef=none; \
	  ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(abspath $(HANDOFF_ODB)) ABSTRACT_SPEF=$$spef \
	    ABSTRACT_INPUTS="$(ABSTRACT_INPUTS)" ABSTRACT_OUTPUTS="$(ABSTRACT_OUTPUTS)" ABSTRACT_LOAD=$(ABSTRACT_LOAD) \
	    ABSTRACT_FLAT=$(abspath $(ABSTRACT_BUILD))/flat_$$corner.tcl OBJECTS_DIR=$(abspath $(ABSTRACT_BUILD))/$$corner \
	    $(subst -threads 2,-threads 1,$(HANDOFF_OPENROAD)) scripts/abstract_flat.tcl > $(ABSTRACT_BUILD)/flat_$$corner.log 2>&1 & \
	  eval pid_$$corner=$$!; \
	done; \
	for corner in slow fast; do \
	  eval wait \$$pid_$$corner || { status=1; echo "abstract check: the $$corner session failed"; tail -n 5 $(ABSTRACT_BUILD)/flat_$$corner.log; }; \
	done; \
	exit $$status

abstract-check: abstract-flat
	@tclsh scripts/abstract_check.tcl $(ABSTRACT_TOLERANCE) $(ABSTRACT_PAIRS) > $(ABSTRACT_BUILD)/abstract_check.txt; \
	status=$$?; \
	cat $(ABSTRACT_BUILD)/abstract_check.txt; \
	exit $$status

# the flat figures of one corner against the other corner's model must fail on their differences
abstract-check-selftest:
	@test -s $(ABSTRACT_BUILD)/flat_slow.tcl -a -s $(ABSTRACT_BUILD)/flat_fast.tcl || \
	  { echo "abstract check selftest: no flat figures in $(ABSTRACT_BUILD), run make abstract-check"; exit 1; }
	@if tclsh scripts/abstract_check.tcl $(ABSTRACT_TOLERANCE) $(ABSTRACT_BUILD)/flat_slow.tcl $(HANDOFF_DIR)/anthem_wve_fast.lib \
	    $(ABSTRACT_BUILD)/flat_fast.tcl $(HANDOFF_DIR)/anthem_wve_slow.lib > $(ABSTRACT_BUILD)/abstract_check_crossed.txt; then \
	  echo "abstract check selftest: FAIL, crossed corners passed"; exit 1; \
	fi
	@grep "differs by\|^FAIL abstract check" $(ABSTRACT_BUILD)/abstract_check_crossed.txt
	@grep -q "differs by" $(ABSTRACT_BUILD)/abstract_check_crossed.txt || { echo "abstract check selftest: FAIL, no difference found"; exit 1; }
	@echo "abstract check selftest: crossed corners failed as they must"
	@awk '/^    pin\("clk_ck"\) \{/ { print; print "      timing() {"; print "        timing_type : max_clock_tree_path;"; \
	  print "        cell_rise(scalar) {"; print "          values(\"300.0\");"; print "        }"; print "      }"; next } { print }' \
	  $(HANDOFF_DIR)/anthem_wve_slow.lib > $(ABSTRACT_BUILD)/anthem_wve_slow_tree.lib
	@if tclsh scripts/abstract_check.tcl $(ABSTRACT_TOLERANCE) $(ABSTRACT_BUILD)/flat_slow.tcl $(ABSTRACT_BUILD)/anthem_wve_slow_tree.lib \
	    > $(ABSTRACT_BUILD)/abstract_check_tree.txt; then \
	  echo "abstract check selftest: FAIL, a model with a clock tree group passed"; exit 1; \
	fi
	@grep "clock tree groups" $(ABSTRACT_BUILD)/abstract_check_tree.txt || \
	  { echo "abstract check selftest: FAIL, the clock tree group was not found"; exit 1; }
	@echo "abstract check selftest: a model with a clock tree group failed as it must"

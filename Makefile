# Natron-TL build
#
# The commands of the synthesis, layout and equivalence tools stand in tools/natron.mk, which this file
# includes. See tools/README.rst for the tools and their versions.

BUILD ?= build/natron_tl
LAYOUT_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# Sizing parameter of the CPU queues, which the RTL's default sets when empty
CPU_QUEUE_DEPTH ?=
export CPU_QUEUE_DEPTH

# Sources and constraints
RTL_PACKAGES := rtl/natron_pkg.sv $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_FILES ?= $(RTL_PACKAGES) \
  $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/rx/*.sv rtl/tx/*.sv rtl/engine/*.sv rtl/fab/*.sv))) \
  rtl/natron_tl.sv
FUNC_SDC := constraints/natron_tl.func.sdc
SHIFT_SDC := constraints/natron_tl.shift.sdc

# Results
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/natron_tl.v
LAYOUT_DIR := $(BUILD)/orfs
LAYOUT_RESULTS := $(abspath $(LAYOUT_DIR))/results/asap7/natron_tl/base
LAYOUT_REPORTS := $(abspath $(LAYOUT_DIR))/reports/asap7/natron_tl/base
PLACED_DEF := $(LAYOUT_RESULTS)/3_place.def
PLACED_NETLIST := $(LAYOUT_RESULTS)/3_place.v
CHECKS_DIR := $(BUILD)/checks

.PHONY: all ci bench synth place check-placed check-floorplan check-floorplan-bad equivalence early picture outline clean
all: place

# Checks run in CI, in order
CI_STEPS := bench synth place check-placed check-floorplan check-floorplan-bad equivalence early
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Design files and the testbench, judged by the sign-off command
bench:
	@echo "== sign-off of the design files and the testbench"
	signoff run signoff/natron_tl.toml --only lock,design,bench

synth: $(SYNTH_NETLIST)
place: $(PLACED_DEF)
equivalence: $(CHECKS_DIR)/equivalence.ok

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	@echo "== floorplan and scan check"
	@mkdir -p $(CHECKS_DIR)
	LAYOUT_DEF=$(PLACED_DEF) NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_EDIT= $(LAYOUT_TCL) scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|==)|passed|rror' $(CHECKS_DIR)/floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL|==)|passed' $(CHECKS_DIR)/floorplan.log

# The same check on a broken copy must fail
check-floorplan-bad: $(PLACED_DEF)
	@echo "== floorplan check on the bad case tests/cases/floorplan_bad.tcl, which must fail"
	@mkdir -p $(CHECKS_DIR)
	@if LAYOUT_DEF=$(PLACED_DEF) NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_CONFIG=$(CURDIR)/flow/config.mk \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_bad.tcl \
	  $(LAYOUT_TCL) scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad layout"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS_DIR)/floorplan_bad.log
	@for item in u_rx_path_flush u_tx_path_pairs pin_sides shadow_members scan_chain_2 routing_layers; do \
	  grep -q "^FAIL $$item:" $(CHECKS_DIR)/floorplan_bad.log || { echo "missed the fault $$item"; exit 1; }; done
	@echo "the bad case failed on every fault it holds"

# Constraints and taps of the placed layout, judged by the sign-off command
early: $(PLACED_DEF)
	@echo "== early sign-off on the placed layout"
	signoff run signoff/natron_tl.toml --early $(PLACED_DEF)

# Placement picture
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) PICTURE=$(abspath $(BUILD))/place.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/picture.tcl
	@echo "wrote $(BUILD)/place.png"

# Outline for a synthesized netlist
outline: $(SYNTH_NETLIST)
	NETLIST=$(SYNTH_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/outline.tcl

clean:
	rm -rf $(BUILD)

include tools/natron.mk

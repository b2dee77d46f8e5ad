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
CTS_ODB := $(LAYOUT_RESULTS)/4_cts.odb
ROUTED_ODB := $(LAYOUT_RESULTS)/5_route.odb
FINAL_ODB := $(LAYOUT_RESULTS)/6_final.odb
FINAL_DIR := $(BUILD)/final
CHECKS_DIR := $(BUILD)/checks

.PHONY: all ci ci-sim ci-layout bench reset-bridge reset-edge reset-edge-bad synth place cts route final gds check-placed check-floorplan check-floorplan-bad equivalence equivalence-bad early \
  check-targets check-targets-bad check-gate-enables check-gate-enables-bad latency-report signoff views picture route-picture layout-picture outline clean
all: place

# Checks run in CI
# The simulation checks and the layout checks share no file, so the two groups run side by side, each in
# order. The layout group takes LAYOUT_THREADS of the cores and the sign-off command's bench the rest.
CI_SIM_STEPS := bench xprop xprop-bad reset-bridge reset-edge reset-edge-bad gate-wake gate-wake-bad
CI_LAYOUT_STEPS := synth place check-placed check-floorplan check-floorplan-bad scan-flush scan-flush-bad \
  equivalence equivalence-bad early
CI_STEPS := $(CI_SIM_STEPS) $(CI_LAYOUT_STEPS)
ci:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j2 --output-sync=recurse ci-sim ci-layout; status=$$?; \
	  echo "ci: both groups ended after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] || { echo "ci: failed"; exit 1; }
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-sim:
	@start=$$(date +%s); $(MAKE) --no-print-directory -j1 $(CI_SIM_STEPS); status=$$?; \
	  echo "ci-sim: $(words $(CI_SIM_STEPS)) steps ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status

ci-layout:
	@start=$$(date +%s); $(MAKE) --no-print-directory -j1 $(CI_LAYOUT_STEPS); status=$$?; \
	  echo "ci-layout: $(words $(CI_LAYOUT_STEPS)) steps ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# Design files, the testbench, its coverage and its mutants, judged by the sign-off command
bench:
	@echo "== sign-off of the design files, the testbench, its coverage and its mutants"
	signoff run signoff/natron_tl.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

synth: $(SYNTH_NETLIST)
place: $(PLACED_DEF)
cts: $(CTS_ODB)
route: $(ROUTED_ODB)
final: $(FINAL_DIR)/natron_tl.def
gds: $(FINAL_DIR)/natron_tl.gds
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

# Clock and layout targets of the final layout, timed on its extracted parasitics
# Every target is checked in func at SS, and insertion and skew below both clock muxes also in func at FF and
# in shift at SS and FF, one session each.
TARGET_CHECK = LAYOUT_DEF=$(abspath $(FINAL_DIR))/natron_tl.def SPEF=$(LAYOUT_RESULTS)/6_final.spef \
  FLOW_CONFIG=$(CURDIR)/flow/config.mk PLAN=$(CURDIR)/doc/clocking.rst PLATFORM_DIR=$(PLATFORM_DIR)

check-targets: $(FINAL_DIR)/natron_tl.def
	@echo "== clock and layout targets, func and shift at SS and FF"
	@mkdir -p $(CHECKS_DIR)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  $(TARGET_CHECK) SDC=$(CURDIR)/constraints/natron_tl.$$mode.sdc MODE=$$mode CORNER=$$corner CHECK_EDIT= \
	    $(LAYOUT_TCL) scripts/check_clock_targets.tcl > $(CHECKS_DIR)/targets_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|==)|targets|rror' $(CHECKS_DIR)/targets_$${mode}_$$corner.log; \
	done; done; exit $$status

# The same check on a broken copy must fail, in func and in shift
check-targets-bad: $(FINAL_DIR)/natron_tl.def
	@echo "== clock target check on the bad case tests/cases/clock_targets_bad.tcl, which must fail"
	@mkdir -p $(CHECKS_DIR)
	@for mode in func shift; do \
	  if $(TARGET_CHECK) SDC=$(CURDIR)/constraints/natron_tl.$$mode.sdc MODE=$$mode CORNER=SS \
	    CHECK_EDIT=$(CURDIR)/tests/cases/clock_targets_bad.tcl $(LAYOUT_TCL) \
	    scripts/check_clock_targets.tcl > $(CHECKS_DIR)/targets_bad_$$mode.log 2>&1; then \
	    echo "the clock target check passed a bad layout in $$mode"; exit 1; fi; done
	@grep -h -E '^FAIL' $(CHECKS_DIR)/targets_bad_func.log $(CHECKS_DIR)/targets_bad_shift.log
	@for item in insertion_tl_clk skew_tl_clk trunk_rg_tx gated_share interface_dl_rx outline utilization \
	  slvt_share fence_separation; do \
	  grep -q "^FAIL $$item:" $(CHECKS_DIR)/targets_bad_func.log || { echo "missed the fault $$item"; exit 1; }; done
	@for item in insertion_scan_clk_tl skew_scan_clk_tl skew_scan_clk trunk_rg_tx_shift; do \
	  grep -q "^FAIL $$item:" $(CHECKS_DIR)/targets_bad_shift.log || { echo "missed the fault $$item in shift"; exit 1; }; done
	@echo "the bad case failed on every fault it holds"

# Setup and hold slack of every regional gate enable, in both modes at both corners, one session each
GATE_CHECK = LAYOUT_DEF=$(abspath $(FINAL_DIR))/natron_tl.def SPEF=$(LAYOUT_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR)

check-gate-enables: $(FINAL_DIR)/natron_tl.def
	@echo "== regional gate enables, func and shift at SS and FF"
	@mkdir -p $(CHECKS_DIR)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  $(GATE_CHECK) SDC=$(CURDIR)/constraints/natron_tl.$$mode.sdc MODE=$$mode CORNER=$$corner CHECK_EDIT= \
	    $(LAYOUT_TCL) scripts/check_gate_enables.tcl > $(CHECKS_DIR)/gate_enables_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|==)|gate enables|rror' $(CHECKS_DIR)/gate_enables_$${mode}_$$corner.log; \
	done; done; exit $$status

# The same check with the setup margin taken away must fail
check-gate-enables-bad: $(FINAL_DIR)/natron_tl.def
	@echo "== gate enable check on the bad case tests/cases/gate_enables_bad.tcl, which must fail"
	@mkdir -p $(CHECKS_DIR)
	@if $(GATE_CHECK) SDC=$(CURDIR)/$(FUNC_SDC) MODE=func CORNER=SS CHECK_EDIT=$(CURDIR)/tests/cases/gate_enables_bad.tcl \
	  $(LAYOUT_TCL) scripts/check_gate_enables.tcl > $(CHECKS_DIR)/gate_enables_bad.log 2>&1; then \
	  echo "the gate enable check passed a bad case"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS_DIR)/gate_enables_bad.log
	@for gate in rg_rx rg_tx rg_oce_p rg_oce_s; do \
	  grep -q "^FAIL $$gate func SS setup:" $(CHECKS_DIR)/gate_enables_bad.log || { echo "missed the gate $$gate"; exit 1; }; done
	@echo "the bad case failed on every gate"

# Trunk arrival and leaf insertion below each tap, for the latency plan, in func and in shift at SS and FF
latency-report: $(FINAL_DIR)/natron_tl.def
	@echo "== clock latency, func and shift at SS and FF"
	@mkdir -p $(CHECKS_DIR)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  $(GATE_CHECK) SDC=$(CURDIR)/constraints/natron_tl.$$mode.sdc MODE=$$mode CORNER=$$corner \
	    $(LAYOUT_TCL) scripts/report_latency.tcl > $(CHECKS_DIR)/latency_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(LATENCY|MEAN|FAIL|==)|clock latency|rror' $(CHECKS_DIR)/latency_$${mode}_$$corner.log; \
	done; done; exit $$status

# Full rebuild from synthesis to GDS and the hand-off views, the sign-off run, and the project's own target,
# gate enable and abstract checks
# The views come first, because the sign-off run compares the committed views with them.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(FINAL_DIR)
	$(MAKE) --no-print-directory final gds views
	@echo "== sign-off of the final layout into $(SIGNOFF_OUT)"
	signoff run signoff/natron_tl.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory -k check-targets check-targets-bad check-gate-enables check-gate-enables-bad \
	    latency-report check-abstract check-abstract-bad || status=1; exit $$status

# Placement picture
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) PICTURE=$(abspath $(BUILD))/place.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/picture.tcl
	@echo "wrote $(BUILD)/place.png"

# Picture of the routed layout
route-picture: $(FINAL_DIR)/natron_tl.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(FINAL_DIR))/natron_tl.def PICTURE=$(abspath $(BUILD))/route.png \
	  PICTURE_RESOLUTION=0.6 PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/picture.tcl
	@echo "wrote $(BUILD)/route.png"

# Overview for the README: macro rows, engine fences and the tl_clk trunk over the placed cells of the final layout
# The highlights need the GUI. Posterizing the render keeps the PNG small.
layout-picture: $(FINAL_DIR)/natron_tl.def
	@mkdir -p $(BUILD)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(FINAL_DIR))/natron_tl.def PICTURE=$(abspath $(BUILD))/layout.png \
	  PICTURE_MARKS=1 PLATFORM_DIR=$(PLATFORM_DIR) openroad -gui -no_init -exit flow/picture.tcl
	convert $(BUILD)/layout.png -dither None -posterize 4 png8:runs/layout.png
	@echo "wrote runs/layout.png"

# Outline for a synthesized netlist
outline: $(SYNTH_NETLIST)
	NETLIST=$(SYNTH_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/outline.tcl

# Reset X check of the RTL
XPROP_DIR ?= $(CHECKS_DIR)/xprop
xprop:
	@echo "== reset X check of the RTL"
	SIM_CMD='$(SIM_CMD)' FLOW_HOME=$(FLOW_HOME) scripts/xprop.sh $(abspath $(XPROP_DIR)) $(RTL_FILES)

# Far-domain reset handshake at every phase of the other clock, and the old scheme as its bad case
reset-bridge:
	@echo "== reset bridge check and its bad case tests/cases/rst_bridge_bad.sv"
	SIM_CMD='$(SIM_CMD)' scripts/reset_bridge.sh $(abspath $(BUILD))/reset_bridge

# Applied far-domain resets of the whole block change only at their own clock edges
reset-edge:
	@echo "== reset edge check of the RTL"
	SIM_CMD='$(SIM_CMD)' FLOW_HOME=$(FLOW_HOME) scripts/reset_edge.sh $(abspath $(BUILD))/reset_edge $(RTL_FILES)

# The same check with the bridge's old scheme must fail
RESET_EDGE_BAD_FILES := $(patsubst rtl/common/natron_rst_bridge.sv,tests/cases/rst_bridge_bad.sv,$(RTL_FILES))
reset-edge-bad:
	@echo "== reset edge check on the bad case tests/cases/rst_bridge_bad.sv, which must fail"
	@if SIM_CMD='$(SIM_CMD)' FLOW_HOME=$(FLOW_HOME) scripts/reset_edge.sh $(abspath $(BUILD))/reset_edge_bad \
	  $(RESET_EDGE_BAD_FILES); then echo "the reset edge check passed the bad case"; exit 1; fi
	@echo "the bad case failed as it must"

# The same check with the lockstep error flag left out of reset must fail on the interrupt outputs
XPROP_BAD_FILES := $(patsubst rtl/engine/lockstep.sv,tests/cases/xprop_bad/lockstep.sv,$(RTL_FILES))
xprop-bad:
	@echo "== reset X check of the bad case tests/cases/xprop_bad/lockstep.sv, which must fail"
	@if SIM_CMD='$(SIM_CMD)' FLOW_HOME=$(FLOW_HOME) scripts/xprop.sh $(abspath $(XPROP_DIR))_bad $(XPROP_BAD_FILES) \
	  > $(abspath $(XPROP_DIR))_bad.log 2>&1; then \
	  cat $(abspath $(XPROP_DIR))_bad.log; echo "the reset X check passed a missing reset"; exit 1; fi
	@grep -E '^(FAIL|PASS) ' $(abspath $(XPROP_DIR))_bad.log
	@grep -q '^FAIL irq: ' $(abspath $(XPROP_DIR))_bad.log || { echo "the check missed the unknown irq_err"; exit 1; }
	@echo "the bad case failed on the interrupt outputs"

# Shift a flush pattern through every scan chain of the placed netlist
# The netlist is not made a prerequisite, so that a stale layout is never rebuilt here. A missing one fails.
STITCH_LOG := $(abspath $(LAYOUT_DIR))/logs/asap7/natron_tl/base/3_3_place_gp.log
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_FLUSH_DIR ?= $(CHECKS_DIR)/scan_flush
scan-flush:
	@echo "== scan flush of $(SCAN_NETLIST)"
	SIM_CMD='$(SIM_CMD)' FLOW_HOME=$(FLOW_HOME) scripts/scan_flush.sh $(SCAN_NETLIST) $(STITCH_LOG) $(abspath $(SCAN_FLUSH_DIR))

# The same flush on a netlist with one chain cut must fail on that chain alone
# The cut is made at a named flop, so that it survives resynthesis; the chain that holds it follows placement.
scan-flush-bad:
	@echo "== scan flush of the bad case tests/cases/scan_flush_bad.sed, which must fail"
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan flush: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(abspath $(SCAN_FLUSH_DIR))_bad_netlist
	sed -f tests/cases/scan_flush_bad.sed $(SCAN_NETLIST) > $(abspath $(SCAN_FLUSH_DIR))_bad_netlist/3_place.v
	@if cmp -s $(SCAN_NETLIST) $(abspath $(SCAN_FLUSH_DIR))_bad_netlist/3_place.v; then \
	  echo "the bad case changed nothing in $(SCAN_NETLIST)"; exit 1; fi
	@if SIM_CMD='$(SIM_CMD)' FLOW_HOME=$(FLOW_HOME) scripts/scan_flush.sh $(abspath $(SCAN_FLUSH_DIR))_bad_netlist/3_place.v \
	  $(STITCH_LOG) $(abspath $(SCAN_FLUSH_DIR))_bad > $(abspath $(SCAN_FLUSH_DIR))_bad.log 2>&1; then \
	  cat $(abspath $(SCAN_FLUSH_DIR))_bad.log; echo "the scan flush passed a broken netlist"; exit 1; fi
	@grep -E '^(FAIL|PASS) ' $(abspath $(SCAN_FLUSH_DIR))_bad.log
	@failed=$$(grep -c '^FAIL chain ' $(abspath $(SCAN_FLUSH_DIR))_bad.log); \
	  passed=$$(grep -c '^PASS chain ' $(abspath $(SCAN_FLUSH_DIR))_bad.log); \
	  [ "$$failed" -eq 1 ] && [ "$$passed" -eq 7 ] || { echo "expected one failing chain and seven passing, got $$failed and $$passed"; exit 1; }
	@grep -q '^FAIL trace: chain ' $(abspath $(SCAN_FLUSH_DIR))_bad.log || { echo "the trace missed the cut"; exit 1; }
	@echo "the bad case failed on the cut chain and on no other"

# Wake bounds of the regional gates, asserted through every bench run
# The assertions reach inside the block, which the sign-off bench must not do, so they run here.
GATE_WAKE_DIR ?= $(CHECKS_DIR)/gate_wake
gate-wake:
	@echo "== gate wake check of the RTL"
	SIM_CMD='$(SIM_CMD)' FLOW_HOME=$(FLOW_HOME) scripts/gate_wake.sh $(abspath $(GATE_WAKE_DIR)) $(RTL_FILES)

# The same check with the receive gate closing a cycle late must fire in one short run
GATE_WAKE_BAD_DIR = $(abspath $(GATE_WAKE_DIR))_bad
gate-wake-bad:
	@echo "== gate wake check of the bad case tests/cases/gate_wake_bad.sed, which must fire"
	@mkdir -p $(GATE_WAKE_BAD_DIR)_rtl
	sed -f tests/cases/gate_wake_bad.sed rtl/rx/rx_path.sv > $(GATE_WAKE_BAD_DIR)_rtl/rx_path.sv
	@if cmp -s rtl/rx/rx_path.sv $(GATE_WAKE_BAD_DIR)_rtl/rx_path.sv; then \
	  echo "the bad case changed nothing in rtl/rx/rx_path.sv"; exit 1; fi
	SIM_CMD='$(SIM_CMD)' FLOW_HOME=$(FLOW_HOME) RUNS=latency EXPECT=fire scripts/gate_wake.sh $(GATE_WAKE_BAD_DIR) \
	  $(patsubst rtl/rx/rx_path.sv,$(GATE_WAKE_BAD_DIR)_rtl/rx_path.sv,$(RTL_FILES)) > $(GATE_WAKE_BAD_DIR).log 2>&1 \
	  || { cat $(GATE_WAKE_BAD_DIR).log; echo "the gate wake check missed a late close"; exit 1; }
	@grep -E '^(PASS|FAIL|FIRED)|still open' $(GATE_WAKE_BAD_DIR).log
	@grep -q 'gate wake: rg_rx still open after 2 idle cycles' $(GATE_WAKE_BAD_DIR).log \
	  || { echo "the check fired, but not on the late close of rg_rx"; exit 1; }
	@echo "the bad case fired on the late close of rg_rx"

clean:
	rm -rf $(BUILD)

include tools/natron.mk

.PHONY: scan-flush scan-flush-bad xprop xprop-bad gate-wake gate-wake-bad

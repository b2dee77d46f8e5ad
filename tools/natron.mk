# Natron-TL tool commands
#
# The root Makefile includes this file. Everything that names the team's tools stands here: gatesyn for
# synthesis, laypnr for the layout stages and the layout checks, eqcheck for equivalence and poppy for
# simulation.

SYNTH_CMD := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_TCL := $(LAYOUT_EXE) -no_splash -exit
EQUIV_CMD := eqcheck

# Simulation, four-state from X, with {files} and {top} filled in by the scripts
SIM_CMD := poppy sim --timescale 1ns/10ps -nospecify -f {files} --top {top}

# Synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@echo "== synthesis of $(words $(RTL_FILES)) files into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR)
	NATRON_THREADS=$(LAYOUT_THREADS) $(SYNTH_CMD) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-04[0-2]\]|^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log

# Layout through detailed placement
# The flow's own synthesis step is skipped: the netlist and constraints are copied in, and make is told to
# treat them as up to date, or it would redo every stage on each call.
ORFS_CMD := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  NATRON_BUILD=$(abspath $(BUILD)) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Hooks of the stages after placement, and scripts run outside the flow, do not reach the placed layout.
LATE_FLOW_FILES := flow/check_placed.tcl flow/outline.tcl flow/picture.tcl flow/clock_trunk.tcl \
  flow/cts_repair.tcl flow/clock_report.tcl flow/port_buffers.tcl flow/final_rc.tcl flow/views.tcl
$(PLACED_DEF): $(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk \
  $(filter-out $(LATE_FLOW_FILES),$(wildcard flow/*.tcl))
	@echo "== layout through detailed placement in $(LAYOUT_DIR)"
	@rm -rf $(LAYOUT_DIR)
	@mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(ORFS_CMD) place > $(LAYOUT_DIR)/flow.log 2>&1 || { grep -B2 -A8 -i 'error' $(LAYOUT_DIR)/flow.log | tail -40; exit 1; }
	@grep -E '^\[INFO FLW-09(21|30|40|51)\]|^Elapsed time' $(LAYOUT_DIR)/flow.log
	@cat $(LAYOUT_REPORTS)/3_place_slack.txt

# Constraints, macros, placement and supplies of the placed layout, in both modes
check-placed: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)
	@for mode in func shift; do \
	  echo "== placed design checks, $$mode mode"; \
	  LAYOUT_DEF=$(PLACED_DEF) SDC=$(CURDIR)/constraints/natron_tl.$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_TCL) flow/check_placed.tcl > $(CHECKS_DIR)/placed_$$mode.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^Placed design checks' $(CHECKS_DIR)/placed_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Equivalence of the placed netlist and the RTL
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one level down. The scan outputs leave both designs, and scan_en is held low.
EQUIV_DIR = $(realpath $(BUILD))/equivalence
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

$(CHECKS_DIR)/equivalence.ok: $(PLACED_DEF) $(RTL_FILES) tools/eqcheck/natron_tl.yaml tools/eqcheck/drop_scan_out.tcl
	@echo "== equivalence of the placed netlist and the RTL in $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR) $@
	@mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(CHECKS_DIR)
	$(SYNTH_CMD) ref --top natron_tl $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  $(if $(CPU_QUEUE_DEPTH),-G CPU_QUEUE_DEPTH=$(CPU_QUEUE_DEPTH)) \
	  -o $(EQUIV_DIR)/ref/natron_tl.v --findings $(EQUIV_DIR)/ref/natron_tl.found $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_scan_out.tcl $(PLACED_NETLIST) $(EQUIV_DIR)/net/natron_tl.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	libs=$$(for lib in $(EQUIV_LIBS); do printf "'%s', " $$lib; done); \
	  sed "s|@LIBS@|$${libs%, }|" tools/eqcheck/natron_tl.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_CMD) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|difference' $(EQUIV_DIR)/run.log; [ $$status -eq 0 ]
	@touch $@

# Equivalence of a netlist with one output buffer inverted, which must end in a difference
EQUIV_BAD_DIR = $(realpath $(BUILD))/equivalence_bad

equivalence-bad: $(CHECKS_DIR)/equivalence.ok
	@echo "== equivalence of the bad case tests/cases/equivalence_bad.sed, which must fail"
	@rm -rf $(EQUIV_BAD_DIR)
	@mkdir -p $(EQUIV_BAD_DIR)/net
	cp -r $(EQUIV_DIR)/ref $(EQUIV_DIR)/stages $(EQUIV_DIR)/job.yaml $(EQUIV_BAD_DIR)/
	sed -f tests/cases/equivalence_bad.sed $(EQUIV_DIR)/net/natron_tl.v > $(EQUIV_BAD_DIR)/net/natron_tl.v
	@if cmp -s $(EQUIV_DIR)/net/natron_tl.v $(EQUIV_BAD_DIR)/net/natron_tl.v; then \
	  echo "the bad case changed nothing in the netlist"; exit 1; fi
	cd $(EQUIV_BAD_DIR) && $(EQUIV_CMD) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|difference' $(EQUIV_BAD_DIR)/run.log | cut -c1-300; \
	  if [ $$status -ne 1 ]; then echo "the equivalence check ended with $$status on an inverted output, not 1"; exit 1; fi
	@echo "the bad case failed with a difference"

# Clock trees and post-tree repair
$(CTS_ODB): $(PLACED_DEF) flow/clock_trunk.tcl flow/cts_repair.tcl flow/clock_report.tcl
	@echo "== clock trees and repair in $(LAYOUT_DIR)"
	@rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(ORFS_CMD) cts > $(LAYOUT_DIR)/cts.log 2>&1 || { grep -B2 -A8 -i 'error' $(LAYOUT_DIR)/cts.log | tail -40; exit 1; }
	@grep -E '^\[INFO FLW-09(7[3-9]|80)\]|^Elapsed time' $(LAYOUT_DIR)/cts.log
	@cat $(LAYOUT_REPORTS)/4_clock_arrivals_repaired.txt

# Global and detailed routing, fill cells
$(ROUTED_ODB): $(CTS_ODB) flow/port_buffers.tcl
	@echo "== routing in $(LAYOUT_DIR)"
	@rm -f $(LAYOUT_RESULTS)/6_*
	$(ORFS_CMD) route > $(LAYOUT_DIR)/route.log 2>&1 || { grep -B2 -A8 -i 'error' $(LAYOUT_DIR)/route.log | tail -40; exit 1; }
	@grep -E '^\[INFO GRT-0096\]|^Total wire length|^Elapsed time|violations' $(LAYOUT_DIR)/route.log | tail -20

# Final report, DEF, netlist, SPEF and the merged GDS
$(FINAL_ODB): $(ROUTED_ODB) flow/final_rc.tcl
	@echo "== final report and GDS in $(LAYOUT_DIR)"
	@rm -f $(LAYOUT_RESULTS)/6_*
	$(ORFS_CMD) finish > $(LAYOUT_DIR)/finish.log 2>&1 || { grep -B2 -A8 -i 'error' $(LAYOUT_DIR)/finish.log | tail -40; exit 1; }
	@grep -E '^Elapsed time' $(LAYOUT_DIR)/finish.log

# Layout files for sign-off and hand-off
$(FINAL_DIR)/natron_tl.def: $(FINAL_ODB)
	@mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(FINAL_DIR)/natron_tl.gds: $(FINAL_ODB)
	@mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.gds $@

# Hand-off views: GDS, netlist, parasitics and constraints, the abstract, and a timing model per mode and corner
# The models are timed from constraints without set_driving_cell, which would add the port driver's delay
# to every arc. The functional session of a corner extracts its parasitics, so it runs before shift.
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_TIMING := $(CURDIR)/tools/view_timing.tcl
views: $(FINAL_ODB) $(FINAL_DIR)/natron_tl.gds flow/views.tcl $(VIEW_TIMING) $(FUNC_SDC) $(SHIFT_SDC)
	@echo "== hand-off views in $(VIEWS_DIR)"
	@rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(FINAL_DIR)/natron_tl.gds $(VIEWS_DIR)/natron_tl.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS_DIR)/natron_tl.v
	@for mode in $(VIEW_MODES); do \
	  cp constraints/natron_tl.$$mode.sdc $(VIEWS_DIR)/ && \
	  grep -v '^set_driving_cell' constraints/natron_tl.$$mode.sdc > $(VIEWS_WORK)/natron_tl.$$mode.sdc || exit 1; \
	done
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode FINAL_ODB=$(FINAL_ODB) SDC=$(abspath $(VIEWS_WORK))/natron_tl.$$mode.sdc \
	    VIEWS_DIR=$(abspath $(VIEWS_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) TIMER_SETUP=$(VIEW_TIMING) \
	    $(LAYOUT_TCL) flow/views.tcl > $(VIEWS_WORK)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$${mode}_$$corner.log; exit 1; }; \
	  grep '^Wrote' $(VIEWS_WORK)/$${mode}_$$corner.log; \
	done; done

# Each timing model against the flat block, timed on the same parasitics
# The views are no prerequisite, so that a stale layout is never rebuilt here. Missing views fail.
ABSTRACT_CHECK = FINAL_ODB=$(FINAL_ODB) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(abspath $(CHECKS_DIR)) TIMER_SETUP=$(VIEW_TIMING)

.PHONY: check-abstract check-abstract-bad
check-abstract:
	@echo "== timing abstracts against the flat block"
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  suffix=$$(echo $$corner | tr A-Z a-z); \
	  $(ABSTRACT_CHECK) CHECK_MODE=$$mode CHECK_CORNER=$$corner LIBERTY=$(abspath $(VIEWS_DIR))/natron_tl_$${mode}_$$suffix.lib \
	    SPEF=$(abspath $(VIEWS_DIR))/natron_tl_$$suffix.spef SDC=$(abspath $(VIEWS_WORK))/natron_tl.$$mode.sdc \
	    $(LAYOUT_TCL) scripts/check_abstract.tcl > $(CHECKS_DIR)/abstract_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|==)|^Abstract check' $(CHECKS_DIR)/abstract_$${mode}_$$corner.log \
	    || tail -5 $(CHECKS_DIR)/abstract_$${mode}_$$corner.log; \
	done; done; \
	cat $(CHECKS_DIR)/abstract_*_[SF][SF].log | awk '/^Abstract check/ { passed += $$(NF-3); failed += $$(NF-1) } \
	  END { print "abstract check: " passed + 0 " passed, " failed + 0 " failed" }'; \
	exit $$status

# The same check must fail on the other corner's model, and on a model with planted faults
ABSTRACT_BAD_DIR = $(abspath $(CHECKS_DIR))/abstract_bad
check-abstract-bad:
	@echo "== abstract check of the FF model against the flat block at SS, which must fail"
	@mkdir -p $(ABSTRACT_BAD_DIR)
	@if $(ABSTRACT_CHECK) CHECK_MODE=func CHECK_CORNER=SS LIBERTY=$(abspath $(VIEWS_DIR))/natron_tl_func_ff.lib \
	  SPEF=$(abspath $(VIEWS_DIR))/natron_tl_ss.spef SDC=$(abspath $(VIEWS_WORK))/natron_tl.func.sdc \
	  $(LAYOUT_TCL) scripts/check_abstract.tcl > $(ABSTRACT_BAD_DIR)/corner.log 2>&1; then \
	  echo "the abstract check passed the other corner's model"; exit 1; fi
	@grep -E '^FAIL|^Abstract check' $(ABSTRACT_BAD_DIR)/corner.log
	@for item in insertion/tl_clk insertion/fab_clk dl_rx/output_max dl_tx/output_max dl_fc/output_max \
	  s_axi/output_max m_axi/output_max irq/output_max; do \
	  grep -q "^FAIL func SS $$item:" $(ABSTRACT_BAD_DIR)/corner.log || { echo "missed the corner in $$item"; exit 1; }; done
	@echo "== abstract check of the bad case tests/cases/abstract_bad.sed, which must fail"
	sed -f tests/cases/abstract_bad.sed $(VIEWS_DIR)/natron_tl_func_ss.lib > $(ABSTRACT_BAD_DIR)/natron_tl_func_ss.lib
	@if cmp -s $(VIEWS_DIR)/natron_tl_func_ss.lib $(ABSTRACT_BAD_DIR)/natron_tl_func_ss.lib; then \
	  echo "the bad case changed nothing in the model"; exit 1; fi
	@if $(ABSTRACT_CHECK) CHECK_MODE=func CHECK_CORNER=SS LIBERTY=$(ABSTRACT_BAD_DIR)/natron_tl_func_ss.lib \
	  SPEF=$(abspath $(VIEWS_DIR))/natron_tl_ss.spef SDC=$(abspath $(VIEWS_WORK))/natron_tl.func.sdc \
	  $(LAYOUT_TCL) scripts/check_abstract.tcl > $(ABSTRACT_BAD_DIR)/edits.log 2>&1; then \
	  echo "the abstract check passed a model with planted faults"; exit 1; fi
	@grep -E '^FAIL|^Abstract check' $(ABSTRACT_BAD_DIR)/edits.log
	@for fault in "dl_tx/hold: no arc for dl_tx_ready" "irq/output_max: irq_err has a clock-to-output arc from tl_clk" \
	  "irq/output_min: irq_err has a clock-to-output arc from tl_clk" "s_axi/setup: cannot read" "s_axi/hold: cannot read" \
	  "insertion/fab_clk: .* max rise missing"; do \
	  grep -q "^FAIL func SS $$fault" $(ABSTRACT_BAD_DIR)/edits.log || { echo "missed the fault $$fault"; exit 1; }; done
	@echo "the bad cases failed on every fault they hold"

# Natron-TL tool commands
#
# The root Makefile includes this file. Everything that names the team's tools stands here: gatesyn for
# synthesis, laypnr for the layout stages and the layout checks, and eqcheck for equivalence.

SYNTH_CMD := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_TCL := $(LAYOUT_EXE) -no_splash -exit
EQUIV_CMD := eqcheck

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

$(PLACED_DEF): $(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) flow/config.mk \
  $(filter-out flow/check_placed.tcl flow/outline.tcl flow/picture.tcl,$(wildcard flow/*.tcl))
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

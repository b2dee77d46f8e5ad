# Natron-TL Murphi models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16
LDLIBS := -lpthread

MODELS := natron_ordering natron_pipeline

# Run a verifier and print its verdict; a second argument of 1 expects a deadlock
define run_model
	@echo "model $(1): checking"
	@$(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -A2 '^State Space Explored' $(BUILD)/$(1).log | grep states | sed 's/^\s*/model $(1): /'; \
	  if [ "$(2)" = 1 ]; then \
	    if grep -q 'deadlock' $(BUILD)/$(1).log; then \
	      echo "model $(1): deadlock found as expected, trace in $(BUILD)/$(1).log"; \
	    else \
	      echo "model $(1): FAILED, no deadlock found"; exit 1; \
	    fi; \
	  elif [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "model $(1): no error"; \
	  else \
	    grep -m1 -i 'failed\|deadlock\|error:' $(BUILD)/$(1).log | sed 's/^\s*/model $(1): /'; \
	    echo "model $(1): FAILED, trace in $(BUILD)/$(1).log"; exit 1; \
	  fi
endef

.PHONY: model wrap npd-stuck clean
.DELETE_ON_ERROR:

model: $(addprefix $(BUILD)/,$(MODELS)) $(BUILD)/natron_ordering_npd
	$(call run_model,natron_ordering)
	$(call run_model,natron_ordering_npd)
	$(call run_model,natron_pipeline)

# Run the ordering model with the posted counts cut to 2 bits, so that they wrap while two CPU reads wait,
# then the posted hold and the met non-posted count each in its old state, which must deadlock
wrap: $(BUILD)/natron_ordering_wrap $(BUILD)/natron_ordering_wrap_hold $(BUILD)/natron_ordering_wrap_unmet
	$(call run_model,natron_ordering_wrap)
	$(call run_model,natron_ordering_wrap_hold,1)
	$(call run_model,natron_ordering_wrap_unmet,1)

# The ordering model ends in a quiescent state, so a state with no enabled rule is a deadlock
$(BUILD)/natron_ordering.c: $(MODEL_DIR)/natron_ordering.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# Two CPU reads, one behind the non-posted head, with one DMA write and no message to stay under five minutes
$(BUILD)/natron_ordering_wrap.m: $(MODEL_DIR)/natron_ordering.m | $(BUILD)
	sed -e 's/^\(  TX_COUNT_MOD  *\): 8;/\1: 4;/' -e 's/^\(  TX_COUNT_HALF *\): 4;/\1: 2;/' \
	  -e 's/^\(  CPU_READS *\): 1;/\1: 2;/' -e 's/^\(  TX_NP_DEPTH *\): 1;/\1: 2;/' \
	  -e 's/^\(  CPL_QUEUE_BEATS *\): 1;/\1: 2;/' \
	  -e 's/^\(  DMA_WRITES *\): 2;/\1: 1;/' -e 's/^\(  DMA_MESSAGES *\): 1;/\1: 0;/' $< > $@

# Hold posted picks while the read behind the head is 112 of 256 counts behind, scaled to the cut count
$(BUILD)/natron_ordering_wrap_hold.m: $(BUILD)/natron_ordering_wrap.m
	sed -e 's|^  mmio_used > 0 & credit_ok(tx_limit\[PH\], tx_consumed\[PH\], 1)$$|& \& !(tx_np_used > 1\
	  \& tx_passed(posted_picked, tx_np[1].posted_tag)\
	  \& (posted_picked + TX_COUNT_MOD - tx_np[1].posted_tag) % TX_COUNT_MOD >= TX_COUNT_HALF * 7 / 8)|' $< > $@
	! cmp -s $< $@

# Never count the non-posted entries that a picked MMIO entry has met
$(BUILD)/natron_ordering_wrap_unmet.m: $(BUILD)/natron_ordering_wrap.m
	sed -e '/^      np_met_ahead := mmio\[0\].np_mark - np_picked;$$/d' $< > $@
	! cmp -s $< $@

WRAP_MODELS := natron_ordering_wrap natron_ordering_wrap_hold natron_ordering_wrap_unmet

$(WRAP_MODELS:%=$(BUILD)/%.c): %.c: %.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# Two requests with data on the one non-posted data credit, with one write each way to stay under five minutes
$(BUILD)/natron_ordering_npd.m: $(MODEL_DIR)/natron_ordering.m | $(BUILD)
	sed -e 's/^\(  DMA_UNSUPPORTED *\): 1;/\1: 2;/' -e 's/^\(  DATA_REQUESTS *\): 0;/\1: 1;/' \
	  -e 's/^\(  CPU_WRITES *\): 2;/\1: 1;/' \
	  -e 's/^\(  DMA_WRITES *\): 2;/\1: 1;/' $< > $@

$(BUILD)/natron_ordering_npd.c: $(BUILD)/natron_ordering_npd.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# The same variant with the data credits never freed must deadlock
npd-stuck: $(BUILD)/natron_ordering_npd_stuck
	$(call run_model,natron_ordering_npd_stuck,1)

$(BUILD)/natron_ordering_npd_stuck.m: $(BUILD)/natron_ordering_npd.m
	sed -e 's/^  rx_occupied\[RX_NPD\] > 0 & ur_used = 0$$/  false/' $< > $@
	! cmp -s $< $@

$(BUILD)/natron_ordering_npd_stuck.c: $(BUILD)/natron_ordering_npd_stuck.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# The pipeline model is clocked, so a state whose every rule leaves it unchanged is a deadlock
$(BUILD)/natron_pipeline.c: $(MODEL_DIR)/natron_pipeline.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD):
	mkdir -p $@

VARIANTS := natron_ordering_npd natron_ordering_npd_stuck $(WRAP_MODELS)

clean:
	rm -f $(foreach name,$(MODELS) $(VARIANTS),$(BUILD)/$(name) $(BUILD)/$(name).c $(BUILD)/$(name).log) \
	  $(foreach name,$(VARIANTS),$(BUILD)/$(name).m)

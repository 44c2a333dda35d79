FLAT_SIGNOFF_DIR ?= build/signoff
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 2
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# the parasitics come from each level's own sign-off run, so all three must have run on the current layouts
FLAT_INPUTS := $(foreach level,sch_channel sch_ingress sch_top,$(FLAT_SIGNOFF_DIR)/$(level)/layout/final.v \
  $(FLAT_SIGNOFF_DIR)/$(level)/parasitics/SS.spef $(FLAT_SIGNOFF_DIR)/$(level)/parasitics/FF.spef)

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))

# setup counts at SS and hold at FF, and a negative slack in either fails the target
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@for mode in func shift; do \
	  echo "$$mode setup at SS"; cat $(FLAT_DIR)/$${mode}_SS.setup.tsv; \
	  echo "$$mode hold at FF"; cat $(FLAT_DIR)/$${mode}_FF.hold.tsv; \
	done
	@awk -F'\t' 'FNR > 1 && $$2 < 0 { failed = 1 } END { exit failed }' \
	  $(foreach mode,func shift,$(FLAT_DIR)/$(mode)_SS.setup.tsv $(FLAT_DIR)/$(mode)_FF.hold.tsv)

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) OUT_DIR=$(FLAT_DIR) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }

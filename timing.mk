FLAT_SIGNOFF_DIR ?= build/signoff
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 2
FLAT_RUNS ?= func_SS func_FF shift_SS shift_FF
FLAT_EDIT ?=
FLAT_REVISION ?=

# the parasitics come from each level's own sign-off run, so all three must have run on the current layouts
FLAT_INPUTS := $(foreach level,sch_channel sch_ingress sch_top,$(FLAT_SIGNOFF_DIR)/$(level)/layout/final.v \
  $(FLAT_SIGNOFF_DIR)/$(level)/parasitics/SS.spef $(FLAT_SIGNOFF_DIR)/$(level)/parasitics/FF.spef)

# setup counts at SS and hold at FF
FLAT_JUDGED := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).$(if $(filter %_SS,$(run)),setup,hold).tsv)

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@for file in $(FLAT_JUDGED); do echo "$$file"; cat $$file; done
	@awk -F'\t' 'FNR == 1 { name = FILENAME; sub(/.*\//, "", name); sub(/\.tsv$$/, "", name); sub(/\./, " ", name) } \
	  FNR > 1 && $$2 !~ /^-?[0-9]+(\.[0-9]+)?$$/ { print "FAIL " name ": cannot parse " $$0; failed = 1 } \
	  FNR > 1 && $$2 < 0 { print "FAIL " name ": " $$1 " worst " $$2 " ps, " $$4 " failing endpoints"; failed = 1 } \
	  END { exit failed }' $(FLAT_JUDGED)

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) OUT_DIR=$(FLAT_DIR) \
	  EDIT=$(FLAT_EDIT) REVISION=$(FLAT_REVISION) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }

CLOCK_DIR ?= build/clock
CLOCK_THREADS ?= 2
CLOCK_CORNERS ?= SS FF
CLOCK_SCOPES ?= sch_channel sch_ingress flat
CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(addsuffix _$(corner),$(CLOCK_SCOPES)))
clock_corner = $(lastword $(subst _, ,$(1)))
clock_scope = $(patsubst %_$(call clock_corner,$(1)),%,$(1))

.PHONY: clock-tree $(addprefix clock-tree-,$(CLOCK_RUNS))

# each partition alone and the flat chip in func mode, then the limits across all of them
clock-tree: $(addprefix clock-tree-,$(CLOCK_RUNS))
	env SCOPE=check CORNERS="$(CLOCK_CORNERS)" OUT_DIR=$(CLOCK_DIR) sta -no_init -no_splash -exit scripts/clock_tree.tcl

$(addprefix clock-tree-,$(CLOCK_RUNS)): clock-tree-%: $(FLAT_INPUTS)
	@mkdir -p $(CLOCK_DIR)
	env SCOPE=$(call clock_scope,$*) CORNER=$(call clock_corner,$*) SIGNOFF_DIR=$(FLAT_SIGNOFF_DIR) OUT_DIR=$(CLOCK_DIR) \
	  EDIT=$(CLOCK_EDIT_$(call clock_scope,$*)) \
	  sta -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_tree.tcl > $(CLOCK_DIR)/$*.log 2>&1 \
	  || { tail -20 $(CLOCK_DIR)/$*.log; exit 1; }

TIMING_CASES_DIR := build/flat_cases

# a case passes only when its check fails with the message that names the fault
define expect_timing_failure
	@mkdir -p $(TIMING_CASES_DIR)
	@if ( $(2) ) > $(TIMING_CASES_DIR)/$(1).log 2>&1; then \
	  echo "FAIL case $(1): the check passed on a bad input"; exit 1; fi
	@if grep -qF -- '$(3)' $(TIMING_CASES_DIR)/$(1).log; then \
	  echo "PASS case $(1): $(3)"; \
	else tail -20 $(TIMING_CASES_DIR)/$(1).log; echo "FAIL case $(1): the check failed for another reason"; exit 1; fi
endef

CLOCK_CASE = $(MAKE) --no-print-directory -f timing.mk clock-tree CLOCK_CORNERS=SS CLOCK_DIR=$(TIMING_CASES_DIR)/$(1)

.PHONY: check-cases-timing

# these cases read the sign-off outputs under build/signoff, so they run outside CI
check-cases-timing:
	$(call expect_timing_failure,clock_tree_missing_netlist,env SCOPE=sch_channel CORNER=SS \
	  SIGNOFF_DIR=$(TIMING_CASES_DIR)/absent OUT_DIR=$(TIMING_CASES_DIR)/missing_netlist \
	  sta -no_init -no_splash -exit scripts/clock_tree.tcl,FAIL sch_channel SS: missing $(TIMING_CASES_DIR)/absent/sch_channel/layout/final.v)
	$(call expect_timing_failure,clock_tree_garbled,mkdir -p $(TIMING_CASES_DIR)/garbled \
	  && cp tests/cases/clock_tree/garbled/*.tsv $(TIMING_CASES_DIR)/garbled \
	  && env SCOPE=check CORNERS=SS OUT_DIR=$(TIMING_CASES_DIR)/garbled sta -no_init -no_splash -exit scripts/clock_tree.tcl,FAIL SS u_channel1 registers: cannot parse 395.0ps)
	$(call expect_timing_failure,clock_tree_cfg_clk_late,mkdir -p $(TIMING_CASES_DIR)/cfg_clk_late \
	  && cp tests/cases/clock_tree/cfg_clk_late/*.tsv $(TIMING_CASES_DIR)/cfg_clk_late \
	  && env SCOPE=check CORNERS=SS OUT_DIR=$(TIMING_CASES_DIR)/cfg_clk_late sta -no_init -no_splash -exit scripts/clock_tree.tcl,FAIL SS top cfg_clk mean against top clk)
	$(call expect_timing_failure,clock_tree_sram_early,mkdir -p $(TIMING_CASES_DIR)/sram_early \
	  && cp tests/cases/clock_tree/sram_early/*.tsv $(TIMING_CASES_DIR)/sram_early \
	  && env SCOPE=check CORNERS=SS OUT_DIR=$(TIMING_CASES_DIR)/sram_early sta -no_init -no_splash -exit scripts/clock_tree.tcl,FAIL SS sch_channel srams earliest against earliest register)
	$(call expect_timing_failure,clock_tree_sram_clock_detached,$(call CLOCK_CASE,sram_clock_detached) CLOCK_SCOPES=sch_channel \
	  CLOCK_EDIT_sch_channel=tests/cases/clock_tree/sram_clock_detached.tcl,FAIL sch_channel SS: u_payload.u_macro/clk is reached by 0 clocks)
	$(call expect_timing_failure,clock_tree_sram_missing,$(call CLOCK_CASE,sram_missing) CLOCK_SCOPES=sch_channel \
	  CLOCK_EDIT_sch_channel=tests/cases/clock_tree/sram_missing.tcl,FAIL sch_channel SS: no clock pins in group srams)
	$(call expect_timing_failure,clock_tree_ingress_root_late,$(call CLOCK_CASE,ingress_root_late) CLOCK_SCOPES="sch_channel sch_ingress" \
	  CLOCK_EDIT_sch_ingress=tests/cases/clock_tree/ingress_root_late.tcl,FAIL SS sch_ingress registers mean against sch_channel)
	$(call expect_timing_failure,clock_tree_channel2_pin_late,$(call CLOCK_CASE,channel2_pin_late) \
	  CLOCK_EDIT_flat=tests/cases/clock_tree/channel2_pin_late.tcl,FAIL SS u_channel2 registers mean against top clk)
	$(call expect_timing_failure,flat_timing_ingress_pin_late,$(MAKE) --no-print-directory -f timing.mk flat-timing FLAT_RUNS=func_FF \
	  FLAT_DIR=$(TIMING_CASES_DIR)/ingress_pin_late FLAT_EDIT=tests/cases/flat_timing/ingress_pin_late.tcl,FAIL func_FF hold: u_ingress)

# the 880 MHz revision, from its own sign-off runs, which carry the revision's name
REVISION_SIGNOFF_DIR := build/signoff_880

.PHONY: flat-timing-880 clock-tree-880 revision-signoff-links

revision-signoff-links:
	mkdir -p $(REVISION_SIGNOFF_DIR)
	for level in sch_channel sch_ingress sch_top; do ln -sfn ../signoff/$${level}_880 $(REVISION_SIGNOFF_DIR)/$$level; done

flat-timing-880: revision-signoff-links
	$(MAKE) --no-print-directory -f timing.mk flat-timing FLAT_SIGNOFF_DIR=$(REVISION_SIGNOFF_DIR) FLAT_DIR=build/flat_880 FLAT_REVISION=880

clock-tree-880: revision-signoff-links
	$(MAKE) --no-print-directory -f timing.mk clock-tree FLAT_SIGNOFF_DIR=$(REVISION_SIGNOFF_DIR) CLOCK_DIR=build/clock_880

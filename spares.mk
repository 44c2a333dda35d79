# release 1.2: the ECO reserve and decap, placed on release 1.1's routed levels without moving a cell
# of them; the top takes the new partition views
SPARES_DIR := build/spares
EDIT_HOOKS ?= tools/edit_hooks.tcl
SPARES_FILES := eco/spares.tcl eco/settings.tcl $(ECO_HOOKS) $(EDIT_HOOKS)
SPARES_PLAN := eco/reserve.toml
SPARES_START_sch_channel := $(REFRESH_CHANNEL)/final.def
SPARES_START_sch_ingress := build/rev880/sch_ingress/layout/final.def
SPARES_START_sch_top := $(REFRESH_TOP)/final.def

PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARES_SIZE_LEFS := $(foreach flavor,L R SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_LEF_DIR)/fakeram7_64x28.lef $(PLATFORM_LEF_DIR)/fakeram7_256x34.lef
SPARES_BLOCK_VIEWS_sch_top := $(foreach block,$(LAYOUT_PARTITIONS),$(SPARES_DIR)/$(block)/abstract/$(block).lef \
  $(SPARES_DIR)/$(block)/abstract/$(block)_ss.lib $(SPARES_DIR)/$(block)/abstract/$(block)_ff.lib)
SPARES_BLOCK_GDS_sch_top := $(foreach block,$(LAYOUT_PARTITIONS),$(SPARES_DIR)/$(block)/layout/final.gds)

define spares_level
$(SPARES_DIR)/$(1)/layout/plan.tcl: $$(SPARES_START_$(1)) $(SPARES_PLAN) eco/spare_plan.py $$(filter %.lef,$$(SPARES_BLOCK_VIEWS_$(1)))
	@mkdir -p $$(@D)
	python3 eco/spare_plan.py --level $(1) --def $$< --plan $(SPARES_PLAN) --out $$@.new \
	  $$(addprefix --lef ,$(SPARES_SIZE_LEFS) $$(filter %.lef,$$(SPARES_BLOCK_VIEWS_$(1)))) > $$(@D)/spare_plan.log
	cat $$(@D)/spare_plan.log
	mv $$@.new $$@

$(SPARES_DIR)/$(1)/layout/final.sha256: $(SPARES_DIR)/$(1)/layout/plan.tcl $$(SPARES_START_$(1)) layout-force $$(SPARES_BLOCK_VIEWS_$(1))
	$$(call layout_stamp,$(SPARES_FILES) $$< $$(SPARES_START_$(1)) $$(LAYOUT_LEVEL_FILES_$(1)) $$(SPARES_BLOCK_VIEWS_$(1)),$(ECO_THREADS))

$(SPARES_DIR)/$(1)/layout/final.def: $(SPARES_DIR)/$(1)/layout/final.sha256
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(SPARES_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc \
	  BLOCKS_DIR=$(SPARES_DIR) LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) EDIT_HOOKS=$(EDIT_HOOKS) \
	  START_DEF=$$(SPARES_START_$(1)) SPARE_PLAN=$(SPARES_DIR)/$(1)/layout/plan.tcl \
	  $(LAYOUT) -exit eco/spares.tcl > $(SPARES_DIR)/$(1)/layout/spares.log 2>&1 \
	  || { tail -20 $(SPARES_DIR)/$(1)/layout/spares.log; exit 1; }
	cat $(SPARES_DIR)/$(1)/layout/reports/spares.txt

$(SPARES_DIR)/$(1)/layout/final.gds: $(SPARES_DIR)/$(1)/layout/final.def flow/gds.py $$(SPARES_BLOCK_GDS_$(1))
	$$(LAYOUT_PYTHON) flow/gds.py --def $$< --top $(1) --out $$@.new \
	  $$(foreach block,$(if $(filter sch_top,$(1)),$(LAYOUT_PARTITIONS)),--block $(SPARES_DIR)/$$(block)/abstract/$$(block).lef:$(SPARES_DIR)/$$(block)/layout/final.gds) \
	  > $(SPARES_DIR)/$(1)/layout/gds.log 2>&1 || { tail -20 $(SPARES_DIR)/$(1)/layout/gds.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$(SPARES_DIR)/$(1)/layout/final.png: $(SPARES_DIR)/$(1)/layout/final.def flow/picture.tcl
	cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS_DIR=$(SPARES_DIR)/$(1)/layout BLOCKS_DIR=$(SPARES_DIR) STAGE=final \
	  openroad -exit -no_init flow/picture.tcl > $(SPARES_DIR)/$(1)/layout/picture_final.log 2>&1 \
	  || { tail -20 $(SPARES_DIR)/$(1)/layout/picture_final.log; exit 1; }

# views of the level, one session a corner
$(SPARES_DIR)/$(1)/abstract/$(1).sha256: $(SPARES_DIR)/$(1)/layout/final.def flow/abstract.tcl layout-force $$(SPARES_BLOCK_VIEWS_$(1))
	$$(call layout_stamp,flow/abstract.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $$(SPARES_BLOCK_VIEWS_$(1)),abstract)

$(SPARES_DIR)/$(1)/abstract/$(1).lef $(SPARES_DIR)/$(1)/abstract/$(1)_ss.lib $(SPARES_DIR)/$(1)/abstract/$(1)_tt.lib $(SPARES_DIR)/$(1)/abstract/$(1)_ff.lib &: $(SPARES_DIR)/$(1)/abstract/$(1).sha256
	$$(call spares_abstract_run,$(1),SS)
	$$(call spares_abstract_run,$(1),TT)
	$$(call spares_abstract_run,$(1),FF)

.PHONY: spares-$(1)
spares-$(1): $(SPARES_DIR)/$(1)/layout/final.gds $(SPARES_DIR)/$(1)/abstract/$(1).lef
endef

define spares_abstract_run
cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(SPARES_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc BLOCKS_DIR=$(SPARES_DIR) \
	  LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) CORNER=$(2) \
	  $(LAYOUT) -exit flow/abstract.tcl > $(SPARES_DIR)/$(1)/layout/abstract_$(2).log 2>&1 \
	  || { tail -20 $(SPARES_DIR)/$(1)/layout/abstract_$(2).log; exit 1; }
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call spares_level,$(level))))

.PHONY: spares
spares: $(addprefix spares-,$(LAYOUT_LEVELS))

# each level's netlist against its RTL: the channel's against the refresh change's, the others' against
# the frozen design's
$(eval $(call equiv_placed_level,sch_channel,$(SPARES_DIR)/sch_channel/layout/final.def,$(SPARES_DIR)/sch_channel/equiv_final,equiv-spares-sch_channel,$(SPARES_DIR),eco/netlist_edit.tcl,$(SYNTH_DIR_sch_channel_refresh),sch_channel_refresh))
$(eval $(call equiv_placed_level,sch_ingress,$(SPARES_DIR)/sch_ingress/layout/final.def,$(SPARES_DIR)/sch_ingress/equiv_final,equiv-spares-sch_ingress,$(SPARES_DIR),eco/netlist_edit.tcl))
$(eval $(call equiv_placed_level,sch_top,$(SPARES_DIR)/sch_top/layout/final.def,$(SPARES_DIR)/sch_top/equiv_final,equiv-spares-sch_top,$(SPARES_DIR),eco/netlist_edit.tcl))

.PHONY: equiv-spares
equiv-spares: equiv-spares-sch_channel equiv-spares-sch_ingress equiv-spares-sch_top

# sign-off of release 1.2, the partitions before the top that reads their views
.PHONY: signoff-spares
signoff-sch_channel_spares: spares-sch_channel equiv-spares-sch_channel
signoff-sch_ingress_spares: spares-sch_ingress equiv-spares-sch_ingress
signoff-sch_top_spares: spares-sch_top equiv-spares-sch_top signoff-sch_channel_spares signoff-sch_ingress_spares

$(addprefix signoff-,$(addsuffix _spares,$(LEVELS))):
	@date -u '+%F %T $@ starts'
	signoff run signoff/$(patsubst signoff-%,%,$@).toml $(SIGNOFF_FLAGS)
	@date -u '+%F %T $@ ends'

signoff-spares: signoff-sch_channel_spares signoff-sch_ingress_spares signoff-sch_top_spares

# the project's own checks on release 1.2's netlists
.PHONY: signoff-checks-spares xprop-spares scan-shift-spares flat-timing-spares clock-tree-spares spares-signoff-links

SPARES_NETLISTS := $(foreach level,$(LAYOUT_LEVELS),--netlist $(level)=$(SPARES_DIR)/$(level)/layout/final.v)

xprop-spares:
	python3 scripts/xprop.py netlist $(SPARES_NETLISTS)

# the chains are read from release 1.1's logs, which the reserve leaves as they are. The chains.log
# that the stage writes beside final.def is newer than it, and the scan check takes that for chains
# stitched after the layout was written
scan-shift-spares: $(addprefix scan-shift-spares-,$(LAYOUT_LEVELS))

scan-shift-spares-%:
	LAYOUT="$(LAYOUT)" python3 scripts/scan_shift.py $* --build $(SPARES_DIR) --chains-from $(REFRESH_DIR)

# flat timing and the clock tree from release 1.2's own sign-off runs
SPARES_SIGNOFF_DIR := build/signoff_spares

spares-signoff-links:
	mkdir -p $(SPARES_SIGNOFF_DIR)
	ln -sfn ../signoff/sch_channel_spares $(SPARES_SIGNOFF_DIR)/sch_channel
	ln -sfn ../signoff/sch_ingress_spares $(SPARES_SIGNOFF_DIR)/sch_ingress
	ln -sfn ../signoff/sch_top_spares $(SPARES_SIGNOFF_DIR)/sch_top

flat-timing-spares: spares-signoff-links
	$(MAKE) --no-print-directory -f timing.mk flat-timing FLAT_SIGNOFF_DIR=$(SPARES_SIGNOFF_DIR) FLAT_DIR=build/flat_spares FLAT_REVISION=880

clock-tree-spares: spares-signoff-links
	$(MAKE) --no-print-directory -f timing.mk clock-tree FLAT_SIGNOFF_DIR=$(SPARES_SIGNOFF_DIR) CLOCK_DIR=build/clock_spares

signoff-checks-spares: xprop-spares scan-shift-spares flat-timing-spares clock-tree-spares
	python3 scripts/check_targets.py --revision spares

# each edit of tests/cases/spares makes a bad copy of the channel's final layout, which must fail the
# reserve check on the item that the edit's name begins with. The copies are made from the layout as
# it stands, and no layout is rebuilt for them
SPARES_CASES := $(basename $(notdir $(filter-out %.toml.sed,$(wildcard tests/cases/spares/*.sed)) $(wildcard tests/cases/spares/*.py)))
SPARES_CASES_DIR := $(SPARES_DIR)/cases
# a case whose name holds _top_ edits the top's layout
spares_case_level = $(if $(findstring _top_,$(1)),sch_top,sch_channel)
SPARES_CASE_LAYOUT = $(SPARES_DIR)/$(call spares_case_level,$*)/layout/final.def
SPARES_CASE_FAILURE = ^FAIL $(call spares_case_level,$*): reserve $(firstword $(subst _, ,$*))

.PHONY: spares-cases spares-case-reach-derivation $(addprefix spares-case-,$(SPARES_CASES))
spares-cases: $(addprefix spares-case-,$(SPARES_CASES)) spares-case-reach-derivation

# the plan's reach of release 1.2's first plan, which the kit's tables do not give
spares-case-reach-derivation:
	@mkdir -p $(SPARES_CASES_DIR)
	@sed -f tests/cases/spares/reach_too_long.toml.sed eco/reserve.toml > $(SPARES_CASES_DIR)/reach_too_long.toml
	@if python3 eco/spare_reach.py --check --plan $(SPARES_CASES_DIR)/reach_too_long.toml > $(SPARES_CASES_DIR)/reach_too_long.log 2>&1; \
	  then echo "FAIL case reach_too_long: the derivation passed a reach of 43 um"; exit 1; fi
	@if grep -q 'FAIL the plan' $(SPARES_CASES_DIR)/reach_too_long.log; then \
	  echo "PASS case reach_too_long: $$(grep -m1 'FAIL the plan' $(SPARES_CASES_DIR)/reach_too_long.log)"; \
	else tail -20 $(SPARES_CASES_DIR)/reach_too_long.log; echo "FAIL case reach_too_long: the derivation failed for another reason"; exit 1; fi

$(addprefix spares-case-,$(SPARES_CASES)): spares-case-%:
	@test -f $(SPARES_CASE_LAYOUT) || { echo "FAIL case $*: no layout $(SPARES_CASE_LAYOUT)"; exit 1; }
	@mkdir -p $(SPARES_CASES_DIR)
	@if [ -f tests/cases/spares/$*.sed ]; then \
	  sed -f tests/cases/spares/$*.sed $(SPARES_CASE_LAYOUT) > $(SPARES_CASES_DIR)/$*.def; \
	else python3 tests/cases/spares/$*.py $(SPARES_CASE_LAYOUT) $(SPARES_CASES_DIR)/$*.def; fi
	@if cmp -s $(SPARES_CASE_LAYOUT) $(SPARES_CASES_DIR)/$*.def; then \
	  echo "FAIL case $*: the edit changed nothing"; exit 1; fi
	@if python3 scripts/check_targets.py --revision spares --only reserve --def $(SPARES_CASES_DIR)/$*.def $(call spares_case_level,$*) \
	    > $(SPARES_CASES_DIR)/$*.log 2>&1; then echo "FAIL case $*: the check passed on a bad layout"; exit 1; fi
	@if grep -q '$(SPARES_CASE_FAILURE)' $(SPARES_CASES_DIR)/$*.log; then \
	  echo "PASS case $*: $$(grep -m1 '$(SPARES_CASE_FAILURE)' $(SPARES_CASES_DIR)/$*.log)"; \
	else tail -20 $(SPARES_CASES_DIR)/$*.log; echo "FAIL case $*: the check failed for another reason"; exit 1; fi

# the stage again for the released plan, at the same pinned thread count, into a folder of its own; each
# level's DEF must come out byte for byte as the one that release 1.2 signed off
SPARES_REPEAT_DIR := build/spares_repeat

.PHONY: spares-repeat $(addprefix spares-repeat-,$(LAYOUT_LEVELS))
spares-repeat: $(addprefix spares-repeat-,$(LAYOUT_LEVELS))

$(addprefix spares-repeat-,$(LAYOUT_LEVELS)): spares-repeat-%: $(SPARES_DIR)/%/layout/final.def
	rm -rf $(SPARES_REPEAT_DIR)/$*
	mkdir -p $(SPARES_REPEAT_DIR)/$*/layout
	cp $(SPARES_DIR)/$*/layout/plan.tcl $(SPARES_REPEAT_DIR)/$*/layout/
	cd $(CURDIR) && env LEVEL=$* RESULTS_DIR=$(SPARES_REPEAT_DIR)/$*/layout SDC_FILE=constraints/$*/func.sdc \
	  BLOCKS_DIR=$(SPARES_DIR) LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) EDIT_HOOKS=$(EDIT_HOOKS) \
	  START_DEF=$(SPARES_START_$*) SPARE_PLAN=$(SPARES_REPEAT_DIR)/$*/layout/plan.tcl \
	  $(LAYOUT) -exit eco/spares.tcl > $(SPARES_REPEAT_DIR)/$*/layout/spares.log 2>&1 \
	  || { tail -20 $(SPARES_REPEAT_DIR)/$*/layout/spares.log; exit 1; }
	@first=$$(sha256sum < $(SPARES_DIR)/$*/layout/final.def | cut -c1-16); \
	again=$$(sha256sum < $(SPARES_REPEAT_DIR)/$*/layout/final.def | cut -c1-16); \
	if [ "$$first" = "$$again" ]; then echo "PASS spares-repeat $*: final.def $$first at $(ECO_THREADS) threads, both runs"; \
	else echo "FAIL spares-repeat $*: final.def $$first, again $$again at $(ECO_THREADS) threads"; exit 1; fi

# release 1.3: clock gates on the free-running registers that seldom change, as a patch on a copy of the
# refresh change's sources. The partitions are laid out again from the patched RTL with the frozen
# design's scripts, then take the 880 MHz round and the reserve of release 1.2; the top follows with the
# new partition views
POWER_DIR := build/power
POWER_ROUND_DIR := build/power880
POWER_FINAL_DIR := build/power_spares
POWER_SOURCE := $(POWER_DIR)/source
POWER_PATCH := eco/power.patch

$(POWER_SOURCE)/patch.sha256: layout-force $(REFRESH_SOURCE)/applied
	$(call layout_stamp,$(POWER_PATCH) $(REFRESH_PATCH) $(REFRESH_TREE_FILES),patch)

$(POWER_SOURCE)/applied: $(POWER_SOURCE)/patch.sha256
	rm -rf $(addprefix $(POWER_SOURCE)/,$(REFRESH_TREES))
	cp -r $(addprefix $(REFRESH_SOURCE)/,$(REFRESH_TREES)) $(POWER_SOURCE)/
	patch -p1 --no-backup-if-mismatch -s -d $(POWER_SOURCE) < $(POWER_PATCH)
	touch $@

.PHONY: power-source
power-source: $(POWER_SOURCE)/applied

# the patched partitions are synthesized whole with the frozen design's script and constraints; the
# top's own RTL is unchanged, so its netlist is the frozen design's
SYNTH_TOP_sch_channel_power := sch_channel
SYNTH_DIR_sch_channel_power := $(POWER_DIR)/sch_channel/synth
SYNTH_PREREQ_sch_channel_power := $(POWER_SOURCE)/applied
$(eval $(call synth_level,sch_channel_power))

SYNTH_TOP_sch_ingress_power := sch_ingress
SYNTH_DIR_sch_ingress_power := $(POWER_DIR)/sch_ingress/synth
SYNTH_PREREQ_sch_ingress_power := $(POWER_SOURCE)/applied
$(eval $(call synth_level,sch_ingress_power))

POWER_NETLIST_sch_channel := $(SYNTH_DIR_sch_channel_power)/sch_channel.v
POWER_NETLIST_sch_ingress := $(SYNTH_DIR_sch_ingress_power)/sch_ingress.v
POWER_NETLIST_sch_top := build/sch_top/synth/sch_top.v

# the top is laid out against the partitions' final views from its floorplan on
POWER_BLOCKS_sch_channel := $(POWER_DIR)
POWER_BLOCKS_sch_ingress := $(POWER_DIR)
POWER_BLOCKS_sch_top := $(POWER_FINAL_DIR)
POWER_VIEWS_sch_top := $(foreach block,$(LAYOUT_PARTITIONS),$(POWER_FINAL_DIR)/$(block)/abstract/$(block).lef \
  $(POWER_FINAL_DIR)/$(block)/abstract/$(block)_ss.lib $(POWER_FINAL_DIR)/$(block)/abstract/$(block)_ff.lib \
  $(POWER_FINAL_DIR)/$(block)/abstract/$(block)_ss.clock.txt $(POWER_FINAL_DIR)/$(block)/abstract/$(block)_ff.clock.txt)
POWER_GDS_sch_top := $(foreach block,$(LAYOUT_PARTITIONS),$(POWER_FINAL_DIR)/$(block)/layout/final.gds)
POWER_CLOCK_REFERENCE_sch_ingress := $(POWER_DIR)/sch_channel/layout/reports/4_cts.tree.txt

# the trees are built with the frozen design's options. A span of 20 um for the leaf clusters was once
# given here, after the first build's ingress saw 69.5 ps of clock slew at TT, but the layout hooks
# replaced it before the tree was built, so release 1.3 was laid out without it

define power_stage_run
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(POWER_DIR)/$(1)/layout NETLIST=$(POWER_NETLIST_$(1)) \
	  SDC_FILE=constraints/$(1)/func.sdc BLOCKS_DIR=$(POWER_BLOCKS_$(1)) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) \
	  $(LAYOUT) -exit flow/$(2).tcl > $(POWER_DIR)/$(1)/layout/$(2)$(4).log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$(1)/layout/$(2)$(4).log; exit 1; }
endef

# each stage is redone only when the content of its inputs changes, as in the frozen design's flow
define power_layout
# the outline is release 1.2's, not one sized from the new netlist
$(POWER_DIR)/$(1)/layout/1_floorplan.sha256: $(POWER_NETLIST_$(1)) $(SPARES_DIR)/$(1)/layout/final.def layout-force $(POWER_VIEWS_$(1))
	$$(call layout_stamp,flow/1_floorplan.tcl $(POWER_NETLIST_$(1)) $(SPARES_DIR)/$(1)/layout/final.def $$(wildcard flow/$(1)/*.tcl) $$(LAYOUT_LEVEL_FILES_$(1)) $(POWER_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(POWER_DIR)/$(1)/layout/1_floorplan.def: $(POWER_DIR)/$(1)/layout/1_floorplan.sha256
	$$(call power_stage_run,$(1),1_floorplan,OUTLINE_DEF=$(SPARES_DIR)/$(1)/layout/final.def)

$(POWER_DIR)/$(1)/layout/2_global_place.sha256: $(POWER_DIR)/$(1)/layout/1_floorplan.def layout-force
	$$(call layout_stamp,flow/2_global_place.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(POWER_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(POWER_DIR)/$(1)/layout/2_global_place.def: $(POWER_DIR)/$(1)/layout/2_global_place.sha256
	$$(call power_stage_run,$(1),2_global_place)

$(POWER_DIR)/$(1)/layout/3_place.sha256: $(POWER_DIR)/$(1)/layout/2_global_place.def layout-force
	$$(call layout_stamp,flow/3_detail_place.tcl flow/report.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(POWER_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(POWER_DIR)/$(1)/layout/3_place.def: $(POWER_DIR)/$(1)/layout/3_place.sha256
	$$(call power_stage_run,$(1),3_detail_place)
	$$(call power_stage_run,$(1),report,STAGE=3_place,_3_place)
	cat $(POWER_DIR)/$(1)/layout/reports/3_place.timing.txt

$(POWER_DIR)/$(1)/layout/4_cts.sha256: $(POWER_DIR)/$(1)/layout/3_place.def $(POWER_CLOCK_REFERENCE_$(1)) layout-force
	$$(call layout_stamp,flow/4_cts.tcl $$< $(POWER_CLOCK_REFERENCE_$(1)) $$(LAYOUT_LEVEL_FILES_$(1)) $(POWER_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(POWER_DIR)/$(1)/layout/4_cts.def: $(POWER_DIR)/$(1)/layout/4_cts.sha256
	$$(call power_stage_run,$(1),4_cts)

$(POWER_DIR)/$(1)/layout/reports/4_cts.tree.txt: $(POWER_DIR)/$(1)/layout/4_cts.def

$(POWER_DIR)/$(1)/layout/5_route.sha256: $(POWER_DIR)/$(1)/layout/4_cts.def layout-force
	$$(call layout_stamp,flow/5_route.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(POWER_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(POWER_DIR)/$(1)/layout/5_route.def: $(POWER_DIR)/$(1)/layout/5_route.sha256
	$$(call power_stage_run,$(1),5_route)

$(POWER_DIR)/$(1)/layout/final.sha256: $(POWER_DIR)/$(1)/layout/5_route.def layout-force
	$$(call layout_stamp,flow/6_finish.tcl flow/report.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(POWER_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(POWER_DIR)/$(1)/layout/final.def: $(POWER_DIR)/$(1)/layout/final.sha256
	$$(call power_stage_run,$(1),6_finish)
	$$(call power_stage_run,$(1),report,STAGE=final,_final)
	$$(call power_stage_run,$(1),report,STAGE=final AT_REPAIR_PERIOD=1,_final_880)
	cat $(POWER_DIR)/$(1)/layout/reports/final.timing.txt

# the 880 MHz round, as for the frozen design but without the revision's limit on instances changed
$(POWER_ROUND_DIR)/$(1)/layout/final.sha256: $(POWER_DIR)/$(1)/layout/final.def layout-force $(POWER_VIEWS_$(1))
	$$(call layout_stamp,$(ECO_FILES) $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(POWER_VIEWS_$(1)),$(ECO_THREADS))

$(POWER_ROUND_DIR)/$(1)/layout/final.def: $(POWER_ROUND_DIR)/$(1)/layout/final.sha256
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(POWER_ROUND_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc \
	  BLOCKS_DIR=$(POWER_BLOCKS_$(1)) LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) \
	  START_DEF=$(POWER_DIR)/$(1)/layout/final.def ROUND=1 ECO_CHANGE_LIMIT=none \
	  $(LAYOUT) -exit eco/timing_880.tcl > $(POWER_ROUND_DIR)/$(1)/layout/eco_1.log 2>&1 \
	  || { tail -20 $(POWER_ROUND_DIR)/$(1)/layout/eco_1.log; exit 1; }
	cat $(POWER_ROUND_DIR)/$(1)/layout/reports/eco_1.txt

# the reserve of release 1.2, planned by the same rules on the new layout. The top's grid of centres is
# 2.4 um, and the first plan of release 1.3 left output396 35.6 um from every spare although an
# allowed centre reaches it, so its plan also tries the allowed centre nearest each cell
POWER_PLAN_OPTIONS_sch_top := --exact-reach
$(POWER_FINAL_DIR)/$(1)/layout/plan.tcl: $(POWER_ROUND_DIR)/$(1)/layout/final.def $(SPARES_PLAN) eco/spare_plan.py $$(filter %.lef,$(POWER_VIEWS_$(1)))
	@mkdir -p $$(@D)
	python3 eco/spare_plan.py --level $(1) --def $$< --plan $(SPARES_PLAN) --out $$@.new $(POWER_PLAN_OPTIONS_$(1)) \
	  $$(addprefix --lef ,$(SPARES_SIZE_LEFS) $$(filter %.lef,$(POWER_VIEWS_$(1)))) > $$(@D)/spare_plan.log
	cat $$(@D)/spare_plan.log
	mv $$@.new $$@

$(POWER_FINAL_DIR)/$(1)/layout/final.sha256: $(POWER_FINAL_DIR)/$(1)/layout/plan.tcl $(POWER_ROUND_DIR)/$(1)/layout/final.def layout-force $(POWER_VIEWS_$(1))
	$$(call layout_stamp,$(SPARES_FILES) $$< $(POWER_ROUND_DIR)/$(1)/layout/final.def $$(LAYOUT_LEVEL_FILES_$(1)) $(POWER_VIEWS_$(1)),$(ECO_THREADS))

$(POWER_FINAL_DIR)/$(1)/layout/final.def: $(POWER_FINAL_DIR)/$(1)/layout/final.sha256
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(POWER_FINAL_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc \
	  BLOCKS_DIR=$(POWER_BLOCKS_$(1)) LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) EDIT_HOOKS=$(EDIT_HOOKS) \
	  START_DEF=$(POWER_ROUND_DIR)/$(1)/layout/final.def SPARE_PLAN=$(POWER_FINAL_DIR)/$(1)/layout/plan.tcl \
	  $(LAYOUT) -exit eco/spares.tcl > $(POWER_FINAL_DIR)/$(1)/layout/spares.log 2>&1 \
	  || { tail -20 $(POWER_FINAL_DIR)/$(1)/layout/spares.log; exit 1; }
	cat $(POWER_FINAL_DIR)/$(1)/layout/reports/spares.txt

$(POWER_FINAL_DIR)/$(1)/layout/final.gds: $(POWER_FINAL_DIR)/$(1)/layout/final.def flow/gds.py $(POWER_GDS_$(1))
	$$(LAYOUT_PYTHON) flow/gds.py --def $$< --top $(1) --out $$@.new \
	  $$(foreach block,$(if $(filter sch_top,$(1)),$(LAYOUT_PARTITIONS)),--block $(POWER_FINAL_DIR)/$$(block)/abstract/$$(block).lef:$(POWER_FINAL_DIR)/$$(block)/layout/final.gds) \
	  > $(POWER_FINAL_DIR)/$(1)/layout/gds.log 2>&1 || { tail -20 $(POWER_FINAL_DIR)/$(1)/layout/gds.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$(POWER_FINAL_DIR)/$(1)/layout/final.png: $(POWER_FINAL_DIR)/$(1)/layout/final.def flow/picture.tcl
	cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS_DIR=$(POWER_FINAL_DIR)/$(1)/layout BLOCKS_DIR=$(POWER_FINAL_DIR) STAGE=final \
	  openroad -exit -no_init flow/picture.tcl > $(POWER_FINAL_DIR)/$(1)/layout/picture_final.log 2>&1 \
	  || { tail -20 $(POWER_FINAL_DIR)/$(1)/layout/picture_final.log; exit 1; }

# views of the level, one session a corner; the chains' log goes beside them for the scan check
$(POWER_FINAL_DIR)/$(1)/abstract/$(1).sha256: $(POWER_FINAL_DIR)/$(1)/layout/final.def flow/abstract.tcl layout-force $(POWER_VIEWS_$(1))
	$$(call layout_stamp,flow/abstract.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(POWER_VIEWS_$(1)),abstract)

$(POWER_FINAL_DIR)/$(1)/abstract/$(1).lef $(POWER_FINAL_DIR)/$(1)/abstract/$(1)_ss.lib $(POWER_FINAL_DIR)/$(1)/abstract/$(1)_tt.lib $(POWER_FINAL_DIR)/$(1)/abstract/$(1)_ff.lib $(POWER_FINAL_DIR)/$(1)/abstract/$(1)_ss.clock.txt $(POWER_FINAL_DIR)/$(1)/abstract/$(1)_ff.clock.txt &: $(POWER_FINAL_DIR)/$(1)/abstract/$(1).sha256
	$$(call power_abstract_run,$(1),SS)
	$$(call power_abstract_run,$(1),TT)
	$$(call power_abstract_run,$(1),FF)

.PHONY: power-layout-$(1) power-round-$(1) power-$(1)
power-layout-$(1): $(POWER_DIR)/$(1)/layout/final.def
power-round-$(1): $(POWER_ROUND_DIR)/$(1)/layout/final.def
power-$(1): $(POWER_FINAL_DIR)/$(1)/layout/final.gds $(POWER_FINAL_DIR)/$(1)/abstract/$(1).lef
endef

define power_abstract_run
cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(POWER_FINAL_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc BLOCKS_DIR=$(POWER_FINAL_DIR) \
	  LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) CORNER=$(2) \
	  $(LAYOUT) -exit flow/abstract.tcl > $(POWER_FINAL_DIR)/$(1)/layout/abstract_$(2).log 2>&1 \
	  || { tail -20 $(POWER_FINAL_DIR)/$(1)/layout/abstract_$(2).log; exit 1; }
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call power_layout,$(level))))

.PHONY: power
power: $(addprefix power-,$(LAYOUT_LEVELS))

# each level's final netlist against the patched RTL, and the top's against its own
$(eval $(call equiv_placed_level,sch_channel,$(POWER_FINAL_DIR)/sch_channel/layout/final.def,$(POWER_FINAL_DIR)/sch_channel/equiv_final,equiv-power-sch_channel,$(POWER_FINAL_DIR),eco/netlist_edit.tcl,$(SYNTH_DIR_sch_channel_power),sch_channel_power))
$(eval $(call equiv_placed_level,sch_ingress,$(POWER_FINAL_DIR)/sch_ingress/layout/final.def,$(POWER_FINAL_DIR)/sch_ingress/equiv_final,equiv-power-sch_ingress,$(POWER_FINAL_DIR),eco/netlist_edit.tcl,$(SYNTH_DIR_sch_ingress_power),sch_ingress_power))
$(eval $(call equiv_placed_level,sch_top,$(POWER_FINAL_DIR)/sch_top/layout/final.def,$(POWER_FINAL_DIR)/sch_top/equiv_final,equiv-power-sch_top,$(POWER_FINAL_DIR),eco/netlist_edit.tcl))

.PHONY: equiv-power
equiv-power: equiv-power-sch_channel equiv-power-sch_ingress equiv-power-sch_top

# sign-off of release 1.3, the partitions before the top that reads their views
.PHONY: signoff-power
signoff-sch_channel_power: power-sch_channel equiv-power-sch_channel
signoff-sch_ingress_power: power-sch_ingress equiv-power-sch_ingress
signoff-sch_top_power: power-sch_top equiv-power-sch_top signoff-sch_channel_power signoff-sch_ingress_power

$(addprefix signoff-,$(addsuffix _power,$(LEVELS))):
	@date -u '+%F %T $@ starts'
	signoff run signoff/$(patsubst signoff-%,%,$@).toml $(SIGNOFF_FLAGS)
	@date -u '+%F %T $@ ends'

signoff-power: signoff-sch_channel_power signoff-sch_ingress_power signoff-sch_top_power

# the project's own checks on release 1.3's netlists; the chains are stitched in the new layouts
.PHONY: signoff-checks-power xprop-power scan-shift-power flat-timing-power clock-tree-power power-signoff-links

POWER_NETLISTS := $(foreach level,$(LAYOUT_LEVELS),--netlist $(level)=$(POWER_FINAL_DIR)/$(level)/layout/final.v)

xprop-power:
	python3 scripts/xprop.py netlist $(POWER_NETLISTS)

scan-shift-power: $(addprefix scan-shift-power-,$(LAYOUT_LEVELS))

scan-shift-power-%:
	LAYOUT="$(LAYOUT)" python3 scripts/scan_shift.py $* --build $(POWER_FINAL_DIR) --chains-from $(POWER_DIR)

POWER_SIGNOFF_DIR := build/signoff_power

power-signoff-links:
	mkdir -p $(POWER_SIGNOFF_DIR)
	ln -sfn ../signoff/sch_channel_power $(POWER_SIGNOFF_DIR)/sch_channel
	ln -sfn ../signoff/sch_ingress_power $(POWER_SIGNOFF_DIR)/sch_ingress
	ln -sfn ../signoff/sch_top_power $(POWER_SIGNOFF_DIR)/sch_top

flat-timing-power: power-signoff-links
	$(MAKE) --no-print-directory -f timing.mk flat-timing FLAT_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) FLAT_DIR=build/flat_power FLAT_REVISION=880

clock-tree-power: power-signoff-links
	$(MAKE) --no-print-directory -f timing.mk clock-tree FLAT_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) CLOCK_DIR=build/clock_power

signoff-checks-power: xprop-power scan-shift-power flat-timing-power clock-tree-power power-lockstep power-lockstep-cases \
  power-lockstep-mutants
	python3 scripts/check_targets.py --revision power

# release 1.5: the scheduler's defects mended, as a patch on a copy of release 1.4's sources, with new
# tests in a patch on a copy of its bench. The channel and the ingress change, and the top reads a new
# ID, so every level is laid out again with the frozen design's scripts on the frozen outline and pins,
# which every release has kept, then takes the 880 MHz round and the reserve of release 1.2's plan.
# Releases 1.1 to 1.4 are built at their own commits; their stages are not part of this build
FIXES_DIR := build/fixes
FIXES_ROUND_DIR := build/fixes880
FIXES_FINAL_DIR := build/fixes_spares
FIXES_TREES := rtl tb model models
FIXES_TREE_FILES := $(foreach tree,$(FIXES_TREES),$(wildcard $(tree)/*))

# release 1.4's sources are the frozen ones with the patches of releases 1.1, 1.3 and 1.4 in turn
FIXES_BASE := $(FIXES_DIR)/release_1.4
FIXES_BASE_PATCHES := eco/refresh.patch eco/power.patch eco/metal.patch eco/metal_bench.patch
FIXES_SOURCE := $(FIXES_DIR)/source
FIXES_PATCHES := eco/fixes.patch eco/fixes_bench.patch

$(FIXES_BASE)/patch.sha256: layout-force
	$(call layout_stamp,$(FIXES_BASE_PATCHES) $(FIXES_TREE_FILES),patch)

$(FIXES_BASE)/applied: $(FIXES_BASE)/patch.sha256
	rm -rf $(addprefix $(FIXES_BASE)/,$(FIXES_TREES))
	cp -r $(FIXES_TREES) $(FIXES_BASE)/
	for patch in $(FIXES_BASE_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(FIXES_BASE) < $$patch || exit 1; done
	touch $@

$(FIXES_SOURCE)/patch.sha256: layout-force $(FIXES_BASE)/applied
	$(call layout_stamp,$(FIXES_PATCHES) $(FIXES_BASE_PATCHES) $(FIXES_TREE_FILES),patch)

$(FIXES_SOURCE)/applied: $(FIXES_SOURCE)/patch.sha256
	rm -rf $(addprefix $(FIXES_SOURCE)/,$(FIXES_TREES))
	cp -r $(addprefix $(FIXES_BASE)/,$(FIXES_TREES)) $(FIXES_SOURCE)/
	for patch in $(FIXES_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(FIXES_SOURCE) < $$patch || exit 1; done
	touch $@

# the reserve stage and its plan, as release 1.2 defined them
EDIT_HOOKS ?= tools/edit_hooks.tcl
FIXES_RESERVE_FILES := eco/spares.tcl eco/settings.tcl $(ECO_HOOKS) $(EDIT_HOOKS)
FIXES_RESERVE_PLAN := eco/reserve.toml
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FIXES_RESERVE_LEFS := $(foreach flavor,L R SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_LEF_DIR)/fakeram7_64x28.lef $(PLATFORM_LEF_DIR)/fakeram7_256x34.lef

.PHONY: fixes-source
fixes-source: $(FIXES_SOURCE)/applied

# every level is synthesized whole from the patched copy with the frozen design's script and constraints
$(foreach level,$(LAYOUT_LEVELS),$(eval SYNTH_TOP_$(level)_fixes := $(level)))
$(foreach level,$(LAYOUT_LEVELS),$(eval SYNTH_DIR_$(level)_fixes := $(FIXES_DIR)/$(level)/synth))
$(foreach level,$(LAYOUT_LEVELS),$(eval SYNTH_PREREQ_$(level)_fixes := $(FIXES_SOURCE)/applied))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call synth_level,$(level)_fixes)))
$(foreach level,$(LAYOUT_LEVELS),$(eval FIXES_NETLIST_$(level) := $(FIXES_DIR)/$(level)/synth/$(level).v))

# the outline and pins are the frozen design's, which every release has kept
$(foreach level,$(LAYOUT_LEVELS),$(eval FIXES_OUTLINE_$(level) := build/$(level)/layout/final.def))

# the top is laid out against the partitions' final views from its floorplan on
FIXES_BLOCKS_sch_channel := $(FIXES_DIR)
FIXES_BLOCKS_sch_ingress := $(FIXES_DIR)
FIXES_BLOCKS_sch_top := $(FIXES_FINAL_DIR)
FIXES_VIEWS_sch_top := $(foreach block,$(LAYOUT_PARTITIONS),$(FIXES_FINAL_DIR)/$(block)/abstract/$(block).lef \
  $(FIXES_FINAL_DIR)/$(block)/abstract/$(block)_ss.lib $(FIXES_FINAL_DIR)/$(block)/abstract/$(block)_ff.lib \
  $(FIXES_FINAL_DIR)/$(block)/abstract/$(block)_ss.clock.txt $(FIXES_FINAL_DIR)/$(block)/abstract/$(block)_ff.clock.txt)
FIXES_GDS_sch_top := $(foreach block,$(LAYOUT_PARTITIONS),$(FIXES_FINAL_DIR)/$(block)/layout/final.gds)
FIXES_CLOCK_REFERENCE_sch_ingress := $(FIXES_DIR)/sch_channel/layout/reports/4_cts.tree.txt

# the channel and the top build their trees with the frozen design's options. The ingress's first
# build spread leaf clusters around the ORT SRAMs, up to 47 um, and their far registers saw 62 to 75 ps
# of clock slew at TT against the 60 ps limit, so its leaf clusters are held to a span of 20 um
FIXES_CLOCK_TREE_OPTIONS_sch_ingress := -sink_clustering_max_diameter 20

define fixes_stage_run
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(FIXES_DIR)/$(1)/layout NETLIST=$(FIXES_NETLIST_$(1)) \
	  SDC_FILE=constraints/$(1)/func.sdc BLOCKS_DIR=$(FIXES_BLOCKS_$(1)) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) \
	  $(LAYOUT) -exit flow/$(2).tcl > $(FIXES_DIR)/$(1)/layout/$(2)$(4).log 2>&1 \
	  || { tail -20 $(FIXES_DIR)/$(1)/layout/$(2)$(4).log; exit 1; }
endef

# each stage is redone only when the content of its inputs changes, as in the frozen design's flow
define fixes_layout
# the outline is release 1.4's, not one sized from the new netlist
$(FIXES_DIR)/$(1)/layout/1_floorplan.sha256: $(FIXES_NETLIST_$(1)) $(FIXES_OUTLINE_$(1)) layout-force $(FIXES_VIEWS_$(1))
	$$(call layout_stamp,flow/1_floorplan.tcl $(FIXES_NETLIST_$(1)) $(FIXES_OUTLINE_$(1)) $$(wildcard flow/$(1)/*.tcl) $$(LAYOUT_LEVEL_FILES_$(1)) $(FIXES_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(FIXES_DIR)/$(1)/layout/1_floorplan.def: $(FIXES_DIR)/$(1)/layout/1_floorplan.sha256
	$$(call fixes_stage_run,$(1),1_floorplan,OUTLINE_DEF=$(FIXES_OUTLINE_$(1)))

$(FIXES_DIR)/$(1)/layout/2_global_place.sha256: $(FIXES_DIR)/$(1)/layout/1_floorplan.def layout-force
	$$(call layout_stamp,flow/2_global_place.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(FIXES_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(FIXES_DIR)/$(1)/layout/2_global_place.def: $(FIXES_DIR)/$(1)/layout/2_global_place.sha256
	$$(call fixes_stage_run,$(1),2_global_place)

$(FIXES_DIR)/$(1)/layout/3_place.sha256: $(FIXES_DIR)/$(1)/layout/2_global_place.def layout-force
	$$(call layout_stamp,flow/3_detail_place.tcl flow/report.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(FIXES_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(FIXES_DIR)/$(1)/layout/3_place.def: $(FIXES_DIR)/$(1)/layout/3_place.sha256
	$$(call fixes_stage_run,$(1),3_detail_place)
	$$(call fixes_stage_run,$(1),report,STAGE=3_place,_3_place)
	cat $(FIXES_DIR)/$(1)/layout/reports/3_place.timing.txt

$(FIXES_DIR)/$(1)/layout/4_cts.sha256: $(FIXES_DIR)/$(1)/layout/3_place.def $(FIXES_CLOCK_REFERENCE_$(1)) layout-force
	$$(call layout_stamp,flow/4_cts.tcl $$< $(FIXES_CLOCK_REFERENCE_$(1)) $$(LAYOUT_LEVEL_FILES_$(1)) $(FIXES_VIEWS_$(1)),$$(LAYOUT_THREADS) $(FIXES_CLOCK_TREE_OPTIONS_$(1)))

$(FIXES_DIR)/$(1)/layout/4_cts.def: $(FIXES_DIR)/$(1)/layout/4_cts.sha256
	$$(call fixes_stage_run,$(1),4_cts,CLOCK_TREE_OPTIONS="$(FIXES_CLOCK_TREE_OPTIONS_$(1))")

$(FIXES_DIR)/$(1)/layout/reports/4_cts.tree.txt: $(FIXES_DIR)/$(1)/layout/4_cts.def

$(FIXES_DIR)/$(1)/layout/5_route.sha256: $(FIXES_DIR)/$(1)/layout/4_cts.def layout-force
	$$(call layout_stamp,flow/5_route.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(FIXES_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(FIXES_DIR)/$(1)/layout/5_route.def: $(FIXES_DIR)/$(1)/layout/5_route.sha256
	$$(call fixes_stage_run,$(1),5_route)

$(FIXES_DIR)/$(1)/layout/final.sha256: $(FIXES_DIR)/$(1)/layout/5_route.def layout-force
	$$(call layout_stamp,flow/6_finish.tcl flow/report.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(FIXES_VIEWS_$(1)),$$(LAYOUT_THREADS))

$(FIXES_DIR)/$(1)/layout/final.def: $(FIXES_DIR)/$(1)/layout/final.sha256
	$$(call fixes_stage_run,$(1),6_finish)
	$$(call fixes_stage_run,$(1),report,STAGE=final,_final)
	$$(call fixes_stage_run,$(1),report,STAGE=final AT_REPAIR_PERIOD=1,_final_880)
	cat $(FIXES_DIR)/$(1)/layout/reports/final.timing.txt

# the 880 MHz round, as for the frozen design but without the revision's limit on instances changed
$(FIXES_ROUND_DIR)/$(1)/layout/final.sha256: $(FIXES_DIR)/$(1)/layout/final.def layout-force $(FIXES_VIEWS_$(1))
	$$(call layout_stamp,$(ECO_FILES) $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(FIXES_VIEWS_$(1)),$(ECO_THREADS))

$(FIXES_ROUND_DIR)/$(1)/layout/final.def: $(FIXES_ROUND_DIR)/$(1)/layout/final.sha256
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(FIXES_ROUND_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc \
	  BLOCKS_DIR=$(FIXES_BLOCKS_$(1)) LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) \
	  START_DEF=$(FIXES_DIR)/$(1)/layout/final.def ROUND=1 ECO_CHANGE_LIMIT=none \
	  $(LAYOUT) -exit eco/timing_880.tcl > $(FIXES_ROUND_DIR)/$(1)/layout/eco_1.log 2>&1 \
	  || { tail -20 $(FIXES_ROUND_DIR)/$(1)/layout/eco_1.log; exit 1; }
	cat $(FIXES_ROUND_DIR)/$(1)/layout/reports/eco_1.txt

# the reserve of release 1.2, planned by the same rules on the new layout, with the top's plan trying
# the allowed centre nearest each cell as in release 1.3
FIXES_PLAN_OPTIONS_sch_top := --exact-reach
$(FIXES_FINAL_DIR)/$(1)/layout/plan.tcl: $(FIXES_ROUND_DIR)/$(1)/layout/final.def $(FIXES_RESERVE_PLAN) eco/spare_plan.py $$(filter %.lef,$(FIXES_VIEWS_$(1)))
	@mkdir -p $$(@D)
	python3 eco/spare_plan.py --level $(1) --def $$< --plan $(FIXES_RESERVE_PLAN) --out $$@.new $(FIXES_PLAN_OPTIONS_$(1)) \
	  $$(addprefix --lef ,$(FIXES_RESERVE_LEFS) $$(filter %.lef,$(FIXES_VIEWS_$(1)))) > $$(@D)/spare_plan.log
	cat $$(@D)/spare_plan.log
	mv $$@.new $$@

$(FIXES_FINAL_DIR)/$(1)/layout/final.sha256: $(FIXES_FINAL_DIR)/$(1)/layout/plan.tcl $(FIXES_ROUND_DIR)/$(1)/layout/final.def layout-force $(FIXES_VIEWS_$(1))
	$$(call layout_stamp,$(FIXES_RESERVE_FILES) $$< $(FIXES_ROUND_DIR)/$(1)/layout/final.def $$(LAYOUT_LEVEL_FILES_$(1)) $(FIXES_VIEWS_$(1)),$(ECO_THREADS))

$(FIXES_FINAL_DIR)/$(1)/layout/final.def: $(FIXES_FINAL_DIR)/$(1)/layout/final.sha256
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(FIXES_FINAL_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc \
	  BLOCKS_DIR=$(FIXES_BLOCKS_$(1)) LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) EDIT_HOOKS=$(EDIT_HOOKS) \
	  START_DEF=$(FIXES_ROUND_DIR)/$(1)/layout/final.def SPARE_PLAN=$(FIXES_FINAL_DIR)/$(1)/layout/plan.tcl \
	  $(LAYOUT) -exit eco/spares.tcl > $(FIXES_FINAL_DIR)/$(1)/layout/spares.log 2>&1 \
	  || { tail -20 $(FIXES_FINAL_DIR)/$(1)/layout/spares.log; exit 1; }
	cat $(FIXES_FINAL_DIR)/$(1)/layout/reports/spares.txt

$(FIXES_FINAL_DIR)/$(1)/layout/final.gds: $(FIXES_FINAL_DIR)/$(1)/layout/final.def flow/gds.py $(FIXES_GDS_$(1))
	$$(LAYOUT_PYTHON) flow/gds.py --def $$< --top $(1) --out $$@.new \
	  $$(foreach block,$(if $(filter sch_top,$(1)),$(LAYOUT_PARTITIONS)),--block $(FIXES_FINAL_DIR)/$$(block)/abstract/$$(block).lef:$(FIXES_FINAL_DIR)/$$(block)/layout/final.gds) \
	  > $(FIXES_FINAL_DIR)/$(1)/layout/gds.log 2>&1 || { tail -20 $(FIXES_FINAL_DIR)/$(1)/layout/gds.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$(FIXES_FINAL_DIR)/$(1)/layout/final.png: $(FIXES_FINAL_DIR)/$(1)/layout/final.def flow/picture.tcl
	cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS_DIR=$(FIXES_FINAL_DIR)/$(1)/layout BLOCKS_DIR=$(FIXES_FINAL_DIR) STAGE=final \
	  openroad -exit -no_init flow/picture.tcl > $(FIXES_FINAL_DIR)/$(1)/layout/picture_final.log 2>&1 \
	  || { tail -20 $(FIXES_FINAL_DIR)/$(1)/layout/picture_final.log; exit 1; }

# views of the level, one session a corner; the chains' log goes beside them for the scan check
$(FIXES_FINAL_DIR)/$(1)/abstract/$(1).sha256: $(FIXES_FINAL_DIR)/$(1)/layout/final.def flow/abstract.tcl layout-force $(FIXES_VIEWS_$(1))
	$$(call layout_stamp,flow/abstract.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(FIXES_VIEWS_$(1)),abstract)

$(FIXES_FINAL_DIR)/$(1)/abstract/$(1).lef $(FIXES_FINAL_DIR)/$(1)/abstract/$(1)_ss.lib $(FIXES_FINAL_DIR)/$(1)/abstract/$(1)_tt.lib $(FIXES_FINAL_DIR)/$(1)/abstract/$(1)_ff.lib $(FIXES_FINAL_DIR)/$(1)/abstract/$(1)_ss.clock.txt $(FIXES_FINAL_DIR)/$(1)/abstract/$(1)_ff.clock.txt &: $(FIXES_FINAL_DIR)/$(1)/abstract/$(1).sha256
	$$(call fixes_abstract_run,$(1),SS)
	$$(call fixes_abstract_run,$(1),TT)
	$$(call fixes_abstract_run,$(1),FF)

.PHONY: fixes-layout-$(1) fixes-round-$(1) fixes-$(1)
fixes-layout-$(1): $(FIXES_DIR)/$(1)/layout/final.def
fixes-round-$(1): $(FIXES_ROUND_DIR)/$(1)/layout/final.def
fixes-$(1): $(FIXES_FINAL_DIR)/$(1)/layout/final.gds $(FIXES_FINAL_DIR)/$(1)/abstract/$(1).lef
endef

define fixes_abstract_run
cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(FIXES_FINAL_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc BLOCKS_DIR=$(FIXES_FINAL_DIR) \
	  LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) CORNER=$(2) \
	  $(LAYOUT) -exit flow/abstract.tcl > $(FIXES_FINAL_DIR)/$(1)/layout/abstract_$(2).log 2>&1 \
	  || { tail -20 $(FIXES_FINAL_DIR)/$(1)/layout/abstract_$(2).log; exit 1; }
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call fixes_layout,$(level))))

.PHONY: fixes
fixes: $(addprefix fixes-,$(LAYOUT_LEVELS))

# each level's final netlist against the patched RTL
$(eval $(call equiv_placed_level,sch_channel,$(FIXES_FINAL_DIR)/sch_channel/layout/final.def,$(FIXES_FINAL_DIR)/sch_channel/equiv_final,equiv-fixes-sch_channel,$(FIXES_FINAL_DIR),eco/netlist_edit.tcl,$(SYNTH_DIR_sch_channel_fixes),sch_channel_fixes))
$(eval $(call equiv_placed_level,sch_ingress,$(FIXES_FINAL_DIR)/sch_ingress/layout/final.def,$(FIXES_FINAL_DIR)/sch_ingress/equiv_final,equiv-fixes-sch_ingress,$(FIXES_FINAL_DIR),eco/netlist_edit.tcl,$(SYNTH_DIR_sch_ingress_fixes),sch_ingress_fixes))
$(eval $(call equiv_placed_level,sch_top,$(FIXES_FINAL_DIR)/sch_top/layout/final.def,$(FIXES_FINAL_DIR)/sch_top/equiv_final,equiv-fixes-sch_top,$(FIXES_FINAL_DIR),eco/netlist_edit.tcl,$(SYNTH_DIR_sch_top_fixes),sch_top_fixes))

.PHONY: equiv-fixes
equiv-fixes: equiv-fixes-sch_channel equiv-fixes-sch_ingress equiv-fixes-sch_top

# sign-off of release 1.5, the partitions before the top that reads their views
.PHONY: signoff-fixes
signoff-sch_channel_fixes: fixes-sch_channel equiv-fixes-sch_channel
signoff-sch_ingress_fixes: fixes-sch_ingress equiv-fixes-sch_ingress
signoff-sch_top_fixes: fixes-sch_top equiv-fixes-sch_top signoff-sch_channel_fixes signoff-sch_ingress_fixes

FIXES_SIGNOFF_FLAGS ?= --release -j $(SIGNOFF_CORES)

$(addprefix signoff-,$(addsuffix _fixes,$(LEVELS))):
	@date -u '+%F %T $@ starts'
	signoff run signoff/$(patsubst signoff-%,%,$@).toml $(FIXES_SIGNOFF_FLAGS)
	@date -u '+%F %T $@ ends'

signoff-fixes: signoff-sch_channel_fixes signoff-sch_ingress_fixes signoff-sch_top_fixes

# the 850 MHz revision is the same die, signed off at the frozen design's clocks
.PHONY: signoff-fixes-850
signoff-sch_channel_fixes_850: fixes-sch_channel equiv-fixes-sch_channel
signoff-sch_ingress_fixes_850: fixes-sch_ingress equiv-fixes-sch_ingress
signoff-sch_top_fixes_850: fixes-sch_top equiv-fixes-sch_top signoff-sch_channel_fixes_850 signoff-sch_ingress_fixes_850

$(addprefix signoff-,$(addsuffix _fixes_850,$(LEVELS))):
	@date -u '+%F %T $@ starts'
	signoff run signoff/$(patsubst signoff-%,%,$@).toml $(FIXES_SIGNOFF_FLAGS)
	@date -u '+%F %T $@ ends'

signoff-fixes-850: signoff-sch_channel_fixes_850 signoff-sch_ingress_fixes_850 signoff-sch_top_fixes_850

# the project's own checks on release 1.5's netlists; the chains are stitched in the new layouts
.PHONY: signoff-checks-fixes xprop-fixes scan-shift-fixes flat-timing-fixes clock-tree-fixes fixes-signoff-links

FIXES_NETLISTS := $(foreach level,$(LAYOUT_LEVELS),--netlist $(level)=$(FIXES_FINAL_DIR)/$(level)/layout/final.v)

xprop-fixes:
	python3 scripts/xprop.py netlist $(FIXES_NETLISTS)

scan-shift-fixes: $(addprefix scan-shift-fixes-,$(LAYOUT_LEVELS))

scan-shift-fixes-%:
	LAYOUT="$(LAYOUT)" python3 scripts/scan_shift.py $* --build $(FIXES_FINAL_DIR) --chains-from $(FIXES_DIR)

FIXES_SIGNOFF_DIR := build/signoff_fixes

fixes-signoff-links:
	mkdir -p $(FIXES_SIGNOFF_DIR)
	ln -sfn ../signoff/sch_channel_fixes $(FIXES_SIGNOFF_DIR)/sch_channel
	ln -sfn ../signoff/sch_ingress_fixes $(FIXES_SIGNOFF_DIR)/sch_ingress
	ln -sfn ../signoff/sch_top_fixes $(FIXES_SIGNOFF_DIR)/sch_top

flat-timing-fixes: fixes-signoff-links
	$(MAKE) --no-print-directory -f timing.mk flat-timing FLAT_SIGNOFF_DIR=$(FIXES_SIGNOFF_DIR) FLAT_DIR=build/flat_fixes FLAT_REVISION=880

clock-tree-fixes: fixes-signoff-links
	$(MAKE) --no-print-directory -f timing.mk clock-tree FLAT_SIGNOFF_DIR=$(FIXES_SIGNOFF_DIR) CLOCK_DIR=build/clock_fixes

signoff-checks-fixes: xprop-fixes scan-shift-fixes flat-timing-fixes clock-tree-fixes fixes-bench-cases
	python3 scripts/check_targets.py --revision fixes

# the 850 MHz revision's checks: its netlists are release 1.5's, and timing is read again at 850 MHz
# from its own sign-off runs
.PHONY: signoff-checks-fixes-850 flat-timing-fixes-850 clock-tree-fixes-850 fixes-850-signoff-links
FIXES_850_SIGNOFF_DIR := build/signoff_fixes_850

fixes-850-signoff-links:
	mkdir -p $(FIXES_850_SIGNOFF_DIR)
	ln -sfn ../signoff/sch_channel_fixes_850 $(FIXES_850_SIGNOFF_DIR)/sch_channel
	ln -sfn ../signoff/sch_ingress_fixes_850 $(FIXES_850_SIGNOFF_DIR)/sch_ingress
	ln -sfn ../signoff/sch_top_fixes_850 $(FIXES_850_SIGNOFF_DIR)/sch_top

flat-timing-fixes-850: fixes-850-signoff-links
	$(MAKE) --no-print-directory -f timing.mk flat-timing FLAT_SIGNOFF_DIR=$(FIXES_850_SIGNOFF_DIR) FLAT_DIR=build/flat_fixes_850

clock-tree-fixes-850: fixes-850-signoff-links
	$(MAKE) --no-print-directory -f timing.mk clock-tree FLAT_SIGNOFF_DIR=$(FIXES_850_SIGNOFF_DIR) CLOCK_DIR=build/clock_fixes_850

signoff-checks-fixes-850: xprop-fixes scan-shift-fixes flat-timing-fixes-850 clock-tree-fixes-850 fixes-bench-cases fixes-bench-cases-1.0
	python3 scripts/check_targets.py --revision fixes_850

# release 1.5's testbench must fail each of its new tests on release 1.4's RTL, which keeps the defects
# that the tests were written for, with the test's own message. Each test runs alone in the simulator on
# 1.4's sources with 1.5's bench
FIXES_BENCH_TESTS := refresh_postpone owner_turn startup_refresh idle_channel_hit line_successor \
  input_register_wait starved_mark hit_followers
FIXES_BENCH_MESSAGE_refresh_postpone := still owes
FIXES_BENCH_MESSAGE_owner_turn := owns bank
FIXES_BENCH_MESSAGE_startup_refresh := refreshes behind its phase
FIXES_BENCH_MESSAGE_idle_channel_hit := row hit to idle channel
FIXES_BENCH_MESSAGE_line_successor := turned to
FIXES_BENCH_MESSAGE_input_register_wait := the first one's last burst
FIXES_BENCH_MESSAGE_starved_mark := reaching the input register
FIXES_BENCH_MESSAGE_hit_followers := row hit followed by
FIXES_BENCH_CASES_DIR := $(FIXES_DIR)/bench_cases
FIXES_BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FIXES_BENCH_RTL := sch_pkg sch_sync sch_clock_gate sch_sram_64x28 sch_sram_256x34 sch_chan_bank sch_chan_batch \
  sch_chan_oldest sch_chan_output sch_chan_queue sch_chan_refresh sch_chan_row_pick sch_chan_timing sch_channel \
  sch_ing_completion sch_ing_credit sch_ing_done_store sch_ing_find_first sch_ing_free_map sch_ing_launch \
  sch_ing_request sch_ing_slots sch_ing_table sch_ingress sch_regs sch_perf sch_top

$(FIXES_BENCH_CASES_DIR)/release_1.4.f: $(FIXES_SOURCE)/applied $(FIXES_BASE)/applied
	@test -f "$(FIXES_BENCH_CELLS)" || { echo "FAIL: no cell models at $(FIXES_BENCH_CELLS)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(FIXES_BENCH_CELLS) $(addprefix $(CURDIR)/$(FIXES_BASE)/rtl/,$(addsuffix .sv,$(FIXES_BENCH_RTL))) \
	  $(CURDIR)/$(FIXES_BASE)/models/fakeram7_64x28.sv $(CURDIR)/$(FIXES_BASE)/models/fakeram7_256x34.sv \
	  $(addprefix $(CURDIR)/$(FIXES_SOURCE)/tb/,sch_tb_pkg.sv sch_dram_checker.sv sch_tb.sv) > $@

.PHONY: fixes-bench-cases $(addprefix fixes-bench-case-,$(FIXES_BENCH_TESTS)) fixes-bench-case-refresh_floor
fixes-bench-cases: $(addprefix fixes-bench-case-,$(FIXES_BENCH_TESTS)) fixes-bench-case-refresh_floor

$(addprefix fixes-bench-case-,$(FIXES_BENCH_TESTS)): fixes-bench-case-%: $(FIXES_BENCH_CASES_DIR)/release_1.4.f
	@$(SIMULATE) --cells $< sch_tb +test=$* > $(FIXES_BENCH_CASES_DIR)/$*.log 2>&1; \
	if grep -q 'BENCH PASS' $(FIXES_BENCH_CASES_DIR)/$*.log; then echo "FAIL case $*: the test passed on release 1.4's RTL"; exit 1; fi
	@if grep -q 'BENCH FAIL' $(FIXES_BENCH_CASES_DIR)/$*.log && grep ERROR $(FIXES_BENCH_CASES_DIR)/$*.log | grep -qF -- "$(FIXES_BENCH_MESSAGE_$*)"; then \
	  echo "PASS case $*: $$(grep ERROR $(FIXES_BENCH_CASES_DIR)/$*.log | grep -m1 -F -- "$(FIXES_BENCH_MESSAGE_$*)" | sed 's/^[0-9]* //')"; \
	else tail -20 $(FIXES_BENCH_CASES_DIR)/$*.log; echo "FAIL case $*: no error '$(FIXES_BENCH_MESSAGE_$*)' in the failure"; exit 1; fi

# release 1.0, the frozen RTL, keeps the causes of six of those tests, which must fail on it with their
# own messages too. refresh_postpone is not a case there: the bench counts each bank's refreshes by the
# per-bank phases of release 1.1, which 1.0 does not have, so its refresh checks fail on 1.0 for that
# alone (a REFpb to a bank that owes none by its phase, long before the test's own case)
FIXES_BENCH_TESTS_1.0 := owner_turn idle_channel_hit hit_followers line_successor input_register_wait starved_mark

$(FIXES_BENCH_CASES_DIR)/release_1.0.f: $(FIXES_SOURCE)/applied
	@test -f "$(FIXES_BENCH_CELLS)" || { echo "FAIL: no cell models at $(FIXES_BENCH_CELLS)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(FIXES_BENCH_CELLS) $(addprefix $(CURDIR)/rtl/,$(addsuffix .sv,$(FIXES_BENCH_RTL))) \
	  $(CURDIR)/models/fakeram7_64x28.sv $(CURDIR)/models/fakeram7_256x34.sv \
	  $(addprefix $(CURDIR)/$(FIXES_SOURCE)/tb/,sch_tb_pkg.sv sch_dram_checker.sv sch_tb.sv) > $@

.PHONY: fixes-bench-cases-1.0 $(addprefix fixes-bench-case-1.0-,$(FIXES_BENCH_TESTS_1.0))
fixes-bench-cases-1.0: $(addprefix fixes-bench-case-1.0-,$(FIXES_BENCH_TESTS_1.0))

$(addprefix fixes-bench-case-1.0-,$(FIXES_BENCH_TESTS_1.0)): fixes-bench-case-1.0-%: $(FIXES_BENCH_CASES_DIR)/release_1.0.f
	@$(SIMULATE) --cells $< sch_tb +test=$* > $(FIXES_BENCH_CASES_DIR)/1.0_$*.log 2>&1; \
	if grep -q 'BENCH PASS' $(FIXES_BENCH_CASES_DIR)/1.0_$*.log; then echo "FAIL case $* on 1.0: the test passed on release 1.0's RTL"; exit 1; fi
	@if grep -q 'BENCH FAIL' $(FIXES_BENCH_CASES_DIR)/1.0_$*.log && grep ERROR $(FIXES_BENCH_CASES_DIR)/1.0_$*.log | grep -qF -- "$(FIXES_BENCH_MESSAGE_$*)"; then \
	  echo "PASS case $* on 1.0: $$(grep ERROR $(FIXES_BENCH_CASES_DIR)/1.0_$*.log | grep -m1 -F -- "$(FIXES_BENCH_MESSAGE_$*)" | sed 's/^[0-9]* //')"; \
	else tail -20 $(FIXES_BENCH_CASES_DIR)/1.0_$*.log; echo "FAIL case $* on 1.0: no error '$(FIXES_BENCH_MESSAGE_$*)' in the failure"; exit 1; fi

# the refresh floor's test covers a limit of the supported range, not a defect of 1.4, so it must fail on
# 1.5's own RTL below the floor: at a T_REFI of 192 a forced bank's request never starts (Design review, F1)
FIXES_BENCH_MESSAGE_refresh_floor := outstanding after

$(FIXES_BENCH_CASES_DIR)/release_1.5.f: $(FIXES_SOURCE)/applied
	@test -f "$(FIXES_BENCH_CELLS)" || { echo "FAIL: no cell models at $(FIXES_BENCH_CELLS)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(FIXES_BENCH_CELLS) $(addprefix $(CURDIR)/$(FIXES_SOURCE)/rtl/,$(addsuffix .sv,$(FIXES_BENCH_RTL))) \
	  $(CURDIR)/$(FIXES_SOURCE)/models/fakeram7_64x28.sv $(CURDIR)/$(FIXES_SOURCE)/models/fakeram7_256x34.sv \
	  $(addprefix $(CURDIR)/$(FIXES_SOURCE)/tb/,sch_tb_pkg.sv sch_dram_checker.sv sch_tb.sv) > $@

fixes-bench-case-refresh_floor: $(FIXES_BENCH_CASES_DIR)/release_1.5.f
	@$(SIMULATE) --cells $< sch_tb +test=refresh_floor +refi=192 > $(FIXES_BENCH_CASES_DIR)/refresh_floor.log 2>&1; \
	if grep -q 'BENCH PASS' $(FIXES_BENCH_CASES_DIR)/refresh_floor.log; then echo "FAIL case refresh_floor: the test passed below the floor"; exit 1; fi
	@if grep -q 'BENCH FAIL' $(FIXES_BENCH_CASES_DIR)/refresh_floor.log && grep ERROR $(FIXES_BENCH_CASES_DIR)/refresh_floor.log | grep -qF -- "$(FIXES_BENCH_MESSAGE_refresh_floor)"; then \
	  echo "PASS case refresh_floor: $$(grep ERROR $(FIXES_BENCH_CASES_DIR)/refresh_floor.log | grep -m1 -F -- "$(FIXES_BENCH_MESSAGE_refresh_floor)" | sed 's/^[0-9]* //')"; \
	else tail -20 $(FIXES_BENCH_CASES_DIR)/refresh_floor.log; echo "FAIL case refresh_floor: no error '$(FIXES_BENCH_MESSAGE_refresh_floor)' in the failure"; exit 1; fi

# the spare map of release 1.5, from the final layouts of its levels
.PHONY: spare-map-1.5
spare-map-1.5: $(foreach level,$(LAYOUT_LEVELS),$(FIXES_FINAL_DIR)/$(level)/layout/final.def)
	python3 scripts/spare_map.py --release 1.5 --out doc/spare_map_1.5.rst \
	  $(foreach level,$(LAYOUT_LEVELS),$(FIXES_FINAL_DIR)/$(level)/layout)

# the reference model and the pick-pipeline models of release 1.5, run from its patched copy. each
# planted fault of the payload model must be reported with its own message
FIXES_MODEL_BUILD := $(FIXES_DIR)/model
FIXES_MODEL_FAULT_hold := s/^  return inputValid & (writeCount = 2 | (writeCount = 1 & pickValid & pick.first));/  return inputValid \& writeCount = 2;/
FIXES_MODEL_MESSAGE_hold := payload read finds two waiting writes
FIXES_MODEL_FAULT_bypass := s/^    if writeCount = 1 & writeWord\[0\].slot = pick.word.slot then/    if false then/
FIXES_MODEL_MESSAGE_bypass := payload read of an empty word

.PHONY: model-fixes
model-fixes: $(FIXES_SOURCE)/applied $(MODEL_BUILD)/rumur.stamp
	python3 $(FIXES_SOURCE)/model/sch_model.py selftest
	python3 $(FIXES_SOURCE)/model/sch_model.py stream
	mkdir -p $(FIXES_MODEL_BUILD)
	cp $(FIXES_SOURCE)/model/pick.m $(FIXES_SOURCE)/model/payload.m $(FIXES_MODEL_BUILD)/
	sed '$(FIXES_MODEL_FAULT_hold)' $(FIXES_SOURCE)/model/payload.m > $(FIXES_MODEL_BUILD)/payload_hold.m
	sed '$(FIXES_MODEL_FAULT_bypass)' $(FIXES_SOURCE)/model/payload.m > $(FIXES_MODEL_BUILD)/payload_bypass.m
	@for model in pick payload payload_hold payload_bypass; do \
	  rumur $(RUMUR_FLAGS) $(FIXES_MODEL_BUILD)/$$model.m -o $(FIXES_MODEL_BUILD)/$$model.c && \
	  gcc $(MODEL_CFLAGS) -o $(FIXES_MODEL_BUILD)/$$model $(FIXES_MODEL_BUILD)/$$model.c -lpthread || exit 1; \
	done
	@for model in pick payload; do \
	  timeout $(MODEL_TIMEOUT) $(FIXES_MODEL_BUILD)/$$model > $(FIXES_MODEL_BUILD)/$$model.log 2>&1 || \
	    { tail -40 $(FIXES_MODEL_BUILD)/$$model.log; echo "FAIL model $$model"; exit 1; }; \
	  echo "PASS model $$model: $$(grep -A2 '^State Space Explored' $(FIXES_MODEL_BUILD)/$$model.log | tail -1)"; \
	done
	@for fault in hold bypass; do \
	  if timeout $(MODEL_TIMEOUT) $(FIXES_MODEL_BUILD)/payload_$$fault > $(FIXES_MODEL_BUILD)/payload_$$fault.log 2>&1; then \
	    echo "FAIL planted fault $$fault: the payload model passed"; exit 1; fi; \
	  if [ "$$fault" = hold ]; then message='$(FIXES_MODEL_MESSAGE_hold)'; else message='$(FIXES_MODEL_MESSAGE_bypass)'; fi; \
	  grep -qF -- "$$message" $(FIXES_MODEL_BUILD)/payload_$$fault.log || { echo "FAIL planted fault $$fault: no '$$message'"; exit 1; }; \
	  echo "PASS planted fault $$fault: $$message"; \
	done

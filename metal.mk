# release 1.4: the watermark limit and the new ID as a metal-only change of release 1.3's routed top.
# The RTL and the bench are patches on a copy of release 1.3's sources; the partitions are release
# 1.3's, unchanged
METAL_DIR := build/metal
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCH := eco/metal.patch
METAL_BENCH_PATCH := eco/metal_bench.patch
METAL_TREES := rtl tb model models
METAL_START := $(POWER_FINAL_DIR)/sch_top/layout/final.def
METAL_FILES := eco/metal.tcl eco/metal_fix.tcl eco/settings.tcl eco/reserve.toml $(ECO_HOOKS) $(EDIT_HOOKS)
METAL_VIEWS := $(POWER_VIEWS_sch_top)
METAL_GDS := $(POWER_GDS_sch_top)

$(METAL_SOURCE)/patch.sha256: layout-force $(POWER_SOURCE)/applied
	$(call layout_stamp,$(METAL_PATCH) $(METAL_BENCH_PATCH) $(POWER_PATCH) $(REFRESH_PATCH) $(REFRESH_TREE_FILES),patch)

$(METAL_SOURCE)/applied: $(METAL_SOURCE)/patch.sha256
	rm -rf $(addprefix $(METAL_SOURCE)/,$(METAL_TREES))
	cp -r $(addprefix $(POWER_SOURCE)/,$(METAL_TREES)) $(METAL_SOURCE)/
	patch -p1 --no-backup-if-mismatch -s -d $(METAL_SOURCE) < $(METAL_PATCH)
	patch -p1 --no-backup-if-mismatch -s -d $(METAL_SOURCE) < $(METAL_BENCH_PATCH)
	touch $@

.PHONY: metal-source
metal-source: $(METAL_SOURCE)/applied

# the patched top synthesized whole, as sign-off's equivalence check compares the ECO netlist with it
SYNTH_TOP_sch_top_metal := sch_top
SYNTH_DIR_sch_top_metal := $(METAL_DIR)/sch_top/synth
SYNTH_PREREQ_sch_top_metal := $(METAL_SOURCE)/applied
$(eval $(call synth_level,sch_top_metal))

# the stage itself: spares found by query, their tie inputs cut, the changed nets routed again
$(METAL_DIR)/sch_top/layout/final.sha256: $(METAL_START) layout-force $(METAL_VIEWS)
	$(call layout_stamp,$(METAL_FILES) $(METAL_START) $(LAYOUT_LEVEL_FILES_sch_top) $(METAL_VIEWS),$(ECO_THREADS))

$(METAL_DIR)/sch_top/layout/final.def: $(METAL_DIR)/sch_top/layout/final.sha256
	$(foreach block,$(LAYOUT_PARTITIONS),ln -sfn ../power_spares/$(block) $(METAL_DIR)/$(block);)
	cd $(CURDIR) && env LEVEL=sch_top RESULTS_DIR=$(METAL_DIR)/sch_top/layout SDC_FILE=constraints/sch_top/func.sdc \
	  BLOCKS_DIR=$(POWER_FINAL_DIR) LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) \
	  EDIT_HOOKS=$(EDIT_HOOKS) START_DEF=$(METAL_START) SPARE_RESERVE=eco/reserve.toml \
	  $(LAYOUT) -exit eco/metal.tcl > $(METAL_DIR)/sch_top/layout/metal.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/sch_top/layout/metal.log; exit 1; }
	cat $(METAL_DIR)/sch_top/layout/reports/metal.txt

$(METAL_DIR)/sch_top/layout/final.gds: $(METAL_DIR)/sch_top/layout/final.def flow/gds.py $(METAL_GDS)
	$(LAYOUT_PYTHON) flow/gds.py --def $< --top sch_top --out $@.new \
	  $(foreach block,$(LAYOUT_PARTITIONS),--block $(POWER_FINAL_DIR)/$(block)/abstract/$(block).lef:$(POWER_FINAL_DIR)/$(block)/layout/final.gds) \
	  > $(METAL_DIR)/sch_top/layout/gds.log 2>&1 || { tail -20 $(METAL_DIR)/sch_top/layout/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(METAL_DIR)/sch_top/layout/final.png: $(METAL_DIR)/sch_top/layout/final.def flow/picture.tcl
	cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen LEVEL=sch_top RESULTS_DIR=$(METAL_DIR)/sch_top/layout BLOCKS_DIR=$(POWER_FINAL_DIR) STAGE=final \
	  openroad -exit -no_init flow/picture.tcl > $(METAL_DIR)/sch_top/layout/picture_final.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/sch_top/layout/picture_final.log; exit 1; }

# the top's own views, for the chip, one session a corner
$(METAL_DIR)/sch_top/abstract/sch_top.sha256: $(METAL_DIR)/sch_top/layout/final.def flow/abstract.tcl layout-force $(METAL_VIEWS)
	$(call layout_stamp,flow/abstract.tcl $< $(LAYOUT_LEVEL_FILES_sch_top) $(METAL_VIEWS),abstract)

define metal_abstract_run
cd $(CURDIR) && env LEVEL=sch_top RESULTS_DIR=$(METAL_DIR)/sch_top/layout SDC_FILE=constraints/sch_top/func.sdc BLOCKS_DIR=$(POWER_FINAL_DIR) \
	  LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) CORNER=$(1) \
	  $(LAYOUT) -exit flow/abstract.tcl > $(METAL_DIR)/sch_top/layout/abstract_$(1).log 2>&1 \
	  || { tail -20 $(METAL_DIR)/sch_top/layout/abstract_$(1).log; exit 1; }
endef

$(METAL_DIR)/sch_top/abstract/sch_top.lef $(METAL_DIR)/sch_top/abstract/sch_top_ss.lib $(METAL_DIR)/sch_top/abstract/sch_top_tt.lib $(METAL_DIR)/sch_top/abstract/sch_top_ff.lib &: $(METAL_DIR)/sch_top/abstract/sch_top.sha256
	$(call metal_abstract_run,SS)
	$(call metal_abstract_run,TT)
	$(call metal_abstract_run,FF)

.PHONY: metal metal-sch_top
metal-sch_top: $(METAL_DIR)/sch_top/layout/final.gds $(METAL_DIR)/sch_top/abstract/sch_top.lef
metal: metal-sch_top mask-list

# the ECO netlist against the patched RTL
$(eval $(call equiv_placed_level,sch_top,$(METAL_DIR)/sch_top/layout/final.def,$(METAL_DIR)/sch_top/equiv_final,equiv-metal-sch_top,$(POWER_FINAL_DIR),eco/netlist_edit.tcl,$(SYNTH_DIR_sch_top_metal),sch_top_metal))

# every layer of each level's GDS against release 1.3's; only wire and via layers may differ
MASK_LIST := $(METAL_DIR)/mask_list.txt
$(MASK_LIST): scripts/mask_list.py $(METAL_DIR)/sch_top/layout/final.gds $(POWER_FINAL_DIR)/sch_top/layout/final.gds \
  $(foreach block,$(LAYOUT_PARTITIONS),$(POWER_FINAL_DIR)/$(block)/layout/final.gds)
	$(LAYOUT_PYTHON) scripts/mask_list.py --out $@.new \
	  $(foreach block,$(LAYOUT_PARTITIONS),--level $(block)=$(POWER_FINAL_DIR)/$(block)/layout/final.gds:$(POWER_FINAL_DIR)/$(block)/layout/final.gds) \
	  --level sch_top=$(POWER_FINAL_DIR)/sch_top/layout/final.gds:$(METAL_DIR)/sch_top/layout/final.gds
	mv $@.new $@

.PHONY: mask-list
mask-list: $(MASK_LIST)

# sign-off of release 1.4: the top reads release 1.3's partitions, whose own runs stand for this release
.PHONY: signoff-metal
# the top's levels check needs the partitions' own runs on the same GDS, and its power adds theirs
signoff-sch_top_metal: metal-sch_top equiv-metal-sch_top mask-list signoff-sch_channel_power signoff-sch_ingress_power
	@date -u '+%F %T $@ starts'
	signoff run signoff/sch_top_metal.toml $(SIGNOFF_FLAGS)
	@date -u '+%F %T $@ ends'

signoff-metal: signoff-sch_top_metal

# the project's own checks on release 1.4's netlists
.PHONY: signoff-checks-metal xprop-metal scan-shift-metal flat-timing-metal clock-tree-metal metal-signoff-links

METAL_NETLISTS := --netlist sch_channel=$(POWER_FINAL_DIR)/sch_channel/layout/final.v \
  --netlist sch_ingress=$(POWER_FINAL_DIR)/sch_ingress/layout/final.v --netlist sch_top=$(METAL_DIR)/sch_top/layout/final.v

xprop-metal:
	python3 scripts/xprop.py netlist $(METAL_NETLISTS)

# the release's build folder holds the partitions of release 1.3 as links, so that the checks that
# read a whole hierarchy from one folder find them
.PHONY: metal-links
metal-links:
	mkdir -p $(METAL_DIR)
	$(foreach block,$(LAYOUT_PARTITIONS),ln -sfn ../power_spares/$(block) $(METAL_DIR)/$(block);)

scan-shift-metal: metal-links scan-shift-power-sch_channel scan-shift-power-sch_ingress
	LAYOUT="$(LAYOUT)" python3 scripts/scan_shift.py sch_top --build $(METAL_DIR) --chains-from $(POWER_DIR)

METAL_SIGNOFF_DIR := build/signoff_metal

metal-signoff-links:
	mkdir -p $(METAL_SIGNOFF_DIR)
	ln -sfn ../signoff/sch_channel_power $(METAL_SIGNOFF_DIR)/sch_channel
	ln -sfn ../signoff/sch_ingress_power $(METAL_SIGNOFF_DIR)/sch_ingress
	ln -sfn ../signoff/sch_top_metal $(METAL_SIGNOFF_DIR)/sch_top

flat-timing-metal: metal-signoff-links
	$(MAKE) --no-print-directory -f timing.mk flat-timing FLAT_SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) FLAT_DIR=build/flat_metal FLAT_REVISION=880

clock-tree-metal: metal-signoff-links
	$(MAKE) --no-print-directory -f timing.mk clock-tree FLAT_SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) CLOCK_DIR=build/clock_metal

signoff-checks-metal: xprop-metal scan-shift-metal flat-timing-metal clock-tree-metal mask-list metal-links metal-cases \
  metal-bench-cases
	python3 scripts/check_targets.py --revision metal --used sch_top=$(METAL_DIR)/sch_top/layout/reports/metal.gates.tsv

# the release's own checks, each seen to fail on a bad input: the reserve check with the fix's spares
# not named as used, and the mask list on release 1.3's top against release 1.2's, laid out anew
.PHONY: metal-cases
metal-cases: metal-links $(MASK_LIST) $(SPARES_DIR)/sch_top/layout/final.gds
	$(call expect_failure,metal_reserve_without_map,python3 scripts/check_targets.py sch_top --revision metal --only reserve,drives a net but is not in the)
	$(call expect_failure,metal_masks_of_a_new_layout,$(LAYOUT_PYTHON) scripts/mask_list.py --out $(CASES_DIR)/metal_masks.txt --level sch_top=$(SPARES_DIR)/sch_top/layout/final.gds:$(POWER_FINAL_DIR)/sch_top/layout/final.gds,(base layer))

# the spare map of release 1.4, from the final layouts and the fix's gate map
.PHONY: spare-map-1.4
spare-map-1.4: $(METAL_DIR)/sch_top/layout/final.def
	python3 scripts/spare_use.py --release 1.4 --out doc/spare_map_1.4.rst \
	  --gates $(METAL_DIR)/sch_top/layout/reports/metal.gates.tsv --moves $(METAL_DIR)/sch_top/layout/reports/metal.moves.tsv \
	  $(foreach block,$(LAYOUT_PARTITIONS),--level $(POWER_FINAL_DIR)/$(block)/layout/final.def) \
	  --level $(METAL_DIR)/sch_top/layout/final.def

# release 1.4's testbench must fail on release 1.3's RTL and on each wrong limit of tests/cases/metal_bench,
# each run in a copy of the project whose patched sources carry the fault
METAL_BENCH_CASES := release_1.3 $(basename $(notdir $(wildcard tests/cases/metal_bench/*.patch)))
METAL_BENCH_CASES_DIR := $(METAL_DIR)/bench_cases

.PHONY: metal-bench-cases $(addprefix metal-bench-case-,$(METAL_BENCH_CASES))
metal-bench-cases: $(addprefix metal-bench-case-,$(METAL_BENCH_CASES))

$(addprefix metal-bench-case-,$(METAL_BENCH_CASES)): metal-bench-case-%: $(METAL_SOURCE)/applied
	@rm -rf $(METAL_BENCH_CASES_DIR)/$* && mkdir -p $(METAL_BENCH_CASES_DIR)/$*/build/metal $(METAL_BENCH_CASES_DIR)/$*/$(POWER_SOURCE)
	@cp -r rtl models tb signoff designs design.json constraints doc flow $(METAL_BENCH_CASES_DIR)/$*/
	@cp -r $(POWER_SOURCE)/rtl $(METAL_BENCH_CASES_DIR)/$*/$(POWER_SOURCE)/
	@cp -r $(METAL_SOURCE) $(METAL_BENCH_CASES_DIR)/$*/build/metal/
	@if [ $* = release_1.3 ]; then patch -R -p1 -s -d $(METAL_BENCH_CASES_DIR)/$*/build/metal/source < $(METAL_PATCH); \
	  else patch -p1 -s -d $(METAL_BENCH_CASES_DIR)/$*/build/metal/source < tests/cases/metal_bench/$*.patch; fi
	@if (cd $(METAL_BENCH_CASES_DIR)/$* && signoff run signoff/sch_top_metal.toml --only design,bench --out ../$*.out) \
	    > $(METAL_BENCH_CASES_DIR)/$*.log 2>&1; then echo "FAIL case $*: the bench passed on a wrong watermark rule"; exit 1; fi
	@if grep -q 'BENCH FAIL\|fail bench' $(METAL_BENCH_CASES_DIR)/$*.log; then \
	  echo "PASS case $*: $$(grep -rhoE 'ERROR cycle [0-9]*: [^;]*WM_[^;]*' $(METAL_BENCH_CASES_DIR)/$*.out | head -1)"; \
	else tail -20 $(METAL_BENCH_CASES_DIR)/$*.log; echo "FAIL case $*: the bench failed for another reason"; exit 1; fi

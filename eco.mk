ECO_HOOKS ?= tools/eco_hooks.tcl
# the frozen stages keep their own thread count, which their stamps record
ECO_THREADS ?= 4
ECO_DIR := build/rev880
ECO_FILES := eco/timing_880.tcl eco/settings.tcl $(ECO_HOOKS)

# one round of the 880 MHz revision on each level's frozen routed database
define eco_run
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(ECO_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc \
	  BLOCKS_DIR=$(ECO_DIR) LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) \
	  START_DEF=build/$(1)/layout/final.def ROUND=1 \
	  $(LAYOUT) -exit eco/timing_880.tcl > $(ECO_DIR)/$(1)/layout/eco_1.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/$(1)/layout/eco_1.log; exit 1; }
endef

define eco_level
ECO_BLOCK_VIEWS_$(1) = $(if $(filter sch_top,$(1)),$(foreach block,$(LAYOUT_PARTITIONS),$(ECO_DIR)/$(block)/abstract/$(block).lef $(ECO_DIR)/$(block)/abstract/$(block)_ss.lib $(ECO_DIR)/$(block)/abstract/$(block)_ff.lib))
ECO_BLOCK_GDS_$(1) = $(if $(filter sch_top,$(1)),$(foreach block,$(LAYOUT_PARTITIONS),$(ECO_DIR)/$(block)/layout/final.gds))

$(ECO_DIR)/$(1)/layout/final.sha256: build/$(1)/layout/final.def layout-force $$(ECO_BLOCK_VIEWS_$(1))
	$$(call layout_stamp,$(ECO_FILES) $$< $$(LAYOUT_LEVEL_FILES_$(1)) $$(ECO_BLOCK_VIEWS_$(1)),$$(ECO_THREADS))

$(ECO_DIR)/$(1)/layout/final.def: $(ECO_DIR)/$(1)/layout/final.sha256 $$(ECO_BLOCK_VIEWS_$(1))
	$$(call eco_run,$(1))
	cat $(ECO_DIR)/$(1)/layout/reports/eco_1.txt

$(ECO_DIR)/$(1)/layout/final.gds: $(ECO_DIR)/$(1)/layout/final.def flow/gds.py $$(ECO_BLOCK_GDS_$(1))
	$$(LAYOUT_PYTHON) flow/gds.py --def $$< --top $(1) --out $$@.new \
	  $$(foreach block,$(if $(filter sch_top,$(1)),$(LAYOUT_PARTITIONS)),--block $(ECO_DIR)/$$(block)/abstract/$$(block).lef:$(ECO_DIR)/$$(block)/layout/final.gds) \
	  > $(ECO_DIR)/$(1)/layout/gds.log 2>&1 || { tail -20 $(ECO_DIR)/$(1)/layout/gds.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$(ECO_DIR)/$(1)/layout/final.png: $(ECO_DIR)/$(1)/layout/final.def flow/picture.tcl
	cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS_DIR=$(ECO_DIR)/$(1)/layout BLOCKS_DIR=$(ECO_DIR) STAGE=final \
	  openroad -exit -no_init flow/picture.tcl > $(ECO_DIR)/$(1)/layout/picture_final.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/$(1)/layout/picture_final.log; exit 1; }

.PHONY: eco-$(1) eco-gds-$(1)
eco-$(1): $(ECO_DIR)/$(1)/layout/final.def
eco-gds-$(1): $(ECO_DIR)/$(1)/layout/final.gds
endef

# the revision's partition views, one session a corner as for the frozen design
define eco_abstract
$(ECO_DIR)/$(1)/abstract/$(1).sha256: $(ECO_DIR)/$(1)/layout/final.def flow/abstract.tcl layout-force $$(ECO_BLOCK_VIEWS_$(1))
	$$(call layout_stamp,flow/abstract.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $$(ECO_BLOCK_VIEWS_$(1)),abstract)

$(ECO_DIR)/$(1)/abstract/$(1).lef $(ECO_DIR)/$(1)/abstract/$(1)_ss.lib $(ECO_DIR)/$(1)/abstract/$(1)_tt.lib $(ECO_DIR)/$(1)/abstract/$(1)_ff.lib &: $(ECO_DIR)/$(1)/abstract/$(1).sha256
	$$(call eco_abstract_run,$(1),SS)
	$$(call eco_abstract_run,$(1),TT)
	$$(call eco_abstract_run,$(1),FF)

.PHONY: eco-abstract-$(1)
eco-abstract-$(1): $(ECO_DIR)/$(1)/abstract/$(1).lef
endef

define eco_abstract_run
cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(ECO_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc BLOCKS_DIR=$(ECO_DIR) \
	  LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) CORNER=$(2) \
	  $(LAYOUT) -exit flow/abstract.tcl > $(ECO_DIR)/$(1)/layout/abstract_$(2).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/$(1)/layout/abstract_$(2).log; exit 1; }
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call eco_level,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call eco_abstract,$(level))))

.PHONY: eco
eco: $(addprefix eco-gds-,$(LAYOUT_LEVELS))

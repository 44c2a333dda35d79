LAYOUT ?= laypnr
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
# results repeat exactly only at one thread count, which the stamps therefore record
LAYOUT_THREADS ?= 8
LAYOUT_LEVELS := sch_channel sch_ingress sch_top
LAYOUT_PARTITIONS := sch_channel sch_ingress

LAYOUT_COMMON := $(wildcard flow/common/*.tcl)

# a stage's stamp changes only when the sha256 of its inputs does, and the stage is redone only then
define layout_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_run
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=build/$(1)/layout NETLIST=$(LAYOUT_NETLIST_$(1)) \
	  SDC_FILE=$(LAYOUT_SDC_$(1)) BLOCKS_DIR=build LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) \
	  $(LAYOUT) -exit flow/$(2).tcl > build/$(1)/layout/$(2)$(4).log 2>&1 \
	  || { tail -20 build/$(1)/layout/$(2)$(4).log; exit 1; }
endef

define layout_picture
	cd $(CURDIR) && env QT_QPA_PLATFORM=offscreen LEVEL=$(1) RESULTS_DIR=build/$(1)/layout BLOCKS_DIR=build STAGE=$(2) \
	  openroad -exit -no_init flow/picture.tcl > build/$(1)/layout/picture_$(2).log 2>&1 \
	  || { tail -20 build/$(1)/layout/picture_$(2).log; exit 1; }
endef

define layout_level
LAYOUT_NETLIST_$(1) ?= build/$(1)/synth/$(1).v
LAYOUT_SDC_$(1) ?= constraints/$(1)/func.sdc
LAYOUT_DIR_$(1) := build/$(1)/layout
LAYOUT_LEVEL_FILES_$(1) = flow/$(1)/config.tcl $$(LAYOUT_COMMON) $$(LAYOUT_SDC_$(1)) $$(LAYOUT_HOOKS)
LAYOUT_BLOCK_VIEWS_$(1) = $(if $(filter sch_top,$(1)),$(foreach block,$(LAYOUT_PARTITIONS),build/$(block)/abstract/$(block).lef build/$(block)/abstract/$(block)_ss.lib build/$(block)/abstract/$(block)_ff.lib build/$(block)/abstract/$(block)_ss.clock.txt build/$(block)/abstract/$(block)_ff.clock.txt))
LAYOUT_BLOCK_GDS_$(1) = $(if $(filter sch_top,$(1)),$(foreach block,$(LAYOUT_PARTITIONS),build/$(block)/layout/final.gds))
# the ingress tree is built to the channel's insertion delay
LAYOUT_CLOCK_REFERENCE_$(1) = $(if $(filter sch_ingress,$(1)),build/sch_channel/layout/reports/4_cts.tree.txt)

$$(LAYOUT_DIR_$(1))/1_floorplan.sha256: $$(LAYOUT_NETLIST_$(1)) layout-force $$(LAYOUT_BLOCK_VIEWS_$(1))
	$$(call layout_stamp,flow/1_floorplan.tcl $$(LAYOUT_NETLIST_$(1)) $$(wildcard flow/$(1)/*.tcl) $$(LAYOUT_LEVEL_FILES_$(1)) $$(LAYOUT_BLOCK_VIEWS_$(1)),$$(LAYOUT_THREADS))

$$(LAYOUT_DIR_$(1))/1_floorplan.def: $$(LAYOUT_DIR_$(1))/1_floorplan.sha256
	$$(call layout_run,$(1),1_floorplan)

$$(LAYOUT_DIR_$(1))/2_global_place.sha256: $$(LAYOUT_DIR_$(1))/1_floorplan.def layout-force
	$$(call layout_stamp,flow/2_global_place.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $$(LAYOUT_BLOCK_VIEWS_$(1)),$$(LAYOUT_THREADS))

$$(LAYOUT_DIR_$(1))/2_global_place.def: $$(LAYOUT_DIR_$(1))/2_global_place.sha256
	$$(call layout_run,$(1),2_global_place)

$$(LAYOUT_DIR_$(1))/3_place.sha256: $$(LAYOUT_DIR_$(1))/2_global_place.def layout-force
	$$(call layout_stamp,flow/3_detail_place.tcl flow/report.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $$(LAYOUT_BLOCK_VIEWS_$(1)),$$(LAYOUT_THREADS))

$$(LAYOUT_DIR_$(1))/3_place.def: $$(LAYOUT_DIR_$(1))/3_place.sha256
	$$(call layout_run,$(1),3_detail_place)
	$$(call layout_run,$(1),report,STAGE=3_place,_3_place)
	cat $$(LAYOUT_DIR_$(1))/reports/2_global_place.timing.txt $$(LAYOUT_DIR_$(1))/reports/3_place.timing.txt

$$(LAYOUT_DIR_$(1))/4_cts.sha256: $$(LAYOUT_DIR_$(1))/3_place.def $$(LAYOUT_CLOCK_REFERENCE_$(1)) layout-force
	$$(call layout_stamp,flow/4_cts.tcl $$< $$(LAYOUT_CLOCK_REFERENCE_$(1)) $$(LAYOUT_LEVEL_FILES_$(1)) $$(LAYOUT_BLOCK_VIEWS_$(1)),$$(LAYOUT_THREADS))

$$(LAYOUT_DIR_$(1))/4_cts.def: $$(LAYOUT_DIR_$(1))/4_cts.sha256
	$$(call layout_run,$(1),4_cts)

$$(LAYOUT_DIR_$(1))/reports/4_cts.tree.txt: $$(LAYOUT_DIR_$(1))/4_cts.def

$$(LAYOUT_DIR_$(1))/5_route.sha256: $$(LAYOUT_DIR_$(1))/4_cts.def layout-force
	$$(call layout_stamp,flow/5_route.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $$(LAYOUT_BLOCK_VIEWS_$(1)),$$(LAYOUT_THREADS))

$$(LAYOUT_DIR_$(1))/5_route.def: $$(LAYOUT_DIR_$(1))/5_route.sha256
	$$(call layout_run,$(1),5_route)

$$(LAYOUT_DIR_$(1))/final.sha256: $$(LAYOUT_DIR_$(1))/5_route.def layout-force
	$$(call layout_stamp,flow/6_finish.tcl flow/report.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $$(LAYOUT_BLOCK_VIEWS_$(1)),$$(LAYOUT_THREADS))

$$(LAYOUT_DIR_$(1))/final.def: $$(LAYOUT_DIR_$(1))/final.sha256
	$$(call layout_run,$(1),6_finish)
	$$(call layout_run,$(1),report,STAGE=final,_final)
	$$(call layout_run,$(1),report,STAGE=final AT_REPAIR_PERIOD=1,_final_880)
	cat $$(LAYOUT_DIR_$(1))/reports/final.timing.txt

$$(LAYOUT_DIR_$(1))/final.gds: $$(LAYOUT_DIR_$(1))/final.def flow/gds.py $$(LAYOUT_BLOCK_GDS_$(1))
	$$(LAYOUT_PYTHON) flow/gds.py --def $$< --top $(1) --out $$@.new \
	  $$(foreach block,$(if $(filter sch_top,$(1)),$(LAYOUT_PARTITIONS)),--block build/$$(block)/abstract/$$(block).lef:build/$$(block)/layout/final.gds) \
	  > $$(LAYOUT_DIR_$(1))/gds.log 2>&1 || { tail -20 $$(LAYOUT_DIR_$(1))/gds.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$$(LAYOUT_DIR_$(1))/3_place.png: $$(LAYOUT_DIR_$(1))/3_place.def flow/picture.tcl
	$$(call layout_picture,$(1),3_place)

$$(LAYOUT_DIR_$(1))/final.png: $$(LAYOUT_DIR_$(1))/final.def flow/picture.tcl
	$$(call layout_picture,$(1),final)

.PHONY: floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1) gds-$(1) picture-$(1) check-floorplan-$(1) layout-$(1)
floorplan-$(1): $$(LAYOUT_DIR_$(1))/1_floorplan.def
global-place-$(1): $$(LAYOUT_DIR_$(1))/2_global_place.def
place-$(1): $$(LAYOUT_DIR_$(1))/3_place.def
cts-$(1): $$(LAYOUT_DIR_$(1))/4_cts.def
route-$(1): $$(LAYOUT_DIR_$(1))/5_route.def
finish-$(1): $$(LAYOUT_DIR_$(1))/final.def
gds-$(1): $$(LAYOUT_DIR_$(1))/final.gds
picture-$(1): $$(LAYOUT_DIR_$(1))/final.png
layout-$(1): gds-$(1) picture-$(1)

check-floorplan-$(1): place-$(1)
	python3 scripts/check_floorplan.py $(1)
endef

# each corner's view comes from a session of its own, because a session with both corners
# loaded gives the fast view the slow clock-to-output
define layout_abstract
build/$(1)/abstract/$(1).sha256: build/$(1)/layout/final.def flow/abstract.tcl layout-force
	$$(call layout_stamp,flow/abstract.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $$(LAYOUT_BLOCK_VIEWS_$(1)),abstract)

build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_ss.lib build/$(1)/abstract/$(1)_tt.lib build/$(1)/abstract/$(1)_ff.lib build/$(1)/abstract/$(1)_ss.clock.txt build/$(1)/abstract/$(1)_ff.clock.txt &: build/$(1)/abstract/$(1).sha256
	$$(call layout_run,$(1),abstract,CORNER=SS,_ss)
	$$(call layout_run,$(1),abstract,CORNER=TT,_tt)
	$$(call layout_run,$(1),abstract,CORNER=FF,_ff)

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/abstract/$(1).lef
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))
# the top's views are the block's hand-off to the chip
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_abstract,$(level))))

.PHONY: place route layout check-floorplan layout-force
place: $(addprefix place-,$(LAYOUT_LEVELS))
route: $(addprefix route-,$(LAYOUT_LEVELS))
layout: $(addprefix layout-,$(LAYOUT_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LAYOUT_LEVELS))
layout-force:

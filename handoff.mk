HANDOFF_DIR := build/handoff

# views of one level of one revision: $(1) level, $(2) revision, $(3) layout folder, $(4) SPEF, $(5) constraints
define handoff_level
HANDOFF_FILES_$(2)_$(1) := $(3)/layout/final.gds $(3)/layout/final.v $(3)/layout/reports/$(4).spef \
  $(3)/abstract/$(1).lef $(3)/abstract/$(1)_ss.lib $(3)/abstract/$(1)_tt.lib $(3)/abstract/$(1)_ff.lib

$(HANDOFF_DIR)/$(2)/$(1)/files.sha256: $$(HANDOFF_FILES_$(2)_$(1)) $(5)
	rm -rf $$(@D)
	mkdir -p $$(@D)/constraints
	cp $(3)/layout/final.gds $$(@D)/$(1).gds
	cp $(3)/layout/final.v $$(@D)/$(1).v
	cp $(3)/layout/reports/$(4).spef $$(@D)/$(1).spef
	cp $(3)/abstract/$(1).lef $(3)/abstract/$(1)_ss.lib $(3)/abstract/$(1)_tt.lib $(3)/abstract/$(1)_ff.lib $$(@D)/
	cp $(5) $$(@D)/constraints/
	cd $$(@D) && sha256sum $(1).* $(1)_*.lib constraints/*.sdc > files.sha256

$(3)/layout/final.v $(3)/layout/reports/$(4).spef: $(3)/layout/final.def

.PHONY: handoff-$(2)-$(1)
handoff-$(2)-$(1): $(HANDOFF_DIR)/$(2)/$(1)/files.sha256
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_level,$(level),rev850,build/$(level),final,constraints/$(level)/func.sdc constraints/$(level)/shift.sdc)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_level,$(level),rev880,$(ECO_DIR)/$(level),eco_1,constraints/$(level)/func.sdc constraints/$(level)/func_880.sdc constraints/$(level)/shift.sdc)))

# GDS, netlist, extracted wires, LEF, Liberty at three corners and constraints of every level, for both revisions
.PHONY: handoff
handoff: $(foreach revision,rev850 rev880,$(addprefix handoff-$(revision)-,$(LAYOUT_LEVELS)))

# the README's picture: the revision's merged top GDS, partitions drawn with their wiring
.PHONY: readme-picture
readme-picture: $(ECO_DIR)/sch_top/layout/final.gds flow/gds_picture.py
	$(LAYOUT_PYTHON) flow/gds_picture.py $< doc/images/sch_top_880.png --width 800

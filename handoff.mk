HANDOFF_DIR ?= build/handoff
HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_TARGET ?= handoff-sdc
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_SCRIPT := scripts/handoff_manifest.py
HANDOFF_REVISIONS := rev850 rev880 rev880_1.5 rev850_1.5

# where each revision's layout and abstracts lie, its SPEF, and its sign-off runs
HANDOFF_SOURCE_rev850 ?= build
HANDOFF_SOURCE_rev880 ?= $(ECO_DIR)
HANDOFF_SPEF_rev850 := final
HANDOFF_SPEF_rev880 := eco_1
HANDOFF_SIGNOFF_SUFFIX_rev850 :=
HANDOFF_SIGNOFF_SUFFIX_rev880 := _880
HANDOFF_ECO_RECORDS_rev880 = $(foreach level,$(LAYOUT_LEVELS),1:$(level):$(HANDOFF_SOURCE_rev880)/$(level)/layout/reports/eco_1.txt)

# The packages of releases 1.1 to 1.4 are written at their own commits, whose builds hold them.
# Release 1.5 is a new netlist of every level, laid out as release 1.3 was
HANDOFF_SOURCE_rev880_1.5 ?= $(FIXES_FINAL_DIR)
HANDOFF_SPEF_rev880_1.5 := spares
HANDOFF_SIGNOFF_SUFFIX_rev880_1.5 := _fixes
HANDOFF_ECO_RECORDS_rev880_1.5 = $(foreach level,$(LAYOUT_LEVELS),fixes:$(level):$(FIXES_ROUND_DIR)/$(level)/layout/reports/eco_1.txt) \
  $(foreach level,$(LAYOUT_LEVELS),spares:$(level):$(HANDOFF_SOURCE_rev880_1.5)/$(level)/layout/reports/spares.txt)

# release 1.5's die is also the 850 MHz revision, with the same files and its own constraints and sign-off
HANDOFF_SOURCE_rev850_1.5 ?= $(FIXES_FINAL_DIR)
HANDOFF_SPEF_rev850_1.5 := spares
HANDOFF_SIGNOFF_SUFFIX_rev850_1.5 := _fixes_850
HANDOFF_ECO_RECORDS_rev850_1.5 = $(HANDOFF_ECO_RECORDS_rev880_1.5)

HANDOFF_AT_880 := rev880 rev880_1.5

# the top's own views serve only the chip, so sign-off never makes them; their stamps leave a built view as it is
HANDOFF_VIEWS_rev850 := $(addprefix abstract-,$(LAYOUT_LEVELS))
HANDOFF_VIEWS_rev880 := $(addprefix eco-abstract-,$(LAYOUT_LEVELS))
# The reserve's stage makes every level's views, the top's as well, before sign-off reads them. None is
# named here, so a missing view fails the package instead of starting the stage again.
HANDOFF_VIEWS_rev880_1.5 :=
HANDOFF_VIEWS_rev850_1.5 :=

# a level's folder, SPEF, sign-off run and ECO records at a revision: $(1) revision, $(2) level
handoff_source = $(or $(HANDOFF_SOURCE_$(1)_$(2)),$(HANDOFF_SOURCE_$(1)))
handoff_spef = $(or $(HANDOFF_SPEF_FILE_$(1)_$(2)),$(call handoff_source,$(1),$(2))/$(2)/layout/reports/$(HANDOFF_SPEF_$(1)).spef)
handoff_run = $(or $(HANDOFF_SIGNOFF_RUN_$(1)_$(2)),$(2)$(HANDOFF_SIGNOFF_SUFFIX_$(1)))
handoff_records = $(foreach record,$(HANDOFF_ECO_RECORDS_$(1)),$(call handoff_record_files,$(subst :, ,$(record)),$(2)))

# a record and the cell list beside it, which is the reserve's cells for the spares stage, the gate
# map for a metal-only fix and the changed cells for the others: $(1) round, level and record, $(2) level
handoff_record_files = $(if $(filter $(2),$(word 2,$(1))),$(word 3,$(1)) \
  $(patsubst %.txt,%.$(if $(filter spares,$(word 1,$(1))),cells,$(if $(filter metal,$(word 1,$(1))),gates,changes)).tsv,$(word 3,$(1))))

# the manifest's options for the levels whose folder or run is not the revision's
handoff_level_options = $(foreach level,$(LAYOUT_LEVELS),\
  $(if $(HANDOFF_SOURCE_$(1)_$(level)),--level-source $(level)=$(HANDOFF_SOURCE_$(1)_$(level)))\
  $(if $(HANDOFF_SIGNOFF_RUN_$(1)_$(level)),--level-run $(level)=$(HANDOFF_SIGNOFF_RUN_$(1)_$(level))))

handoff_layout_inputs = $(foreach level,$(LAYOUT_LEVELS),\
  $(addprefix $(call handoff_source,$(1),$(level))/$(level)/layout/,final.gds final.def final.v final_supplies.v) $(call handoff_spef,$(1),$(level)) \
  $(addprefix $(call handoff_source,$(1),$(level))/$(level)/abstract/,$(level).lef $(level)_ss.lib $(level)_tt.lib $(level)_ff.lib) \
  $(call handoff_records,$(1),$(level)) \
  $(HANDOFF_SIGNOFF_DIR)/$(call handoff_run,$(1),$(level))/report.json \
  constraints/$(level)/func.sdc constraints/$(level)/shift.sdc $(if $(filter $(1),$(HANDOFF_AT_880)),constraints/$(level)/func_880.sdc) \
  $(HANDOFF_SDC_DIR)/$(1)/$(level)/*_ss.sdc $(HANDOFF_SDC_DIR)/$(1)/$(level)/*_ff.sdc)

# one level's views, copied as they stand
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(HANDOFF_DIR)/$(1).inputs
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(3)/$(2)/layout/final.v $$(@D)/$(2).v
	cp $(3)/$(2)/layout/final_supplies.v $$(@D)/$(2)_supplies.v
	cp $(4) $$(@D)/$(2).spef
	cp $(3)/$(2)/abstract/$(2).lef $(3)/$(2)/abstract/$(2)_ss.lib $(3)/$(2)/abstract/$(2)_tt.lib $(3)/$(2)/abstract/$(2)_ff.lib $$(@D)/
	for file in $(HANDOFF_SDC_DIR)/$(1)/$(2)/*_ss.sdc $(HANDOFF_SDC_DIR)/$(1)/$(2)/*_ff.sdc; do cp $$$$file $$(@D)/$(2)_$$$$(basename $$$$file); done
	cp $(3)/$(2)/layout/final.gds $$@.new
	mv $$@.new $$@
endef

# the layout outputs are never rebuilt here, because the package must hold the databases that sign-off
# passed; the stamp changes with the sha256 of any input, the commit or the state of the work tree, and a
# missing input fails it
define handoff_revision
$(HANDOFF_DIR)/$(1).inputs: handoff-force $(HANDOFF_SDC_TARGET) $(HANDOFF_VIEWS_$(1))
	@mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPT) inputs --out $$@ $$(call handoff_layout_inputs,$(1)) doc/budgets.rst handoff.mk $(HANDOFF_SCRIPT)

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_level,$(1),$(level),$(call handoff_source,$(1),$(level)),$(call handoff_spef,$(1),$(level)))))

$(HANDOFF_DIR)/$(1)/manifest.tsv: $(HANDOFF_DIR)/$(1).inputs $(foreach level,$(LAYOUT_LEVELS),$(HANDOFF_DIR)/$(1)/$(level)/$(level).gds)
	rm -f $$@
	python3 $(HANDOFF_SCRIPT) budgets --revision $(1) --levels $(LAYOUT_LEVELS) --out $$(@D)/budgets.tsv
	$(if $(HANDOFF_ECO_RECORDS_$(1)),python3 $(HANDOFF_SCRIPT) eco --out $$(@D)/eco_rounds.tsv $(HANDOFF_ECO_RECORDS_$(1)))
	python3 $(HANDOFF_SCRIPT) manifest --revision $(1) --package $$(@D) --source $(HANDOFF_SOURCE_$(1)) \
	  --levels $(LAYOUT_LEVELS) --tables budgets.tsv $(if $(HANDOFF_ECO_RECORDS_$(1)),eco_rounds.tsv) --inputs $$< \
	  --signoff-dir $(HANDOFF_SIGNOFF_DIR) --signoff-suffix "$(HANDOFF_SIGNOFF_SUFFIX_$(1))" $(call handoff_level_options,$(1))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.tsv
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# views, netlists, SPEF, SDCs, budgets, ECO record and manifest of every package
.PHONY: handoff handoff-force
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff-force:

# a case passes only when the package fails with the message that names the fault
HANDOFF_CASES_DIR := build/handoff_try/cases

define expect_handoff_failure
	@mkdir -p $(HANDOFF_CASES_DIR)
	@if $(2) > $(HANDOFF_CASES_DIR)/$(1).log 2>&1; then \
	  echo "FAIL case $(1): the package was made from a bad input"; exit 1; fi
	@if grep -qF -- '$(3)' $(HANDOFF_CASES_DIR)/$(1).log; then \
	  echo "PASS case $(1): $(3)"; \
	else tail -20 $(HANDOFF_CASES_DIR)/$(1).log; echo "FAIL case $(1): the package failed for another reason"; exit 1; fi
endef

HANDOFF_CASE_SDC := HANDOFF_SDC_TARGET= HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR)
HANDOFF_CASE_STAMP := $(HANDOFF_DIR)/rev850.inputs

.PHONY: handoff-cases
handoff-cases: handoff-rev850
	$(call expect_handoff_failure,handoff_missing_layout,$(MAKE) --no-print-directory handoff-rev850 $(HANDOFF_CASE_SDC) \
	  HANDOFF_DIR=$(HANDOFF_CASES_DIR)/missing HANDOFF_SOURCE_rev850=tests/cases/handoff/absent,FAIL missing input tests/cases/handoff/absent/sch_channel/layout/final.gds)
	$(call expect_handoff_failure,handoff_eco_garbled,python3 $(HANDOFF_SCRIPT) eco --out $(HANDOFF_CASES_DIR)/eco_rounds.tsv \
	  1:sch_channel:tests/cases/handoff/eco_garbled/eco_1.txt,FAIL cannot parse 11.340698ps in tests/cases/handoff/eco_garbled/eco_1.txt)
	$(call expect_handoff_failure,handoff_eco_count,python3 $(HANDOFF_SCRIPT) eco --out $(HANDOFF_CASES_DIR)/eco_rounds.tsv \
	  1:sch_channel:tests/cases/handoff/eco_count/eco_1.txt,FAIL sch_channel: tests/cases/handoff/eco_count/eco_1.changes.tsv lists 2 resized)
	$(call expect_handoff_failure,handoff_spares_garbled,python3 $(HANDOFF_SCRIPT) eco --out $(HANDOFF_CASES_DIR)/eco_rounds.tsv \
	  spares:sch_channel:tests/cases/handoff/spares_garbled/spares.txt,FAIL cannot parse 13915 cells in tests/cases/handoff/spares_garbled/spares.txt)
	$(call expect_handoff_failure,handoff_spares_instances,python3 $(HANDOFF_SCRIPT) eco --out $(HANDOFF_CASES_DIR)/eco_rounds.tsv \
	  spares:sch_channel:tests/cases/handoff/spares_instances/spares.txt,216 spares and tie cells and 0 removed are not the 26172 in tests/cases/handoff/spares_instances/spares.txt)
	$(call expect_handoff_failure,handoff_spares_count,python3 $(HANDOFF_SCRIPT) eco --out $(HANDOFF_CASES_DIR)/eco_rounds.tsv \
	  spares:sch_channel:tests/cases/handoff/spares_count/spares.txt,FAIL sch_channel: tests/cases/handoff/spares_count/spares.cells.tsv lists 215 spares and tie cells)
	$(call expect_handoff_failure,handoff_budget_share,python3 $(HANDOFF_SCRIPT) budgets --revision rev850 --levels $(LAYOUT_LEVELS) \
	  --doc tests/cases/handoff/budgets_wrong_share.rst --out $(HANDOFF_CASES_DIR)/budgets.tsv,FAIL sch_channel: share 55% of every input but rst_n is not in its functional constraints)
	$(call expect_handoff_failure,handoff_signoff_gds,python3 $(HANDOFF_SCRIPT) manifest --revision rev850 --package $(HANDOFF_DIR)/rev850 \
	  --source build --levels $(LAYOUT_LEVELS) --tables budgets.tsv --inputs $(HANDOFF_CASE_STAMP) \
	  --signoff-dir tests/cases/handoff/signoff --out $(HANDOFF_CASES_DIR)/manifest.tsv,FAIL sch_channel: sch_channel/sch_channel.gds differs from build/sch_channel/layout/final.gds as sign-off run sch_channel judged it)
	@rm -rf $(HANDOFF_CASES_DIR)/partial && mkdir -p $(HANDOFF_CASES_DIR)/partial && cp -rl $(HANDOFF_DIR)/rev850/. $(HANDOFF_CASES_DIR)/partial/ \
	  && rm $(HANDOFF_CASES_DIR)/partial/sch_ingress/sch_ingress_tt.lib
	$(call expect_handoff_failure,handoff_missing_corner,python3 $(HANDOFF_SCRIPT) manifest --revision rev850 --package $(HANDOFF_CASES_DIR)/partial \
	  --source build --levels $(LAYOUT_LEVELS) --tables budgets.tsv --inputs $(HANDOFF_CASE_STAMP) --signoff-dir $(HANDOFF_SIGNOFF_DIR),FAIL missing sch_ingress/sch_ingress_tt.lib)

# the README's picture: release 1.5's top floorplan with its partitions, SRAMs, spare clusters and pin
# groups. The layout is drawn as it stands and never rebuilt here
.PHONY: readme-picture
readme-picture: flow/floorplan_picture.py
	$(LAYOUT_PYTHON) flow/floorplan_picture.py --top $(FIXES_FINAL_DIR)/sch_top --blocks $(FIXES_FINAL_DIR) --width 800 doc/images/sch_top_1.5.png

# the picture is refused when its labels collide, as they do at a larger font
.PHONY: readme-picture-case
readme-picture-case:
	$(call expect_handoff_failure,picture_labels_collide,$(LAYOUT_PYTHON) flow/floorplan_picture.py --top $(ECO_DIR)/sch_top \
	  --blocks $(ECO_DIR) --width 800 --font-size 40 $(HANDOFF_CASES_DIR)/picture_case.png,picture: labels collide)

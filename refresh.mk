# release 1.1: staggered refresh as a functional change on the 880 MHz revision's routed channel.
# the frozen sources stay as they are, and the change is a patch applied to a copy of them
REFRESH_DIR := build/refresh
REFRESH_SOURCE := $(REFRESH_DIR)/source
REFRESH_PATCH := eco/refresh.patch
REFRESH_TREES := rtl tb model models
REFRESH_TREE_FILES := $(foreach tree,$(REFRESH_TREES),$(wildcard $(tree)/*))
REFRESH_FILES := eco/refresh.tcl eco/settings.tcl $(ECO_HOOKS)
REFRESH_START := build/rev880/sch_channel/layout/final.def

$(REFRESH_SOURCE)/patch.sha256: layout-force
	$(call layout_stamp,$(REFRESH_PATCH) $(REFRESH_TREE_FILES),patch)

$(REFRESH_SOURCE)/applied: $(REFRESH_SOURCE)/patch.sha256
	rm -rf $(addprefix $(REFRESH_SOURCE)/,$(REFRESH_TREES))
	cp -r $(REFRESH_TREES) $(REFRESH_SOURCE)/
	patch -p1 --no-backup-if-mismatch -s -d $(REFRESH_SOURCE) < $(REFRESH_PATCH)
	touch $@

.PHONY: refresh-source
refresh-source: $(REFRESH_SOURCE)/applied

# the changed RTL is synthesized whole, with the frozen design's script and constraints
SYNTH_TOP_sch_channel_refresh := sch_channel
SYNTH_DIR_sch_channel_refresh := $(REFRESH_DIR)/sch_channel/synth
SYNTH_PREREQ_sch_channel_refresh := $(REFRESH_SOURCE)/applied
$(eval $(call synth_level,sch_channel_refresh))

# the routed chains are carried into the new netlist, so that only the changed logic differs
REFRESH_CHANNEL := $(REFRESH_DIR)/sch_channel/layout

$(REFRESH_CHANNEL)/scan.v: $(SYNTH_DIR_sch_channel_refresh)/sch_channel.v build/rev880/sch_channel/layout/final.def eco/carry_scan.py
	@mkdir -p $(@D)/reports
	python3 eco/carry_scan.py --layout build/rev880/sch_channel/layout/final.v --netlist $< --out $@.new \
	  --report $(@D)/reports/refresh.registers.tsv > $(@D)/carry_scan.log
	cat $(@D)/carry_scan.log
	mv $@.new $@

$(REFRESH_CHANNEL)/final.sha256: $(REFRESH_CHANNEL)/scan.v $(REFRESH_START) layout-force
	$(call layout_stamp,$(REFRESH_FILES) $(REFRESH_CHANNEL)/scan.v $(REFRESH_START) $(LAYOUT_LEVEL_FILES_sch_channel),$(ECO_THREADS))

$(REFRESH_CHANNEL)/final.def: $(REFRESH_CHANNEL)/final.sha256
	cd $(CURDIR) && env LEVEL=sch_channel RESULTS_DIR=$(REFRESH_CHANNEL) SDC_FILE=constraints/sch_channel/func.sdc \
	  BLOCKS_DIR=$(REFRESH_DIR) LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) \
	  START_DEF=$(REFRESH_START) ECO_NETLIST=$(REFRESH_CHANNEL)/scan.v \
	  $(LAYOUT) -exit eco/refresh.tcl > $(REFRESH_CHANNEL)/refresh.log 2>&1 \
	  || { tail -20 $(REFRESH_CHANNEL)/refresh.log; exit 1; }
	cat $(REFRESH_CHANNEL)/reports/refresh.txt

$(REFRESH_CHANNEL)/final.gds: $(REFRESH_CHANNEL)/final.def flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py --def $< --top sch_channel --out $@.new > $(REFRESH_CHANNEL)/gds.log 2>&1 \
	  || { tail -20 $(REFRESH_CHANNEL)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# the ingress and the top's own layout are those of the 880 MHz revision
$(REFRESH_DIR)/sch_ingress/layout/final.def: build/rev880/sch_ingress/layout/final.def build/rev880/sch_ingress/abstract/sch_ingress.lef
	mkdir -p $(REFRESH_DIR)/sch_ingress/layout
	ln -sfn ../../rev880/sch_ingress/abstract $(REFRESH_DIR)/sch_ingress/abstract
	for file in final.def final.v final_supplies.v final.gds; do \
	  ln -sfn ../../../rev880/sch_ingress/layout/$$file $(REFRESH_DIR)/sch_ingress/layout/$$file; done
	grep -h '^scan: chain' build/sch_ingress/layout/*.log > $(REFRESH_DIR)/sch_ingress/layout/chains.log
	touch -h -r build/rev880/sch_ingress/layout/final.def $(REFRESH_DIR)/sch_ingress/layout/chains.log

REFRESH_TOP := $(REFRESH_DIR)/sch_top/layout

$(REFRESH_TOP)/final.def: build/rev880/sch_top/layout/final.def
	mkdir -p $(REFRESH_TOP)
	cp build/rev880/sch_top/layout/final.def build/rev880/sch_top/layout/final.v build/rev880/sch_top/layout/final_supplies.v $(REFRESH_TOP)/
	grep -h '^scan: chain' build/sch_top/layout/*.log > $(REFRESH_TOP)/chains.log
	touch -r $@ $(REFRESH_TOP)/chains.log

REFRESH_BLOCK_VIEWS := $(REFRESH_DIR)/sch_channel/abstract/sch_channel.lef $(REFRESH_DIR)/sch_ingress/layout/final.def

$(REFRESH_TOP)/final.gds: $(REFRESH_TOP)/final.def flow/gds.py $(REFRESH_CHANNEL)/final.gds $(REFRESH_BLOCK_VIEWS)
	$(LAYOUT_PYTHON) flow/gds.py --def $< --top sch_top --out $@.new \
	  --block $(REFRESH_DIR)/sch_channel/abstract/sch_channel.lef:$(REFRESH_CHANNEL)/final.gds \
	  --block $(REFRESH_DIR)/sch_ingress/abstract/sch_ingress.lef:$(REFRESH_DIR)/sch_ingress/layout/final.gds \
	  > $(REFRESH_TOP)/gds.log 2>&1 || { tail -20 $(REFRESH_TOP)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# views of the changed channel, and of the top that holds it, one session a corner
define refresh_abstract
$(REFRESH_DIR)/$(1)/abstract/$(1).sha256: $(REFRESH_DIR)/$(1)/layout/final.def flow/abstract.tcl layout-force $(2)
	$$(call layout_stamp,flow/abstract.tcl $$< $$(LAYOUT_LEVEL_FILES_$(1)) $(2),abstract)

$(REFRESH_DIR)/$(1)/abstract/$(1).lef $(REFRESH_DIR)/$(1)/abstract/$(1)_ss.lib $(REFRESH_DIR)/$(1)/abstract/$(1)_tt.lib $(REFRESH_DIR)/$(1)/abstract/$(1)_ff.lib &: $(REFRESH_DIR)/$(1)/abstract/$(1).sha256
	$$(call refresh_abstract_run,$(1),SS)
	$$(call refresh_abstract_run,$(1),TT)
	$$(call refresh_abstract_run,$(1),FF)
endef

define refresh_abstract_run
cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$(REFRESH_DIR)/$(1)/layout SDC_FILE=constraints/$(1)/func.sdc BLOCKS_DIR=$(REFRESH_DIR) \
	  LAYOUT_THREADS=$(ECO_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) CORNER=$(2) \
	  $(LAYOUT) -exit flow/abstract.tcl > $(REFRESH_DIR)/$(1)/layout/abstract_$(2).log 2>&1 \
	  || { tail -20 $(REFRESH_DIR)/$(1)/layout/abstract_$(2).log; exit 1; }
endef

$(eval $(call refresh_abstract,sch_channel,))
$(eval $(call refresh_abstract,sch_top,$(REFRESH_DIR)/sch_channel/abstract/sch_channel_ss.lib $(REFRESH_DIR)/sch_channel/abstract/sch_channel_ff.lib $(REFRESH_DIR)/sch_ingress/layout/final.def))

# the new channel netlist against the changed RTL
$(eval $(call equiv_placed_level,sch_channel,$(REFRESH_CHANNEL)/final.def,$(REFRESH_DIR)/sch_channel/equiv_final,equiv-refresh-sch_channel,$(REFRESH_DIR),eco/netlist_edit.tcl,$(SYNTH_DIR_sch_channel_refresh),sch_channel_refresh))

.PHONY: refresh refresh-channel refresh-top
refresh-channel: $(REFRESH_CHANNEL)/final.gds $(REFRESH_DIR)/sch_channel/abstract/sch_channel.lef
refresh-top: $(REFRESH_TOP)/final.gds $(REFRESH_DIR)/sch_top/abstract/sch_top.lef
refresh: refresh-channel refresh-top

# the refresh change's own sign-off, then the project's checks on its netlists
.PHONY: signoff-refresh signoff-checks-refresh model-refresh xprop-refresh scan-shift-refresh \
  flat-timing-refresh clock-tree-refresh refresh-signoff-links

signoff-sch_channel_refresh: refresh-channel equiv-refresh-sch_channel
	@date -u '+%F %T $@ starts'
	signoff run signoff/sch_channel_refresh.toml $(SIGNOFF_FLAGS)
	@date -u '+%F %T $@ ends'

# the top's run reads its partitions' verdicts when it starts, the revision's ingress among them
signoff-sch_top_refresh: refresh-top signoff-sch_channel_refresh signoff-sch_ingress_880
	@date -u '+%F %T $@ starts'
	signoff run signoff/sch_top_refresh.toml $(SIGNOFF_FLAGS)
	@date -u '+%F %T $@ ends'

signoff-refresh: signoff-sch_channel_refresh signoff-sch_top_refresh signoff-checks-refresh
.NOTPARALLEL: signoff-refresh

# the reference model and the pick-pipeline model, as the change has them
model-refresh: $(REFRESH_SOURCE)/applied
	$(MAKE) --no-print-directory -f model/model.mk model MODEL_DIR=$(CURDIR)/$(REFRESH_SOURCE)/model \
	  MODEL_BUILD=$(CURDIR)/$(REFRESH_DIR)/model

REFRESH_NETLISTS := --netlist sch_channel=$(REFRESH_CHANNEL)/final.v \
  --netlist sch_ingress=build/rev880/sch_ingress/layout/final.v --netlist sch_top=$(REFRESH_TOP)/final.v

xprop-refresh:
	python3 scripts/xprop.py netlist $(REFRESH_NETLISTS)

scan-shift-refresh:
	LAYOUT="$(LAYOUT)" python3 scripts/scan_shift.py sch_channel --build $(REFRESH_DIR)
	LAYOUT="$(LAYOUT)" python3 scripts/scan_shift.py sch_top --build $(REFRESH_DIR)

# flat timing and the clock tree from the change's own sign-off runs, with the revision's ingress
REFRESH_SIGNOFF_DIR := build/signoff_refresh

refresh-signoff-links:
	mkdir -p $(REFRESH_SIGNOFF_DIR)
	ln -sfn ../signoff/sch_channel_refresh $(REFRESH_SIGNOFF_DIR)/sch_channel
	ln -sfn ../signoff/sch_ingress_880 $(REFRESH_SIGNOFF_DIR)/sch_ingress
	ln -sfn ../signoff/sch_top_refresh $(REFRESH_SIGNOFF_DIR)/sch_top

flat-timing-refresh: refresh-signoff-links
	$(MAKE) --no-print-directory -f timing.mk flat-timing FLAT_SIGNOFF_DIR=$(REFRESH_SIGNOFF_DIR) FLAT_DIR=build/flat_refresh FLAT_REVISION=880

clock-tree-refresh: refresh-signoff-links
	$(MAKE) --no-print-directory -f timing.mk clock-tree FLAT_SIGNOFF_DIR=$(REFRESH_SIGNOFF_DIR) CLOCK_DIR=build/clock_refresh

signoff-checks-refresh: xprop-refresh scan-shift-refresh flat-timing-refresh clock-tree-refresh
	python3 scripts/check_targets.py --revision refresh

# each wrong refresh rule of tests/cases/refresh_phases goes into a copy of the change's sources, whose
# bench must fail; outside CI, about a minute and a half a case
REFRESH_CASES := $(basename $(notdir $(wildcard tests/cases/refresh_phases/*.patch)))
REFRESH_CASES_DIR := $(REFRESH_DIR)/cases

.PHONY: refresh-cases $(addprefix refresh-case-,$(REFRESH_CASES))
refresh-cases: $(addprefix refresh-case-,$(REFRESH_CASES))

$(addprefix refresh-case-,$(REFRESH_CASES)): refresh-case-%: $(REFRESH_SOURCE)/applied
	@rm -rf $(REFRESH_CASES_DIR)/$* && mkdir -p $(REFRESH_CASES_DIR)/$*
	@cp -r $(addprefix $(REFRESH_SOURCE)/,$(REFRESH_TREES)) signoff designs design.json constraints doc $(REFRESH_CASES_DIR)/$*/
	@patch -p1 -s -d $(REFRESH_CASES_DIR)/$* < tests/cases/refresh_phases/$*.patch
	@if (cd $(REFRESH_CASES_DIR)/$* && signoff run signoff/sch_channel.toml --only design,bench --out ../$*.out) \
	    > $(REFRESH_CASES_DIR)/$*.log 2>&1; then echo "FAIL case $*: the bench passed on a wrong refresh rule"; exit 1; fi
	@if grep -q 'BENCH FAIL' $(REFRESH_CASES_DIR)/$*.log; then \
	  echo "PASS case $*: $$(grep -o 'ERROR dfi[0-9] cycle [0-9]*: [^;]*' $(REFRESH_CASES_DIR)/$*.log | head -1)"; \
	else tail -20 $(REFRESH_CASES_DIR)/$*.log; echo "FAIL case $*: the bench failed for another reason"; exit 1; fi

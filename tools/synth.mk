SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

design_file = $(if $(filter sch_top,$(1)),design.json,designs/$(1).json)
design_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1)))

# a stamp is rewritten only when the sha256 of its inputs changes, so edits that keep the content redo nothing
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define synth_level
SYNTH_TOP_$(1) ?= $(1)
SYNTH_DIR_$(1) ?= build/$(1)/synth
SYNTH_RTL_$(1) ?= $$(call design_rtl,$(1))
SYNTH_INPUTS_$(1) = tools/synth.tcl constraints/$$(SYNTH_TOP_$(1))/func.sdc $$(wildcard $$(call design_file,$(1))) $$(SYNTH_RTL_$(1))
SYNTH_COMMAND_$(1) = gatesyn tools/synth.tcl $$(SYNTH_TOP_$(1)) $$(SYNTH_DIR_$(1)) constraints/$$(SYNTH_TOP_$(1))/func.sdc $$(SYNTH_THREADS) $$(SYNTH_RTL_$(1))
EQCHECK_SYNTH_DIR_$(1) = $$(dir $$(SYNTH_DIR_$(1)))eqcheck

$$(SYNTH_DIR_$(1))/inputs.sha256: FORCE $$(SYNTH_PREREQ_$(1))
	$$(call content_stamp,$$(SYNTH_INPUTS_$(1)),$$(SYNTH_COMMAND_$(1)) $$(shell gatesyn --version))

$$(SYNTH_DIR_$(1))/$$(SYNTH_TOP_$(1)).v: $$(SYNTH_DIR_$(1))/inputs.sha256
	rm -rf $$(SYNTH_DIR_$(1))/stages
	$$(SYNTH_COMMAND_$(1)) > $$(SYNTH_DIR_$(1))/synth.log 2>&1 || { tail -20 $$(SYNTH_DIR_$(1))/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $$(SYNTH_DIR_$(1))/synth.log

.PHONY: synth-$(1) equiv-$(1)
synth-$(1): $$(SYNTH_DIR_$(1))/$$(SYNTH_TOP_$(1)).v

$$(EQCHECK_SYNTH_DIR_$(1))/job.yaml: $$(SYNTH_DIR_$(1))/$$(SYNTH_TOP_$(1)).v tools/eqcheck.yaml
	rm -rf $$(EQCHECK_SYNTH_DIR_$(1))
	mkdir -p $$(EQCHECK_SYNTH_DIR_$(1))/inputs
	cp -r $$< $$(SYNTH_DIR_$(1))/reference.v $$(SYNTH_DIR_$(1))/reference.v.boxes $$(SYNTH_DIR_$(1))/stages $$(EQCHECK_SYNTH_DIR_$(1))/inputs/
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $$(SYNTH_DIR_$(1))/findings.txt && golden_x=dont_care; \
	sed -e 's|@TOP@|$$(SYNTH_TOP_$(1))|g' \
	    -e "s|@GOLDEN_X@|$$$$golden_x|" \
	    -e "s|@LIBRARIES@|$$$$(sed "s/.*/'&'/" $$(SYNTH_DIR_$(1))/libraries.txt | paste -sd, -)|" \
	    -e 's|@CLOCKS@|$$(EQCHECK_CLOCKS_$$(SYNTH_TOP_$(1)))|' \
	    -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	    -e 's|@WALL@|$(EQCHECK_WALL_S)|' tools/eqcheck.yaml > $$@
	$(if $(filter sch_top,$(1)),echo 'control_rule: off' >> $$@)

$$(EQCHECK_SYNTH_DIR_$(1))/pass: $$(EQCHECK_SYNTH_DIR_$(1))/job.yaml
	rm -f $$@
	cd "$$$$(readlink -f $$(EQCHECK_SYNTH_DIR_$(1)))" && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; tail -3 run.log; exit $$$$status
	touch $$@

equiv-$(1): $$(EQCHECK_SYNTH_DIR_$(1))/pass
endef

EQCHECK_CLOCKS_sch_channel = clk
EQCHECK_CLOCKS_sch_ingress = clk
EQCHECK_CLOCKS_sch_top = clk, cfg_clk

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: FORCE
FORCE:

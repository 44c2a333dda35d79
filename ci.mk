CI_DIR := build/ci
CI_JOBS ?= 8
# a step that hangs is stopped and counted as failed, so that the run ends within its time
CI_STEP_SECONDS ?= 3600

# coverage and mutants run at every level: on 8 threads mutants took about 9 minutes at the top
# and 3 in each partition, and coverage about a minute a level, which keeps CI near 20 minutes
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

CI_STEPS := bench-sch_channel bench-sch_ingress bench-sch_top bench-sch_top_fixes bench-sch_top_fixes_850 \
  flow-sch_channel equiv-placed-sch_channel \
  early-sch_channel early-sch_ingress early-sch_top \
  floorplan-sch_channel cases-floorplan cases-flow cases-own

# every step records its result and lets the next one run, so that the summary counts them all
define ci_step
.PHONY: ci-step-$(1)
ci-step-$(1):
	@mkdir -p $(CI_DIR)/steps
	@rm -f $(CI_DIR)/steps/$(1)
	@start=$$$$(date +%s); \
	if timeout $(CI_STEP_SECONDS) $$(MAKE) --no-print-directory -k ci-$(1) > $(CI_DIR)/$(1).log 2>&1; then \
	  result=passed; else result=failed; fi; \
	seconds=$$$$(($$$$(date +%s) - start)); \
	echo "$$$$result $$$$seconds" > $(CI_DIR)/steps/$(1); \
	printf '%-28s %-7s %5d s\n' $(1) $$$$result $$$$seconds; \
	if [ $$$$result = failed ]; then tail -25 $(CI_DIR)/$(1).log | sed 's/^/    /'; fi
endef
$(foreach step,$(CI_STEPS),$(eval $(call ci_step,$(step))))

# the top's testbench with its mutants takes about as long as every other step together, so it runs
# in a lane of its own beside the others, which keep their order
CI_LONG_STEPS := bench-sch_top
CI_SHORT_STEPS := $(filter-out $(CI_LONG_STEPS),$(CI_STEPS))

.PHONY: ci ci-steps ci-lane-long ci-lane-short
ci-lane-long:
	@for step in $(CI_LONG_STEPS); do $(MAKE) --no-print-directory ci-step-$$step; done

ci-lane-short:
	@for step in $(CI_SHORT_STEPS); do $(MAKE) --no-print-directory ci-step-$$step; done

ci: ci-lane-long ci-lane-short
	@passed=$$(cat $(addprefix $(CI_DIR)/steps/,$(CI_STEPS)) | grep -c '^passed'); \
	echo "$$passed passed, $$(($(words $(CI_STEPS)) - passed)) failed"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

ci-steps:
	@echo $(CI_STEPS)

# testbench in Verilator, as sign-off runs it
.PHONY: $(addprefix ci-bench-,$(LEVELS))
$(addprefix ci-bench-,$(LEVELS)): ci-bench-%:
	signoff run signoff/$*.toml --only $(CI_BENCH_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/$*-bench

# release 1.5's testbench, with a test for each mended rule, on the patched copy of release 1.4's RTL
.PHONY: ci-bench-sch_top_fixes
ci-bench-sch_top_fixes: fixes-source
	signoff run signoff/sch_top_fixes.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_DIR)/sch_top_fixes-bench

# the same bench at the 850 MHz revision's clocks
.PHONY: ci-bench-sch_top_fixes_850
ci-bench-sch_top_fixes_850: fixes-source
	signoff run signoff/sch_top_fixes_850.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_DIR)/sch_top_fixes_850-bench

# channel through global placement, whose stage scripts check the constraints, macros and supplies
.PHONY: ci-flow-sch_channel
ci-flow-sch_channel:
	$(MAKE) synth-sch_channel
	$(MAKE) global-place-sch_channel
	grep 'checks:' build/sch_channel/layout/1_floorplan.log build/sch_channel/layout/2_global_place.log
	grep -q 'checks: every endpoint constrained' build/sch_channel/layout/2_global_place.log

.PHONY: ci-equiv-placed-sch_channel
ci-equiv-placed-sch_channel: equiv-placed-sch_channel

# constraints and taps, on the placed channel and on the other levels' netlists
.PHONY: ci-early-sch_channel ci-early-sch_ingress ci-early-sch_top
ci-early-sch_channel:
	signoff run signoff/sch_channel.toml --early build/sch_channel/layout/2_global_place.def -j $(CI_JOBS) --out $(CI_DIR)/sch_channel-early

ci-early-sch_ingress: synth-sch_ingress
	signoff run signoff/sch_ingress.toml --early build/sch_ingress/synth/sch_ingress.v -j $(CI_JOBS) --out $(CI_DIR)/sch_ingress-early

ci-early-sch_top: synth-sch_top
	signoff run signoff/sch_top.toml --early build/sch_top/synth/sch_top.v -j $(CI_JOBS) --out $(CI_DIR)/sch_top-early

.PHONY: ci-floorplan-sch_channel ci-cases-floorplan ci-cases-flow ci-cases-own
ci-floorplan-sch_channel: check-floorplan-sch_channel

ci-cases-floorplan: check-cases-floorplan

ci-cases-flow: check-cases-flow

ci-cases-own: check-cases

# a case passes only when its check fails and names each of the faults, separated by |
define ci_expect_failure
	@mkdir -p $(CI_DIR)/cases
	@if { $(2); } > $(CI_DIR)/cases/$(1).log 2>&1; then \
	  echo "FAIL case $(1): the check passed on a bad input"; exit 1; fi
	@missing=0; faults='$(3)'; set -f; IFS='|'; for message in $$faults; do \
	  if grep -qF -- "$$message" $(CI_DIR)/cases/$(1).log; then echo "PASS case $(1): $$message"; \
	  else echo "FAIL case $(1): no '$$message'"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then tail -20 $(CI_DIR)/cases/$(1).log; exit 1; fi
endef

.PHONY: check-cases-floorplan
FLOORPLAN_CASE := python3 scripts/check_floorplan.py sch_channel --config tests/cases/check_floorplan/sch_channel_bad_settings.tcl
FLOORPLAN_CASE_FAULTS := highest routing layer is M7|target utilization 70.0%|chain 4 does not reach scan_out[4]

check-cases-floorplan: place-sch_channel
	$(call ci_expect_failure,floorplan_bad_settings,$(FLOORPLAN_CASE),$(FLOORPLAN_CASE_FAULTS))

# each flow case runs the first stages on a copy of flow/ in which the case's files replace the
# level's own, with its own constraints where it has them
FLOW_CASES_DIR := $(CI_DIR)/flow_cases

flow_case_stage = env LEVEL=$(2) RESULTS_DIR=$(FLOW_CASES_DIR)/$(1)/layout NETLIST=build/$(2)/synth/$(2).v \
  SDC_FILE=$(3) BLOCKS_DIR=build LAYOUT_THREADS=2 LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT) -exit $(FLOW_CASES_DIR)/$(1)/flow/$(4).tcl

define flow_case
.PHONY: check-case-flow-$(1)
check-case-flow-$(1): synth-$(2)
	@rm -rf $(FLOW_CASES_DIR)/$(1)
	@mkdir -p $(FLOW_CASES_DIR)/$(1)/layout
	@cp -r flow $(FLOW_CASES_DIR)/$(1)/flow
	@if [ -d tests/cases/flow_checks/$(1) ]; then cp tests/cases/flow_checks/$(1)/* $(FLOW_CASES_DIR)/$(1)/flow/$(2)/; fi
	$$(call ci_expect_failure,flow_$(1),$$(call flow_case_stage,$(1),$(2),$(3),1_floorplan) \
	  && $$(call flow_case_stage,$(1),$(2),$(3),2_global_place),$(4))
endef

CHANNEL_SDC := constraints/sch_channel/func.sdc
FLOW_CASES := unmatched_port no_clock macro_rotated macro_off_track macro_outside_core macro_movable \
  macro_overlap supply_open grid_floating

$(eval $(call flow_case,unmatched_port,sch_channel,tests/cases/flow_checks/unmatched_port.sdc,constraints match nothing))
$(eval $(call flow_case,no_clock,sch_channel,tests/cases/flow_checks/no_clock.sdc,unconstrained endpoints))
$(eval $(call flow_case,macro_rotated,sch_channel,$(CHANNEL_SDC),is turned to R90))
$(eval $(call flow_case,macro_off_track,sch_channel,$(CHANNEL_SDC),pins between tracks))
$(eval $(call flow_case,macro_outside_core,sch_channel,$(CHANNEL_SDC),lies outside the core))
$(eval $(call flow_case,macro_movable,sch_channel,$(CHANNEL_SDC),not fixed))
$(eval $(call flow_case,macro_overlap,sch_ingress,constraints/sch_ingress/func.sdc,overlaps))
$(eval $(call flow_case,supply_open,sch_channel,$(CHANNEL_SDC),supply pins are not on a supply net))
$(eval $(call flow_case,grid_floating,sch_channel,$(CHANNEL_SDC),grid is cut into parts))

.PHONY: check-cases-flow
check-cases-flow: $(addprefix check-case-flow-,$(FLOW_CASES))

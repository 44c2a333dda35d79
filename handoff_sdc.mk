HANDOFF_SDC_DIR ?= build/handoff_sdc
HANDOFF_SDC_CHECK_DIR ?= build/handoff_sdc_check
HANDOFF_SDC_THREADS ?= 2
HANDOFF_SDC_LEVELS := sch_channel sch_ingress sch_top
HANDOFF_SDC_REVISIONS := rev850 rev880 rev880_1.5 rev850_1.5
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := ss ff
HANDOFF_SDC_TIMER = sta -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit

# partition views and last round of each revision, whose netlist, wires and reports the files come from
HANDOFF_SDC_BLOCKS_rev850 := build
HANDOFF_SDC_BLOCKS_rev880 := build/rev880
HANDOFF_SDC_BLOCKS_rev880_1.5 := build/fixes_spares
HANDOFF_SDC_BLOCKS_rev850_1.5 := build/fixes_spares
HANDOFF_SDC_ROUND_rev850 := final
HANDOFF_SDC_ROUND_rev880 := eco_1
HANDOFF_SDC_ROUND_rev880_1.5 := spares
HANDOFF_SDC_ROUND_rev850_1.5 := spares

# Release 1.5's reserve stage timed its top on the new partition views, so the top's reports hold.
# The flow timed that stage at 880 MHz alone, so the 850 MHz package has no flow report to compare with.
# The packages of releases 1.1 to 1.4 are written at their own commits
HANDOFF_SDC_UNREPORTED := $(addprefix rev850_1.5/,$(HANDOFF_SDC_LEVELS))

# database, extracted wires and partition views of a level at a revision: $(1) level, $(2) revision
handoff_sdc_base = $(or $(HANDOFF_SDC_BASE_$(2)_$(1)),$(HANDOFF_SDC_BLOCKS_$(2))/$(1))
handoff_sdc_round = $(or $(HANDOFF_SDC_ROUND_$(2)_$(1)),$(HANDOFF_SDC_ROUND_$(2)))
handoff_sdc_spef = $(or $(HANDOFF_SDC_SPEF_$(2)_$(1)),$(call handoff_sdc_base,$(1),$(2))/layout/reports/$(call handoff_sdc_round,$(1),$(2)).spef)
handoff_sdc_blocks = $(HANDOFF_SDC_BLOCKS_$(2))
handoff_sdc_source = constraints/$(1)/$(if $(filter shift,$(3)),shift,$(if $(filter rev850 rev850_1.5,$(2)),func,func_880)).sdc

# The flow's final reports of the functional mode: $(1) level, $(2) revision, $(3) corner, $(4) setup or hold.
# The ECO rounds report setup at SS and hold at FF only.
handoff_sdc_reports = $(call handoff_sdc_base,$(1),$(2))/layout/reports/$(call handoff_sdc_round,$(1),$(2))
handoff_sdc_flow_report = $(if $(filter $(2)/$(1),$(HANDOFF_SDC_UNREPORTED)),,$(if $(filter final,$(call handoff_sdc_round,$(1),$(2))),$(call handoff_sdc_reports,$(1),$(2)).$(4)_$(3).rpt,$(if $(filter setup_ss hold_ff,$(4)_$(3)),$(call handoff_sdc_reports,$(1),$(2)).$(4).rpt)))

define handoff_sdc_generate
$(HANDOFF_SDC_DIR)/$(2)/$(1)/$(3)_ss.sdc $(HANDOFF_SDC_DIR)/$(2)/$(1)/$(3)_ff.sdc $(HANDOFF_SDC_DIR)/$(2)/$(1)/$(3).reference.tsv &: \
  scripts/handoff_sdc.tcl $(call handoff_sdc_source,$(1),$(2),$(3)) constraints/$(1)/func.sdc \
  $(call handoff_sdc_base,$(1),$(2))/layout/final.v $(call handoff_sdc_spef,$(1),$(2))
	@mkdir -p $(HANDOFF_SDC_DIR)/$(2)/$(1)
	env LEVEL=$(1) REVISION=$(2) MODE=$(3) SDC=$(call handoff_sdc_source,$(1),$(2),$(3)) \
	  NETLIST=$(call handoff_sdc_base,$(1),$(2))/layout/final.v SPEF=$(call handoff_sdc_spef,$(1),$(2)) \
	  BLOCKS_DIR=$(call handoff_sdc_blocks,$(1),$(2)) OUT_DIR=$(HANDOFF_SDC_DIR)/$(2)/$(1) \
	  $(HANDOFF_SDC_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$(2)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_SDC_DIR)/$(2)/$(1)/$(3).log; exit 1; }

HANDOFF_SDC_FILES += $(HANDOFF_SDC_DIR)/$(2)/$(1)/$(3)_ss.sdc $(HANDOFF_SDC_DIR)/$(2)/$(1)/$(3)_ff.sdc
endef

# one session a corner, on the package's files alone; a failed or crashed check leaves a FAIL line or no result, which the summary counts
define handoff_sdc_check
.PHONY: check-handoff-sdc-$(2)-$(1)-$(3)-$(4)
check-handoff-sdc-$(2)-$(1)-$(3)-$(4): handoff-$(2)
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)/$(2)/$(1)
	@rm -f $(HANDOFF_SDC_CHECK_DIR)/$(2)/$(1)/$(3)_$(4).tsv
	-@env LEVEL=$(1) REVISION=$(2) MODE=$(3) CORNER=$(shell echo $(4) | tr a-z A-Z) \
	  SDC=$(HANDOFF_DIR)/$(2)/$(1)/$(1)_$(3)_$(4).sdc NETLIST=$(HANDOFF_DIR)/$(2)/$(1)/$(1).v \
	  SPEF=$(HANDOFF_DIR)/$(2)/$(1)/$(1).spef BLOCKS_DIR=$(HANDOFF_DIR)/$(2) \
	  REFERENCE=$(HANDOFF_SDC_DIR)/$(2)/$(1)/$(3).reference.tsv RESULT=$(HANDOFF_SDC_CHECK_DIR)/$(2)/$(1)/$(3)_$(4).tsv \
	  FLOW_SETUP=$(if $(filter func,$(3)),$(call handoff_sdc_flow_report,$(1),$(2),$(4),setup)) \
	  FLOW_HOLD=$(if $(filter func,$(3)),$(call handoff_sdc_flow_report,$(1),$(2),$(4),hold)) \
	  $(HANDOFF_SDC_TIMER) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_CHECK_DIR)/$(2)/$(1)/$(3)_$(4).log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF_SDC_CHECK_DIR)/$(2)/$(1)/$(3)_$(4).log || tail -5 $(HANDOFF_SDC_CHECK_DIR)/$(2)/$(1)/$(3)_$(4).log

HANDOFF_SDC_CHECKS += check-handoff-sdc-$(2)-$(1)-$(3)-$(4)
HANDOFF_SDC_RESULTS += $(HANDOFF_SDC_CHECK_DIR)/$(2)/$(1)/$(3)_$(4).tsv
endef

$(foreach revision,$(HANDOFF_SDC_REVISIONS),$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(eval $(call handoff_sdc_generate,$(level),$(revision),$(mode))))))
$(foreach revision,$(HANDOFF_SDC_REVISIONS),$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_check,$(level),$(revision),$(mode),$(corner)))))))

.PHONY: handoff-sdc check-handoff-sdc check-cases-handoff-sdc

# self-contained constraints of every level, revision, mode and corner
handoff-sdc: $(HANDOFF_SDC_FILES)

check-handoff-sdc: $(HANDOFF_SDC_CHECKS)
	@{ printf 'level\trevision\tmode\tcorner\tcheck\tcompared_with\tslack_ps\tstartpoint\tendpoint\texpected_ps\texpected_startpoint\texpected_endpoint\tverdict\n'; \
	  for file in $(HANDOFF_SDC_RESULTS); do if [ -s $$file ]; then cat $$file; else echo "FAIL $$file: no result"; fi; done; \
	  } > $(HANDOFF_SDC_CHECK_DIR)/results.tsv
	@awk -F'\t' 'NR > 1 && ($$NF != "PASS") { failed++ } END { printf "%d of %d comparisons failed\n", failed, NR - 1; exit failed > 0 }' \
	  $(HANDOFF_SDC_CHECK_DIR)/results.tsv

HANDOFF_SDC_CASES_DIR := $(HANDOFF_SDC_CHECK_DIR)/cases
HANDOFF_SDC_CASE_BASE := $(HANDOFF_SDC_DIR)/rev850/sch_channel

# $(1) case, $(2) edit of the channel's rev850 func_ff.sdc or none, $(3) flow hold report, $(4) expected message
define handoff_sdc_case
	@mkdir -p $(HANDOFF_SDC_CASES_DIR)
	@$(if $(2),sed -f $(2),cat) $(HANDOFF_SDC_CASE_BASE)/func_ff.sdc > $(HANDOFF_SDC_CASES_DIR)/$(1).sdc
	@if env LEVEL=sch_channel REVISION=rev850 MODE=func CORNER=FF SDC=$(HANDOFF_SDC_CASES_DIR)/$(1).sdc \
	  NETLIST=build/sch_channel/layout/final.v SPEF=build/sch_channel/layout/reports/final.spef BLOCKS_DIR=build \
	  REFERENCE=$(HANDOFF_SDC_CASE_BASE)/func.reference.tsv RESULT=$(HANDOFF_SDC_CASES_DIR)/$(1).tsv \
	  FLOW_SETUP=build/sch_channel/layout/reports/final.setup_ff.rpt FLOW_HOLD=$(3) \
	  $(HANDOFF_SDC_TIMER) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_CASES_DIR)/$(1).log 2>&1; then \
	  echo "FAIL case $(1): the check passed on a bad input"; exit 1; fi
	@if grep -qF -- '$(4)' $(HANDOFF_SDC_CASES_DIR)/$(1).log; then echo "PASS case $(1): $(4)"; \
	  else tail -5 $(HANDOFF_SDC_CASES_DIR)/$(1).log; echo "FAIL case $(1): the check failed for another reason"; exit 1; fi
endef

# a case passes only when the check fails on its broken copy with the message that names the fault
check-cases-handoff-sdc: $(HANDOFF_SDC_CASE_BASE)/func_ff.sdc
	$(call handoff_sdc_case,hold_uncertainty,tests/cases/handoff_sdc/hold_uncertainty.sed,build/sch_channel/layout/reports/final.hold_ff.rpt,FAIL sch_channel rev850 func FF hold: slack 12.49 ps at)
	$(call handoff_sdc_case,unmatched_port,tests/cases/handoff_sdc/unmatched_port.sed,build/sch_channel/layout/reports/final.hold_ff.rpt,loads with: Warning)
	$(call handoff_sdc_case,reference_pin,tests/cases/handoff_sdc/reference_pin.sed,build/sch_channel/layout/reports/final.hold_ff.rpt,refers to an internal pin)
	$(call handoff_sdc_case,truncated_report,,tests/cases/handoff_sdc/truncated_hold.rpt,no hold path in tests/cases/handoff_sdc/truncated_hold.rpt)
	@mkdir -p $(HANDOFF_SDC_CASES_DIR) && printf '%s\n' 's/^set_clock_latency -source -early 112.358 /set_clock_latency -source -early 115.358 /' > $(HANDOFF_SDC_CASES_DIR)/late_register_clock.sed
	$(call handoff_sdc_case,late_register_clock,$(HANDOFF_SDC_CASES_DIR)/late_register_clock.sed,build/sch_channel/layout/reports/final.hold_ff.rpt,optimistic by 2.98 ps against the flow)

SIMULATE ?= tools/simulate.sh
export SIMULATE

CHECK_LEVELS := sch_channel sch_ingress sch_top
CASES_DIR := build/checks/cases

.PHONY: xprop xprop-rtl xprop-netlist xprop-880 scan-shift scan-shift-880 check-targets check-cases

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	python3 scripts/xprop.py rtl

xprop-netlist:
	python3 scripts/xprop.py netlist

# the 880 MHz revision's routed netlists, fill and taps left out
xprop-880:
	python3 scripts/xprop.py netlist $(foreach level,$(CHECK_LEVELS),--netlist $(level)=build/rev880/$(level)/layout/final.v)

# these read the newest netlists and layouts as they stand and build none, so a stale input is
# named in the output rather than rebuilt
scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

scan-shift-%:
	LAYOUT="$(LAYOUT)" python3 scripts/scan_shift.py $*

# the 880 MHz revision keeps the frozen design's chains, which the frozen layout logs record
scan-shift-880: $(addprefix scan-shift-880-,$(CHECK_LEVELS))

scan-shift-880-%:
	LAYOUT="$(LAYOUT)" python3 scripts/scan_shift.py $* --build build/rev880 --chains-from build

check-targets:
	python3 scripts/check_targets.py

# a case passes only when its check fails with the message that names the fault
define expect_failure
	@mkdir -p $(CASES_DIR)
	@if $(2) > $(CASES_DIR)/$(1).log 2>&1; then \
	  echo "FAIL case $(1): the check passed on a bad input"; exit 1; fi
	@if grep -qF -- '$(3)' $(CASES_DIR)/$(1).log; then \
	  echo "PASS case $(1): $(3)"; \
	else tail -20 $(CASES_DIR)/$(1).log; echo "FAIL case $(1): the check failed for another reason"; exit 1; fi
endef

TARGET_CASE := python3 scripts/check_targets.py sch_top --def tests/cases/check_targets/sch_top_bad.def \
  --floorplan tests/cases/check_targets/sch_top_bad.def --lef tests/cases/check_targets/blocks.lef
ECO_CASE := python3 scripts/check_targets.py sch_channel --revision 880 --only eco \
  --start tests/cases/check_targets/eco/start.def --def tests/cases/check_targets/eco/changed.def
IR_CASE := python3 scripts/check_targets.py --only ir \
  $(foreach level,$(CHECK_LEVELS),--report $(level)=tests/cases/check_targets/ir_over_share/$(level).json)

check-cases:
	$(call expect_failure,xprop_credit_without_reset,python3 scripts/xprop.py rtl --patch tests/cases/xprop/credit_without_reset.patch,xprop: req_credit is x in cycle 1)
	$(call expect_failure,scan_shift_cut_chain,LAYOUT="$(LAYOUT)" python3 scripts/scan_shift.py sch_channel --edit tests/cases/scan_shift/cut_chain.tcl,scan_shift: chain 1 FAILS)
	$(call expect_failure,targets_slvt,$(TARGET_CASE) --only slvt,FAIL sch_top: SLVT 3 of 4 cells (75.0%))
	$(call expect_failure,targets_pin_sides,$(TARGET_CASE) --only floorplan,req_valid on bottom)
	$(call expect_failure,targets_plain_channel,$(TARGET_CASE) --only floorplan,FAIL sch_top: plain channel of 14.00 um)
	$(call expect_failure,targets_signal_on_reserved,$(TARGET_CASE) --only tracks,FAIL sch_top: 1 of 2 signal shapes on M7 lie on reserved tracks)
	$(call expect_failure,targets_power_on_reserved,$(TARGET_CASE) --only tracks,FAIL sch_top: 1 of 2 power shapes on M7 lie on reserved tracks)
	$(call expect_failure,targets_ir_share,$(IR_CASE),FAIL sch_top: static IR drop 1.70%)
	$(call expect_failure,targets_ir_split,$(IR_CASE),in the worst partition is 3.10%)
	$(call expect_failure,targets_eco_share,$(ECO_CASE),FAIL sch_channel: 3 of 39 instances changed)
	$(call expect_failure,targets_eco_register,$(ECO_CASE),1 registers or other frozen cells changed)
	$(call expect_failure,targets_eco_macro,$(ECO_CASE),1 macros or partitions moved)
	$(call expect_failure,targets_ir_missing,python3 scripts/check_targets.py sch_channel --only ir --report sch_channel=$(CASES_DIR)/absent.json,is missing)

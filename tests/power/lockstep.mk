# release 1.3's gated units against their release 1.2 forms, side by side on the same random inputs.
# Each bench runs on legal inputs, comparing outputs and gated registers, and again on unconstrained
# inputs, comparing outputs only. The queue's dependency rows match in every state, so its bench
# compares them on both
LOCKSTEP_DIR := build/power/lockstep
SIMULATE ?= tools/simulate.sh
LOCKSTEP_UNITS := sch_chan_bank sch_chan_refresh sch_chan_queue sch_ing_done_store sch_ing_free_map
LOCKSTEP_SHARED := sch_pkg sch_clock_gate sch_chan_oldest sch_ing_find_first
LOCKSTEP_BENCHES := bank refresh queue done_store free_map_table free_map_slots
LOCKSTEP_CYCLES ?= 50000
LOCKSTEP_FREE_CYCLES ?= 20000
# one seed, so that a run repeats; other seeds are given on the command line
LOCKSTEP_SEED ?= 1
LOCKSTEP_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

LOCKSTEP_UNIT_bank := sch_chan_bank
LOCKSTEP_UNIT_refresh := sch_chan_refresh
LOCKSTEP_UNIT_queue := sch_chan_queue
LOCKSTEP_UNIT_done_store := sch_ing_done_store
LOCKSTEP_UNIT_free_map_table := sch_ing_free_map
LOCKSTEP_UNIT_free_map_slots := sch_ing_free_map

LOCKSTEP_BENCH_bank := bank_lockstep
LOCKSTEP_BENCH_refresh := refresh_lockstep
LOCKSTEP_BENCH_queue := queue_lockstep
LOCKSTEP_BENCH_done_store := done_store_lockstep
LOCKSTEP_BENCH_free_map_table := free_map_lockstep
LOCKSTEP_BENCH_free_map_slots := free_map_lockstep

LOCKSTEP_TOP_bank := bank_lockstep
LOCKSTEP_TOP_refresh := refresh_lockstep
LOCKSTEP_TOP_queue := queue_lockstep
LOCKSTEP_TOP_done_store := done_store_lockstep
LOCKSTEP_TOP_free_map_table := free_map_table_lockstep
LOCKSTEP_TOP_free_map_slots := free_map_slots_lockstep

# the released units are renamed so that both forms elaborate together. Both share the unchanged
# modules, which must therefore be the same in the two trees
$(LOCKSTEP_DIR)/copied: $(REFRESH_SOURCE)/applied $(POWER_SOURCE)/applied
	rm -rf $(LOCKSTEP_DIR)/released $(LOCKSTEP_DIR)/gated
	mkdir -p $(LOCKSTEP_DIR)/released $(LOCKSTEP_DIR)/gated/rtl
	for unit in $(LOCKSTEP_SHARED); do \
	  cmp $(REFRESH_SOURCE)/rtl/$$unit.sv $(POWER_SOURCE)/rtl/$$unit.sv || exit 1; \
	  cp $(POWER_SOURCE)/rtl/$$unit.sv $(LOCKSTEP_DIR)/gated/rtl/; done
	for unit in $(LOCKSTEP_UNITS); do \
	  sed "s/^module $$unit\b/module $${unit}_released/" $(REFRESH_SOURCE)/rtl/$$unit.sv > $(LOCKSTEP_DIR)/released/$$unit.sv; \
	  grep -q "^module $${unit}_released\b" $(LOCKSTEP_DIR)/released/$$unit.sv || { echo "no module $$unit"; exit 1; }; \
	  cp $(POWER_SOURCE)/rtl/$$unit.sv $(LOCKSTEP_DIR)/gated/rtl/; done
	touch $@

# file list of bench $(1) with the gated units of folder $(2)
define lockstep_files
	@test -f "$(LOCKSTEP_CELLS)" || { echo "FAIL $(1): no cell models at $(LOCKSTEP_CELLS)"; exit 1; }
	@printf '%s\n' $(LOCKSTEP_CELLS) \
	  $(addprefix $(CURDIR)/$(2)/rtl/,$(addsuffix .sv,$(LOCKSTEP_SHARED) $(LOCKSTEP_UNIT_$(1)))) \
	  $(CURDIR)/$(LOCKSTEP_DIR)/released/$(LOCKSTEP_UNIT_$(1)).sv \
	  $(CURDIR)/tests/power/$(LOCKSTEP_BENCH_$(1)).sv > $(2)/$(1).f
endef

# one run of bench $(1) under name $(2) with plusargs $(3); the run's line also goes to its result
# file, and a failing run does not stop the other benches
define lockstep_run
	@if $(SIMULATE) --cells --seed $(LOCKSTEP_SEED) $(LOCKSTEP_DIR)/gated/$(1).f $(LOCKSTEP_TOP_$(1)) $(3) \
	    > $(LOCKSTEP_DIR)/$(2).log 2>&1 && grep -q 'no difference' $(LOCKSTEP_DIR)/$(2).log; then \
	  echo "PASS $(2): $$(grep -o '[0-9]* cycles, .*' $(LOCKSTEP_DIR)/$(2).log), seed $(LOCKSTEP_SEED)"; \
	else \
	  echo "FAIL $(2), seed $(LOCKSTEP_SEED): $$({ grep -m1 -o 'cycle [0-9]*: .*differs.*' $(LOCKSTEP_DIR)/$(2).log || tail -3 $(LOCKSTEP_DIR)/$(2).log; } | tr -s ' \n' ' ' | sed 's/ *$$//')"; \
	fi | tee $(LOCKSTEP_DIR)/$(2).result
endef

define lockstep_bench
.PHONY: power-lockstep-$(1)
power-lockstep-$(1): $(LOCKSTEP_DIR)/copied
	@rm -f $(LOCKSTEP_DIR)/$(1).result $(LOCKSTEP_DIR)/$(1)_unconstrained.result
	$$(call lockstep_files,$(1),$(LOCKSTEP_DIR)/gated)
	$$(call lockstep_run,$(1),$(1),+cycles=$$(LOCKSTEP_CYCLES))
	$$(call lockstep_run,$(1),$(1)_unconstrained,+cycles=$$(LOCKSTEP_FREE_CYCLES) +unconstrained)
endef
$(foreach bench,$(LOCKSTEP_BENCHES),$(eval $(call lockstep_bench,$(bench))))

# the benches take turns, each on the simulator's two threads
.PHONY: power-lockstep power-lockstep-cases
.NOTPARALLEL: power-lockstep power-lockstep-cases
power-lockstep: $(addprefix power-lockstep-,$(LOCKSTEP_BENCHES))
	@results="$(foreach bench,$(LOCKSTEP_BENCHES),$(LOCKSTEP_DIR)/$(bench).result $(LOCKSTEP_DIR)/$(bench)_unconstrained.result)"; \
	cat $$results > /dev/null && ! grep -q '^FAIL' $$results

# each patch of tests/cases/power drops an enable term from a copy of the gated units. A case is
# named after its bench and passes only when the bench finds the difference
LOCKSTEP_CASES := $(basename $(notdir $(wildcard tests/cases/power/*.patch)))
LOCKSTEP_CASES_DIR := $(LOCKSTEP_DIR)/cases
lockstep_case_bench = $(firstword $(foreach bench,$(LOCKSTEP_BENCHES),$(if $(filter $(bench)_%,$(1)),$(bench))))

# case $(1) from patch $(2) in folder $(3), where $(4) says what a pass of the bench would mean
define lockstep_case
	@rm -rf $(3)/$(1) && mkdir -p $(3)/$(1)
	@cp -r $(LOCKSTEP_DIR)/gated/rtl $(3)/$(1)/
	@patch -p1 -s -d $(3)/$(1) < $(2)
	$(call lockstep_files,$(call lockstep_case_bench,$(1)),$(3)/$(1))
	@if $(SIMULATE) --cells --seed $(LOCKSTEP_SEED) $(3)/$(1)/$(call lockstep_case_bench,$(1)).f \
	    $(LOCKSTEP_TOP_$(call lockstep_case_bench,$(1))) +cycles=$(LOCKSTEP_CYCLES) > $(3)/$(1).log 2>&1; \
	  then echo "FAIL case $(1): the lockstep passed $(4)"; exit 1; fi
	@if grep -q 'differs, released' $(3)/$(1).log; then \
	  echo "PASS case $(1): $$(grep -m1 -o 'cycle [0-9]*: .*differs.*' $(3)/$(1).log), seed $(LOCKSTEP_SEED)"; \
	else tail -20 $(3)/$(1).log; echo "FAIL case $(1): the bench failed for another reason"; exit 1; fi
endef

.PHONY: $(addprefix power-lockstep-case-,$(LOCKSTEP_CASES))
power-lockstep-cases: $(addprefix power-lockstep-case-,$(LOCKSTEP_CASES))

$(addprefix power-lockstep-case-,$(LOCKSTEP_CASES)): power-lockstep-case-%: $(LOCKSTEP_DIR)/copied
	$(call lockstep_case,$*,tests/cases/power/$*.patch,$(LOCKSTEP_CASES_DIR),with an enable term dropped)

# sign-off mutants of the gated units that the testbench lets through, each written as a patch of
# tests/cases/mutants and named after its bench. A patch ending in .bench.patch is for the testbench
MUTANT_CASES := $(basename $(notdir $(filter-out %.bench.patch,$(wildcard tests/cases/mutants/*.patch))))
MUTANT_CASES_DIR := $(LOCKSTEP_DIR)/mutants

.PHONY: power-lockstep-mutants $(addprefix power-lockstep-mutant-,$(MUTANT_CASES))
.NOTPARALLEL: power-lockstep-mutants
power-lockstep-mutants: $(addprefix power-lockstep-mutant-,$(MUTANT_CASES))

$(addprefix power-lockstep-mutant-,$(MUTANT_CASES)): power-lockstep-mutant-%: $(LOCKSTEP_DIR)/copied
	$(call lockstep_case,$*,tests/cases/mutants/$*.patch,$(MUTANT_CASES_DIR),on the mutant)

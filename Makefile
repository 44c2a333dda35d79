LEVELS := sch_channel sch_ingress sch_top

.PHONY: all synth equiv early bench signoff model
all: synth equiv

include $(sort $(wildcard tools/*.mk))
-include model/model.mk
-include checks.mk
-include ci.mk
-include timing.mk
-include eco.mk
-include fixes.mk
-include handoff.mk
-include handoff_sdc.mk

ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing, so the protocol models cannot run"; exit 1
endif

synth: $(addprefix synth-,$(LEVELS))

equiv: $(addprefix equiv-,$(LEVELS))

# constraints and taps on each synthesized netlist
early: $(addprefix early-,$(LEVELS))

early-%: synth-%
	signoff run signoff/$*.toml --early build/$*/synth/$*.v

# the testbench in Verilator, as sign-off runs it
bench:
	signoff run signoff/sch_top.toml --only design,bench

# the partitions are signed off before the top, which reads their views; the 880 MHz revision follows
# the frozen design, and release 1.5's mended scheduler is laid out again on the frozen outline
# (fixes.mk) and signed off at both revisions' clocks. Releases 1.1 to 1.4 are built and signed off at their own commits, and the make
# includes of their stages (refresh.mk, spares.mk, gating.mk, power.mk, metal.mk and the lockstep
# and proof benches of release 1.3) stay in the tree outside this build. Independent runs may go side
# by side (make -j3 signoff), each on SIGNOFF_CORES cores and in about 5 GB for a partition; the
# project's own checks come last, one revision at a time, because they share scratch folders
# a release run leaves nothing open, so it is the default; SIGNOFF_FLAGS= runs the working bars
SIGNOFF_CORES ?= 5
SIGNOFF_FLAGS ?= --release -j $(SIGNOFF_CORES)

SIGNOFF_RUNS := signoff-sch_channel signoff-sch_ingress signoff-sch_top \
  signoff-sch_channel_880 signoff-sch_ingress_880 signoff-sch_top_880 \
  signoff-sch_channel_fixes signoff-sch_ingress_fixes signoff-sch_top_fixes \
  signoff-sch_channel_fixes_850 signoff-sch_ingress_fixes_850 signoff-sch_top_fixes_850

.PHONY: signoff-runs
signoff-runs: $(SIGNOFF_RUNS)

signoff: signoff-runs .WAIT signoff-checks .WAIT signoff-checks-fixes .WAIT signoff-checks-fixes-850

# each revision's checks write the same scratch folders as the others', so they take turns; the runs
# inside one check still go side by side
.NOTPARALLEL: signoff-checks signoff-checks-fixes signoff-checks-fixes-850

signoff-sch_top: signoff-sch_channel signoff-sch_ingress
signoff-sch_top_880: signoff-sch_channel_880 signoff-sch_ingress_880

REVISION_SIGNOFF := $(addsuffix _880,$(addprefix signoff-,$(LEVELS)))
$(REVISION_SIGNOFF): signoff-%_880: eco-gds-% equiv-eco-%
	@date -u '+%F %T $@ starts'
	signoff run signoff/$*_880.toml $(SIGNOFF_FLAGS)
	@date -u '+%F %T $@ ends'

signoff-%: synth-% layout-%
	@date -u '+%F %T $@ starts'
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)
	@date -u '+%F %T $@ ends'

# report excerpts for runs/, from the reports that make signoff left in build/signoff
EXCERPT_ORIGIN ?= make signoff at commit $(shell git rev-parse --short HEAD)
.PHONY: excerpts
excerpts:
	for run in $(SIGNOFF_RUNS:signoff-%=%); do \
	  python3 scripts/signoff_excerpt.py build/signoff/$$run/report.json -o runs/signoff-$$run.txt \
	    --origin "'signoff run signoff/$$run.toml --release' in $(EXCERPT_ORIGIN)" || exit 1; \
	done

# the targets that sign-off does not measure, on both revisions
.PHONY: signoff-checks
signoff-checks: xprop xprop-880 scan-shift scan-shift-880 flat-timing clock-tree flat-timing-880 clock-tree-880
	python3 scripts/check_targets.py
	python3 scripts/check_targets.py --revision 880

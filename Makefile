LEVELS := sch_channel sch_ingress sch_top

.PHONY: all synth equiv early bench signoff model
all: synth equiv

include $(sort $(wildcard tools/*.mk))
-include model/model.mk
-include checks.mk
-include ci.mk
-include timing.mk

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

# the partitions are signed off before the top, which reads their views, and one run at a time because
# a whole run of a level can take most of the machine's memory
signoff: signoff-sch_channel signoff-sch_ingress signoff-sch_top
.NOTPARALLEL: signoff

signoff-sch_top: signoff-sch_channel signoff-sch_ingress

signoff-%: synth-% layout-%
	signoff run signoff/$*.toml

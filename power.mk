# power by kind, unit and register group, from the sign-off runs of the streaming workload of release
# 1.2 (spares) and 1.3 (power), and from runs of sign-off's power alone on two more workloads
BREAKDOWN_DIR := build/power_breakdown
BREAKDOWN_LEVELS := sch_channel sch_ingress sch_top
BREAKDOWN_RELEASES := spares power
BREAKDOWN_WORKLOAD_idle := +test=hit_latency +clock_ns=1.13636
BREAKDOWN_WORKLOAD_mixed := test=random_mix,seed=3 +clock_ns=1.13636

define breakdown_stream
$(BREAKDOWN_DIR)/$(1)_$(2)_stream.txt: build/signoff/$(1)_$(2)/report.json scripts/power_breakdown.py
	@mkdir -p $$(@D)
	python3 scripts/power_breakdown.py build/signoff/$(1)_$(2) --work $(BREAKDOWN_DIR)/$(1)_$(2)_stream > $$@.new
	mv $$@.new $$@
endef

# each sign-off run takes two cores, so run these with make -j 2 at most
define breakdown_workload
$(BREAKDOWN_DIR)/configs/$(1)_$(2)_$(3).toml: signoff/$(1)_$(2).toml
	@mkdir -p $$(@D)
	sed 's/^workload = .*/workload = "$$(BREAKDOWN_WORKLOAD_$(3))"/' $$< > $$@

$(BREAKDOWN_DIR)/$(1)_$(2)_$(3)/report.json: $(BREAKDOWN_DIR)/configs/$(1)_$(2)_$(3).toml
	signoff run $$< --only power --out $$(@D) -j 2

$(BREAKDOWN_DIR)/$(1)_$(2)_$(3).txt: $(BREAKDOWN_DIR)/$(1)_$(2)_$(3)/report.json scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $(BREAKDOWN_DIR)/$(1)_$(2)_$(3) > $$@.new
	mv $$@.new $$@
endef

$(foreach level,$(BREAKDOWN_LEVELS),$(foreach release,$(BREAKDOWN_RELEASES),$(eval $(call breakdown_stream,$(level),$(release)))))
$(foreach level,$(BREAKDOWN_LEVELS),$(foreach release,$(BREAKDOWN_RELEASES),$(foreach workload,idle mixed,\
  $(eval $(call breakdown_workload,$(level),$(release),$(workload))))))

.PHONY: power-breakdown power-workloads
power-breakdown: $(foreach level,$(BREAKDOWN_LEVELS),$(foreach release,$(BREAKDOWN_RELEASES),$(BREAKDOWN_DIR)/$(level)_$(release)_stream.txt))
power-workloads: $(foreach level,$(BREAKDOWN_LEVELS),$(foreach release,$(BREAKDOWN_RELEASES),\
  $(BREAKDOWN_DIR)/$(level)_$(release)_idle.txt $(BREAKDOWN_DIR)/$(level)_$(release)_mixed.txt))

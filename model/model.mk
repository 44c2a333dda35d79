MODEL_DIR := $(CURDIR)/model
MODEL_BUILD := $(CURDIR)/build/model
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --colour off
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model model-reference model-link model-pick model-faults

model: model-reference model-link model-pick model-faults

model-reference:
	python3 $(MODEL_DIR)/sch_model.py selftest
	python3 $(MODEL_DIR)/sch_model.py stream

$(MODEL_BUILD):
	mkdir -p $@

# rumur is a Debian package and is installed on first use
$(MODEL_BUILD)/rumur.stamp: | $(MODEL_BUILD)
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	touch $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m $(MODEL_BUILD)/rumur.stamp
	rumur $(RUMUR_FLAGS) $< -o $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

model-link model-pick: model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || (tail -40 $(MODEL_BUILD)/$*.log; exit 1)
	grep -A3 "^State Space Explored" $(MODEL_BUILD)/$*.log

# each planted fault must be reported with its own message
$(MODEL_BUILD)/link_no_accept_wins.m: $(MODEL_DIR)/link.m | $(MODEL_BUILD)
	sed 's/^  ACCEPT_WINS: true;/  ACCEPT_WINS: false;/' $< > $@

$(MODEL_BUILD)/pick_no_bypass.m: $(MODEL_DIR)/pick.m | $(MODEL_BUILD)
	sed 's/^  LAST_BURST_BYPASS: true;/  LAST_BURST_BYPASS: false;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/rumur.stamp
	rumur $(RUMUR_FLAGS) $< -o $@

model-faults: $(MODEL_BUILD)/link_no_accept_wins $(MODEL_BUILD)/pick_no_bypass
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/link_no_accept_wins > $(MODEL_BUILD)/link_no_accept_wins.log 2>&1
	grep -q "accept finds no free ID in the bank not being read" $(MODEL_BUILD)/link_no_accept_wins.log
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/pick_no_bypass > $(MODEL_BUILD)/pick_no_bypass.log 2>&1
	grep -q 'liveness property "the queue drains" violated' $(MODEL_BUILD)/pick_no_bypass.log
	@echo "planted faults found: link_no_accept_wins, pick_no_bypass"

EQCHECK_PLACED_STAGE ?= 2_global_place

# a copy of the netlist without the scan_out ports, whose nets stay as wires
define EQCHECK_SCAN_OUTPUTS_OFF
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
name, ports = header.split("(", 1)
ports = [port.strip() for port in ports.split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port in " + sys.argv[1])
header = name + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(header + ");" + body)
endef
export EQCHECK_SCAN_OUTPUTS_OFF

# the stitched chains differ from the RTL's feed-through only on scan_out, which both sides lose,
# and only while scan_en is held at 0
define eqcheck_placed_level
EQCHECK_PLACED_DIR_$(1) := build/$(1)/eqcheck_placed

$$(EQCHECK_PLACED_DIR_$(1))/job.yaml: build/$(1)/layout/$(EQCHECK_PLACED_STAGE).def build/$(1)/synth/$(1).v tools/eqcheck.yaml tools/eqcheck_placed.mk tests/scan/write_netlist.tcl
	rm -rf $$(EQCHECK_PLACED_DIR_$(1))
	mkdir -p $$(EQCHECK_PLACED_DIR_$(1))/inputs
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$$(EQCHECK_PLACED_DIR_$(1))/layout BLOCKS_DIR=build DEF_FILE=$$< \
	  NETLIST_FILE=$$(EQCHECK_PLACED_DIR_$(1))/placed.v $$(LAYOUT) -exit tests/scan/write_netlist.tcl \
	  > $$(EQCHECK_PLACED_DIR_$(1))/write.log 2>&1 || { tail -20 $$(EQCHECK_PLACED_DIR_$(1))/write.log; exit 1; }
	python3 -c "$$$$EQCHECK_SCAN_OUTPUTS_OFF" $$(EQCHECK_PLACED_DIR_$(1))/placed.v $$(EQCHECK_PLACED_DIR_$(1))/inputs/$(1).v
	gatesyn ref --top $(1) $$$$(sed 's/^/--lib /' build/$(1)/synth/libraries.txt) --ignore-assertions \
	  $(if $(filter sch_top,$(1)),--blackbox sch_channel --blackbox sch_ingress) --remove-port scan_out \
	  -o $$(EQCHECK_PLACED_DIR_$(1))/inputs/reference.v --findings $$(EQCHECK_PLACED_DIR_$(1))/findings.txt \
	  $$(SYNTH_RTL_$(1)) > $$(EQCHECK_PLACED_DIR_$(1))/reference.log 2>&1 \
	  || { tail -20 $$(EQCHECK_PLACED_DIR_$(1))/reference.log; exit 1; }
	cp -r build/$(1)/synth/stages $$(EQCHECK_PLACED_DIR_$(1))/inputs/
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $$(EQCHECK_PLACED_DIR_$(1))/findings.txt && golden_x=dont_care; \
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@GOLDEN_X@|$$$$golden_x|" \
	    -e "s|@LIBRARIES@|$$$$(sed "s/.*/'&'/" build/$(1)/synth/libraries.txt | paste -sd, -)|" \
	    -e 's|@CLOCKS@|$$(EQCHECK_CLOCKS_$(1))|' \
	    -e 's|@THREADS@|$$(EQCHECK_THREADS)|' \
	    -e 's|@WALL@|$$(EQCHECK_WALL_S)|' tools/eqcheck.yaml > $$@
	echo 'constants: {scan_en: 0}' >> $$@
	$(if $(filter sch_top,$(1)),echo 'control_rule: off' >> $$@)

$$(EQCHECK_PLACED_DIR_$(1))/pass: $$(EQCHECK_PLACED_DIR_$(1))/job.yaml
	rm -f $$@
	cd "$$$$(readlink -f $$(EQCHECK_PLACED_DIR_$(1)))" && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; tail -3 run.log; exit $$$$status
	touch $$@

.PHONY: equiv-placed-$(1)
equiv-placed-$(1): $$(EQCHECK_PLACED_DIR_$(1))/pass
endef

$(foreach level,$(LEVELS),$(eval $(call eqcheck_placed_level,$(level))))

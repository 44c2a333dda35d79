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
# and only while scan_en is held at 0; arguments are the level, its layout, the job's folder, the
# target, the folder of partition views, an edit of the layout before the netlist is written, and
# for changed RTL the folder of its synthesis and the name that its RTL list goes by
define equiv_placed_level
EQCHECK_DIR_$(4) := $(3)
EQCHECK_SYNTH_$(4) := $(or $(7),build/$(1)/synth)

$$(EQCHECK_DIR_$(4))/job.yaml: $(2) $(6) $$(EQCHECK_SYNTH_$(4))/$(1).v tools/eqcheck.yaml tools/eqcheck_placed.mk tests/scan/write_netlist.tcl
	rm -rf $$(EQCHECK_DIR_$(4))
	mkdir -p $$(EQCHECK_DIR_$(4))/inputs
	cd $(CURDIR) && env LEVEL=$(1) RESULTS_DIR=$$(EQCHECK_DIR_$(4))/layout BLOCKS_DIR=$(5) DEF_FILE=$$< NETLIST_EDIT=$(6) \
	  NETLIST_FILE=$$(EQCHECK_DIR_$(4))/placed.v $$(LAYOUT) -exit tests/scan/write_netlist.tcl \
	  > $$(EQCHECK_DIR_$(4))/write.log 2>&1 || { tail -20 $$(EQCHECK_DIR_$(4))/write.log; exit 1; }
	python3 -c "$$$$EQCHECK_SCAN_OUTPUTS_OFF" $$(EQCHECK_DIR_$(4))/placed.v $$(EQCHECK_DIR_$(4))/inputs/$(1).v
	gatesyn ref --top $(1) $$$$(sed 's/^/--lib /' $$(EQCHECK_SYNTH_$(4))/libraries.txt) --ignore-assertions \
	  $(if $(filter sch_top,$(1)),--blackbox sch_channel --blackbox sch_ingress) --remove-port scan_out \
	  -o $$(EQCHECK_DIR_$(4))/inputs/reference.v --findings $$(EQCHECK_DIR_$(4))/findings.txt \
	  $$(SYNTH_RTL_$(or $(8),$(1))) > $$(EQCHECK_DIR_$(4))/reference.log 2>&1 \
	  || { tail -20 $$(EQCHECK_DIR_$(4))/reference.log; exit 1; }
	cp -r $$(EQCHECK_SYNTH_$(4))/stages $$(EQCHECK_DIR_$(4))/inputs/
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $$(EQCHECK_DIR_$(4))/findings.txt && golden_x=dont_care; \
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@GOLDEN_X@|$$$$golden_x|" \
	    -e "s|@LIBRARIES@|$$$$(sed "s/.*/'&'/" $$(EQCHECK_SYNTH_$(4))/libraries.txt | paste -sd, -)|" \
	    -e 's|@CLOCKS@|$$(EQCHECK_CLOCKS_$(1))|' \
	    -e 's|@THREADS@|$$(EQCHECK_THREADS)|' \
	    -e 's|@WALL@|$$(EQCHECK_WALL_S)|' tools/eqcheck.yaml > $$@
	echo 'constants: {scan_en: 0}' >> $$@
	$(if $(filter sch_top,$(1)),echo 'control_rule: off' >> $$@)

$$(EQCHECK_DIR_$(4))/pass: $$(EQCHECK_DIR_$(4))/job.yaml
	rm -f $$@
	cd "$$$$(readlink -f $$(EQCHECK_DIR_$(4)))" && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; tail -3 run.log; exit $$$$status
	touch $$@

.PHONY: $(4)
$(4): $$(EQCHECK_DIR_$(4))/pass
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_placed_level,$(level),build/$(level)/layout/$(EQCHECK_PLACED_STAGE).def,build/$(level)/eqcheck_placed,equiv-placed-$(level),build)))
# the 880 MHz revision's routed netlists
$(foreach level,$(LEVELS),$(eval $(call equiv_placed_level,$(level),build/rev880/$(level)/layout/final.def,build/rev880/$(level)/eqcheck,equiv-eco-$(level),build/rev880,eco/netlist_edit.tcl)))

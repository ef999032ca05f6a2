# Synthesis (gatesyn) and equivalence (eqcheck) steps, included by the Makefile.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 1800

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/dcmp_flow.sdc
SYNTH_MACROS := fakeram7_2048x39 fakeram7_64x256 fakeram7_128x64

# Slow-corner views for the reference and the proof: all three Vt, flops of each, macros last
EQCHECK_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
                $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
EQCHECK_LIBS := $(filter-out %_FAKE.lib,$(EQCHECK_LIBS))
eqcheck_comma := ,
eqcheck_space := $(eqcheck_comma:,=) $(eqcheck_comma:,=)
EQCHECK_LIBERTY_LIST = $(subst $(eqcheck_space),$(eqcheck_comma)$(eqcheck_space),$(patsubst %,'%',$(realpath $(EQCHECK_LIBS))))

# SYNTHESIS
$(SYNTH_DIR)/dcmp.v: tools/synth.tcl $(RTL_SOURCES) $(SYNTH_SDC) $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SYNTH_SDC) \
	CELLS_DONT_USE=$(CELLS_DIR)/dont_use.txt SYNTH_THREADS=$(SYNTH_THREADS) PARSER_LANES=$(PARSER_LANES) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the
# real folder behind build/equiv with its inputs in in/.
EQCHECK_DIR = $(realpath $(BUILD))/equiv

equiv: $(SYNTH_DIR)/dcmp.v
	@test -n "$(NETLIST)" || { echo "usage: make equiv NETLIST=netlist.v"; exit 1; }
	@test -f "$(NETLIST)" || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top dcmp $(addprefix --lib ,$(EQCHECK_LIBS)) $(if $(PARSER_LANES),-G PARSER_LANES=$(PARSER_LANES)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings \
	  -o $(EQCHECK_DIR)/in/ref.v $(RTL_SOURCES) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/remove_ports.py $(NETLIST) $(EQCHECK_DIR)/in/net.v dcmp scan_out
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@# An x, undriven net or full or parallel case in the RTL lets the netlist take any value there.
	if grep -E "^(x|undriven|full_case|parallel_case) " $(EQCHECK_DIR)/in/ref.findings; then \
	  golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY_LIST)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
	    -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck/job.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -15 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence FAIL (exit $$status)"; exit 1; fi; echo "equivalence PASS"

.PHONY: equiv

# TOOLS PRESENT
tools-check:
	@missing=0; \
	for tool in $(PYTHON) make verilator signoff $(GATESYN) laypnr openroad $(EQCHECK) taskset sha256sum z3; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; missing=1; }; \
	done; \
	test -d $(FLOW_HOME)/platforms/asap7 || { echo "tools-check: no ASAP7 platform in $(FLOW_HOME)"; missing=1; }; \
	test $$missing -eq 0 && echo "tools-check: all present"

.PHONY: tools-check

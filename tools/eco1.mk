# ECO 1: SYNTHESIS OF THE PATCHED COPY AND THE ROUTER'S ECO STAGE
# The patched copy's netlist is the ECO's reference for equivalence and for the cones that the
# ECO stage copies into release 1.1's final database. Its stage writes flow variant eco1 and
# reads variant eco's database, which stays as release 1.1 signed it off.
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_RTL_SOURCES = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_SOURCES))

$(ECO1_SYNTH_DIR)/dcmp.v: tools/synth.tcl $(ECO1_DIR)/design.json $(SYNTH_SDC) $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(ECO1_SYNTH_DIR)
	rm -rf $(ECO1_SYNTH_DIR)/stages $@
	SYNTH_OUT=$(ECO1_SYNTH_DIR) SYNTH_SOURCES="$(ECO1_RTL_SOURCES)" SYNTH_SDC=$(SYNTH_SDC) \
	CELLS_DONT_USE=$(CELLS_DIR)/dont_use.txt SYNTH_THREADS=$(SYNTH_THREADS) PARSER_LANES=$(PARSER_LANES) \
	$(GATESYN) tools/synth.tcl > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(ECO1_SYNTH_DIR)/synth.log || true

# The router's ECO stage. Its liberty list gives the patch script each cell's function.
LAYOUT_ECO1_RESULTS = $(LAYOUT_WORK)/results/asap7/dcmp/eco1
LAYOUT_ECO1_LIBERTY = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
  $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

$(eval $(call layout_stamp,eco1,flow/eco1.tcl scripts/eco/cone_patch.py flow/port_hold.tcl $(LAYOUT_SCAN_CHECK) \
  $(LAYOUT_SDC) $(ECO1_SYNTH_DIR)/dcmp.v,$(LAYOUT_ECO_HOLD_ARGS),REPAIR|DETAILED ROUTE|FINISHING))

$(LAYOUT_ECO1_RESULTS)/6_final.odb: $(LAYOUT_ECO_RESULTS)/6_final.odb $(LAYOUT_STAMPS)/eco1.inputs
	$(LAYOUT_MAKE) FLOW_VARIANT=eco1 LAYOUT_ECO1_START=$(abspath $<) \
	  LAYOUT_ECO1_NETLIST=$(abspath $(ECO1_SYNTH_DIR)/dcmp.v) LAYOUT_ECO1_PATCHER="$(PYTHON) $(abspath scripts/eco/cone_patch.py)" \
	  LAYOUT_ECO1_LIBERTY="$(LAYOUT_ECO1_LIBERTY)" LAYOUT_ECO_HOLD_ARGS="$(LAYOUT_ECO_HOLD_ARGS)" run \
	  RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=7_eco1
	$(LAYOUT_MAKE) FLOW_VARIANT=eco1 do-6_report do-gds

$(LAYOUT_WORK)/dcmp_eco1.def: $(LAYOUT_ECO1_RESULTS)/6_final.odb flow/write_def.tcl
	LAYOUT_DB=$(abspath $<) LAYOUT_DEF=$(abspath $@) $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

$(LAYOUT_WORK)/dcmp_eco1.gds: $(LAYOUT_ECO1_RESULTS)/6_final.odb
	cp $(LAYOUT_ECO1_RESULTS)/6_final.gds $@

.PHONY: eco1
eco1: $(LAYOUT_WORK)/dcmp_eco1.def $(LAYOUT_WORK)/dcmp_eco1.gds

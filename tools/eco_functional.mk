# FUNCTIONAL ECO: PATCHED COPY, ITS SYNTHESIS AND THE ROUTER'S STAGE
# The patched copy's netlist is the ECO's reference for equivalence and for the cones that the
# stage copies into the start database. The stage writes a flow variant of its own and only reads
# its start, which stays as it was signed off.
FUNC_ECO_NAME ?= eco_functional
FUNC_ECO_PATCHES ?=
FUNC_ECO_ROOTS ?=
FUNC_ECO_START ?= $(LAYOUT_ECO_RESULTS)/6_final.odb

FUNC_ECO_DIR = $(BUILD)/$(FUNC_ECO_NAME)
FUNC_ECO_SRC = $(FUNC_ECO_DIR)/src
FUNC_ECO_COPIED = rtl tb tests scripts design.json
FUNC_ECO_SYNTH_DIR = $(FUNC_ECO_DIR)/synth

ifneq ($(filter $(FUNC_ECO_NAME),base eco),)
$(error FUNC_ECO_NAME $(FUNC_ECO_NAME) is a variant of the flow itself, and the ECO would write into its own start)
endif

# An ECO without a change is an error.
.PHONY: func-eco-patches func-eco-roots
func-eco-patches:
	@test -n "$(strip $(FUNC_ECO_PATCHES))" || { echo "$(FUNC_ECO_NAME): FUNC_ECO_PATCHES names no patch"; exit 1; }

func-eco-roots:
	@test -n "$(strip $(FUNC_ECO_ROOTS))" || { echo "$(FUNC_ECO_NAME): FUNC_ECO_ROOTS names no file of root pins"; exit 1; }

# PATCHED COPY
$(FUNC_ECO_DIR)/design.json: $(FUNC_ECO_PATCHES) $(shell find $(FUNC_ECO_COPIED) -type f) scripts/eco/copy_design.py | func-eco-patches
	rm -rf $(FUNC_ECO_SRC)
	mkdir -p $(FUNC_ECO_SRC)
	cp -r $(FUNC_ECO_COPIED) $(FUNC_ECO_SRC)/
	for patch in $(FUNC_ECO_PATCHES); do patch -s -p1 -d $(FUNC_ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco/copy_design.py $(FUNC_ECO_SRC)/design.json $(FUNC_ECO_SRC) $@

# SYNTHESIS OF THE COPY
# The copy's own RTL files are read, since a patch can add or remove one.
$(FUNC_ECO_SYNTH_DIR)/dcmp.v: tools/synth.tcl $(FUNC_ECO_DIR)/design.json $(SYNTH_SDC) $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(FUNC_ECO_SYNTH_DIR)
	rm -rf $(FUNC_ECO_SYNTH_DIR)/stages $@
	SYNTH_OUT=$(FUNC_ECO_SYNTH_DIR) SYNTH_SOURCES="$$(LC_ALL=C ls $(FUNC_ECO_SRC)/rtl/*.v)" SYNTH_SDC=$(SYNTH_SDC) \
	CELLS_DONT_USE=$(CELLS_DIR)/dont_use.txt SYNTH_THREADS=$(SYNTH_THREADS) PARSER_LANES=$(PARSER_LANES) \
	$(GATESYN) tools/synth.tcl > $(FUNC_ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(FUNC_ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(FUNC_ECO_SYNTH_DIR)/synth.log || true

# THE ROUTER'S STAGE
# Its liberty list gives the patch script each cell's function.
LAYOUT_FUNC_ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/dcmp/$(FUNC_ECO_NAME)
LAYOUT_FUNC_ECO_LIBERTY = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
  $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

$(eval $(call layout_stamp,$(FUNC_ECO_NAME),flow/eco_functional.tcl flow/spare_padding.tcl scripts/eco/cone_patch.py flow/port_hold.tcl \
  $(LAYOUT_SCAN_CHECK) $(LAYOUT_SDC) $(FUNC_ECO_SYNTH_DIR)/dcmp.v $(FUNC_ECO_ROOTS),$(LAYOUT_ECO_HOLD_ARGS) $(FUNC_ECO_START),REPAIR|DETAILED ROUTE|FINISHING))

$(LAYOUT_FUNC_ECO_RESULTS)/6_final.odb: $(FUNC_ECO_START) $(LAYOUT_STAMPS)/$(FUNC_ECO_NAME).inputs | func-eco-patches func-eco-roots
	$(LAYOUT_MAKE) FLOW_VARIANT=$(FUNC_ECO_NAME) LAYOUT_FUNC_ECO_START=$(abspath $<) \
	  LAYOUT_FUNC_ECO_NETLIST=$(abspath $(FUNC_ECO_SYNTH_DIR)/dcmp.v) LAYOUT_FUNC_ECO_ROOTS=$(abspath $(FUNC_ECO_ROOTS)) \
	  LAYOUT_FUNC_ECO_PATCHER="$(PYTHON) $(abspath scripts/eco/cone_patch.py)" \
	  LAYOUT_FUNC_ECO_LIBERTY="$(LAYOUT_FUNC_ECO_LIBERTY)" LAYOUT_ECO_HOLD_ARGS="$(LAYOUT_ECO_HOLD_ARGS)" run \
	  RUN_SCRIPT=$(abspath flow/eco_functional.tcl) RUN_LOG_NAME_STEM=7_$(FUNC_ECO_NAME)
	$(LAYOUT_MAKE) FLOW_VARIANT=$(FUNC_ECO_NAME) do-6_report do-gds

$(LAYOUT_WORK)/dcmp_$(FUNC_ECO_NAME).def: $(LAYOUT_FUNC_ECO_RESULTS)/6_final.odb flow/write_def.tcl
	LAYOUT_DB=$(abspath $<) LAYOUT_DEF=$(abspath $@) $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

$(LAYOUT_WORK)/dcmp_$(FUNC_ECO_NAME).gds: $(LAYOUT_FUNC_ECO_RESULTS)/6_final.odb
	cp $(LAYOUT_FUNC_ECO_RESULTS)/6_final.gds $@

.PHONY: func-eco-src func-eco-synth func-eco
func-eco-src: func-eco-patches $(FUNC_ECO_DIR)/design.json
func-eco-synth: func-eco-patches $(FUNC_ECO_SYNTH_DIR)/dcmp.v
func-eco: func-eco-patches func-eco-roots $(LAYOUT_WORK)/dcmp_$(FUNC_ECO_NAME).def $(LAYOUT_WORK)/dcmp_$(FUNC_ECO_NAME).gds

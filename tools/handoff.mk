# HAND-OFF SESSIONS
# The router writes the abstract and the netlist in one session on the final database, and the
# parasitics and timing view of each corner in a session of its own, with only that corner's
# libraries loaded. The Makefile's hand-off section copies the rest.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_EXE ?= $(shell command -v laypnr)
HANDOFF_THREADS ?= 4
HANDOFF_DB = $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The flow's lists for LVT, RVT and SLVT at one corner of the kit, with the macros' views
handoff_libs = $(foreach vt,LVT RVT SLVT, \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach ram,2048x39 64x256 128x64,$(HANDOFF_LIB_DIR)/fakeram7_$(ram).lib)
handoff_kit_corner_ss = SS
handoff_kit_corner_tt = TT
handoff_kit_corner_ff = FF

$(HANDOFF_DIR)/dcmp.lef $(HANDOFF_DIR)/dcmp.v &: $(HANDOFF_DB) flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SCRATCH=$(HANDOFF_WORK) HANDOFF_LEF=$(HANDOFF_DIR)/dcmp.lef \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/dcmp.v \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_DIR)/dcmp_%.lib $(HANDOFF_DIR)/dcmp_%.spef: $(HANDOFF_DB) $(HANDOFF_WORK)/views.sdc flow/handoff/corner_views.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_CORNER=$* \
	  HANDOFF_LIBS="$(strip $(call handoff_libs,$(handoff_kit_corner_$*)))" HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_OUT=$(HANDOFF_DIR) \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff/corner_views.tcl \
	  > $(HANDOFF_WORK)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1; }

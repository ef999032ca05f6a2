# HAND-OFF SESSIONS
# The router writes the abstract and the netlist in one session on the final database, and the
# parasitics and timing view of each corner in a session of its own, with only that corner's
# libraries loaded. The Makefile's hand-off section copies the rest.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_EXE ?= $(shell command -v laypnr)
HANDOFF_THREADS ?= 4
HANDOFF_DB = $(LAYOUT_ECO_RESULTS)/6_final.odb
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

# HAND-OFF CHECK SESSIONS
# The routed block's own timing at the ports, from the final database with the hand-off's
# parasitics and only that corner's libraries.
$(HANDOFF_WORK)/block_%.txt: $(HANDOFF_DB) $(HANDOFF_DIR)/dcmp_%.spef $(HANDOFF_WORK)/views.sdc flow/handoff/block_timing.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/dcmp_$*.spef \
	  HANDOFF_LIBS="$(strip $(call handoff_libs,$(handoff_kit_corner_$*)))" HANDOFF_BLOCK_TIMING=$@.new \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff/block_timing.tcl \
	  > $(HANDOFF_WORK)/block_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/block_$*.log; exit 1; }
	mv $@.new $@

# The views read as a top reads them, in an open-tool session of their own for each corner:
# $(1) views folder, $(2) corner, $(3) output file.
HANDOFF_TOP_EXE ?= $(shell command -v openroad)
handoff_top_read = HANDOFF_VIEWS=$(1) HANDOFF_CORNER=$(2) HANDOFF_SCRATCH=$(dir $(3))top_scratch \
  HANDOFF_TECH_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  HANDOFF_SITE=asap7sc7p5t HANDOFF_TRACKS=$(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl HANDOFF_TOP_OUT=$(3).new \
  $(HANDOFF_TOP_EXE) -no_init -no_splash -exit scripts/handoff/top_read.tcl > $(3:.txt=.log) 2>&1 \
  || { tail -20 $(3:.txt=.log); exit 1; }; mv $(3).new $(3)

$(HANDOFF_WORK)/top_%.txt: $(HANDOFF_DIR)/manifest.txt scripts/handoff/top_read.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_top_read,$(HANDOFF_DIR),$*,$@)

# A bad copy for the check: the fast view written without the parasitics.
HANDOFF_BAD ?= $(HANDOFF_WORK)/check_bad
$(HANDOFF_BAD)/views/dcmp_ff.lib: $(HANDOFF_DB) $(HANDOFF_WORK)/views.sdc scripts/handoff/view_without_parasitics.tcl
	@mkdir -p $(@D)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_CORNER=ff \
	  HANDOFF_LIBS="$(strip $(call handoff_libs,FF))" HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit -no_init scripts/handoff/view_without_parasitics.tcl \
	  > $(HANDOFF_BAD)/views_ff.log 2>&1 || { tail -20 $(HANDOFF_BAD)/views_ff.log; exit 1; }

# HAND-OFF SESSIONS
# The router writes the abstract and the netlist in one session on the final database, and the
# parasitics and timing view of each corner in a session of its own, with only that corner's
# libraries loaded. The Makefile's hand-off section copies the rest.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_EXE ?= $(shell command -v laypnr)
HANDOFF_THREADS ?= 4
# The database handed over: the release's final one, or a metal-only ECO's variant given on the
# command line. Every session of the hand-off and its check reads it, and the manifest names it.
HANDOFF_DB ?= $(LAYOUT_ECO_RESULTS)/6_final.odb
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

$(HANDOFF_DIR)/dcmp_%.lib $(HANDOFF_DIR)/dcmp_%.spef $(HANDOFF_WORK)/full_arcs_%.txt: $(HANDOFF_DB) $(HANDOFF_WORK)/views.sdc \
  flow/handoff/corner_views.tcl flow/handoff/full_arcs.tcl $(CELLS_DIR)/approved.txt
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_CORNER=$* \
	  HANDOFF_LIBS="$(strip $(call handoff_libs,$(handoff_kit_corner_$*)))" HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_RAW=$(HANDOFF_WORK)/views_raw HANDOFF_APPROVED=$(CELLS_DIR)/approved.txt \
	  HANDOFF_FULL_ARCS=$(HANDOFF_WORK)/full_arcs_$*.txt \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff/corner_views.tcl \
	  > $(HANDOFF_WORK)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1; }

# The database's DEF, for the sign-off readings and the spare table
$(HANDOFF_WORK)/dcmp.def: $(HANDOFF_DB) flow/write_def.tcl
	@mkdir -p $(HANDOFF_WORK)
	LAYOUT_DB=$(abspath $(HANDOFF_DB)) LAYOUT_DEF=$(abspath $@) \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit -no_init flow/write_def.tcl > $(HANDOFF_WORK)/def.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/def.log; exit 1; }

# HAND-OFF CHECK SESSIONS
# The routed block's own timing at the ports, from the database with parasitics that the session
# extracts itself and only that corner's libraries, at the check's operating point and at the
# ends of the view's table axes.
$(HANDOFF_WORK)/block_%.txt: $(HANDOFF_DB) $(HANDOFF_DIR)/dcmp_%.lib $(HANDOFF_WORK)/operating_%.txt $(HANDOFF_WORK)/views.sdc \
  flow/handoff/block_timing.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_OPERATING=$(HANDOFF_WORK)/operating_$*.txt HANDOFF_VIEW=$(HANDOFF_DIR)/dcmp_$*.lib \
	  HANDOFF_BLOCK_SPEF=$(HANDOFF_WORK)/block_$*.spef \
	  HANDOFF_LIBS="$(strip $(call handoff_libs,$(handoff_kit_corner_$*)))" HANDOFF_BLOCK_TIMING=$@.new \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff/block_timing.tcl \
	  > $(HANDOFF_WORK)/block_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/block_$*.log; exit 1; }
	rm -f $(HANDOFF_WORK)/block_$*.spef
	mv $@.new $@

# The check's operating point at each corner: the transition that the hand-off constraints'
# driving cell gives into their port load, from the kit's library of the corner
$(HANDOFF_WORK)/operating_%.txt: $(HANDOFF_DIR)/dcmp_%.sdc scripts/handoff/operating_point.py
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff/operating_point.py --sdc $< --out $@ $(call handoff_libs,$(handoff_kit_corner_$*))

# ISOLATED READINGS
# Each reading of the hand-off runs in a copy of the files it needs, in namespaces in which
# /opt/signoff, the project and its build are empty (scripts/handoff/isolated.sh).
HANDOFF_HIDDEN ?= $(realpath $(CURDIR) $(BUILD))
HANDOFF_TOP_EXE ?= $(shell command -v openroad)
HANDOFF_STA_EXE ?= $(shell command -v sta)
handoff_sdc = dcmp_$(if $(filter shift,$(1)),shift_)$(2).sdc

# The views read as a top reads them, in an open-tool session of its own for each corner:
# $(1) views folder, $(2) corner, $(3) output file.
handoff_top_read = HANDOFF_HIDDEN="$(HANDOFF_HIDDEN)" HANDOFF_CORNER=$(2) \
  HANDOFF_TECH_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  HANDOFF_SITE=asap7sc7p5t HANDOFF_TRACKS=$(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
  scripts/handoff/isolated.sh $(3:.txt=) $(1)/dcmp.lef $(1)/dcmp_$(2).lib $(1)/$(call handoff_sdc,func,$(2)) \
  $(HANDOFF_WORK)/operating_$(2).txt scripts/handoff/top_read.tcl scripts/handoff/isolation.tcl \
  -- $(HANDOFF_TOP_EXE) -no_init -no_splash -exit top_read.tcl > $(3:.txt=.log) 2>&1 \
  || { tail -20 $(3:.txt=.log); exit 1; }; mv $(3:.txt=)/reading.txt $(3); rm -rf $(3:.txt=)

$(HANDOFF_WORK)/top_%.txt: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_WORK)/operating_%.txt scripts/handoff/top_read.tcl \
  scripts/handoff/isolation.tcl scripts/handoff/isolated.sh
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_top_read,$(HANDOFF_DIR),$*,$@)

# The netlist, parasitics and constraints as an integrator's timer reads them, one mode at one
# corner: $(1) views folder, $(2) mode, $(3) corner, $(4) scratch folder, with its log beside it.
handoff_isolated_read = HANDOFF_HIDDEN="$(HANDOFF_HIDDEN)" HANDOFF_CORNER=$(3) HANDOFF_SDC=$(call handoff_sdc,$(2),$(3)) \
  HANDOFF_LIBS="$(strip $(call handoff_libs,$(handoff_kit_corner_$(3))))" \
  scripts/handoff/isolated.sh $(4) $(1)/dcmp.v $(1)/dcmp_$(3).spef $(1)/$(call handoff_sdc,$(2),$(3)) \
  scripts/handoff/block_read.tcl scripts/handoff/isolation.tcl scripts/handoff/port_slacks.tcl \
  -- $(HANDOFF_STA_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) block_read.tcl > $(4).log 2>&1

$(HANDOFF_WORK)/isolated_%.txt $(HANDOFF_WORK)/isolated_%.read.sdc: $(HANDOFF_DIR)/manifest.txt scripts/handoff/block_read.tcl \
  scripts/handoff/isolation.tcl scripts/handoff/port_slacks.tcl scripts/handoff/isolated.sh
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_isolated_read,$(HANDOFF_DIR),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(HANDOFF_WORK)/isolated_$*) \
	  || { tail -20 $(HANDOFF_WORK)/isolated_$*.log; exit 1; }
	mv $(HANDOFF_WORK)/isolated_$*/reading.sdc $(HANDOFF_WORK)/isolated_$*.read.sdc
	mv $(HANDOFF_WORK)/isolated_$*/reading.txt $(HANDOFF_WORK)/isolated_$*.txt
	rm -rf $(HANDOFF_WORK)/isolated_$*

# The same session without the namespaces, which must stop before it reads anything: $(1) folder
handoff_exposed_read = ( rm -rf $(1) && mkdir -p $(1) && cp scripts/handoff/block_read.tcl scripts/handoff/isolation.tcl $(1)/ \
  && cd $(1) && HANDOFF_HIDDEN="$(HANDOFF_HIDDEN)" $(HANDOFF_STA_EXE) -no_init -no_splash -exit block_read.tcl )

# SIGN-OFF READINGS
# The sign-off constraints of each mode as sign-off's own timer reads them at each corner: the
# final DEF with only that corner's libraries, the hand-off's parasitics, then the constraints,
# which read the helper. The helper's mean clock arrival resolves the hand-off's budgets.
HANDOFF_READ_EXE ?= $(shell command -v openroad)
handoff_signoff_read = HANDOFF_LEFS="$(LAYOUT_LEFS)" HANDOFF_LIBS="$(strip $(call handoff_libs,$(handoff_kit_corner_$(2))))" \
  HANDOFF_DEF=$(HANDOFF_WORK)/dcmp.def HANDOFF_SPEF=$(HANDOFF_DIR)/dcmp_$(2).spef HANDOFF_SDC=$(HANDOFF_WORK)/signoff_$(1).sdc \
  HANDOFF_READING=$(HANDOFF_WORK)/signoff_$(1)_$(2).txt HANDOFF_READING_SDC=$(HANDOFF_WORK)/signoff_$(1)_$(2).read.sdc \
  HANDOFF_PORT_SLACKS=scripts/handoff/port_slacks.tcl \
  $(HANDOFF_READ_EXE) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/handoff/signoff_reading.tcl \
  > $(HANDOFF_WORK)/signoff_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/signoff_$(1)_$(2).log; exit 1; }

$(HANDOFF_WORK)/signoff_func_%.txt $(HANDOFF_WORK)/signoff_func_%.read.sdc: $(HANDOFF_WORK)/dcmp.def $(HANDOFF_DIR)/dcmp_%.spef \
  $(HANDOFF_WORK)/signoff_func.sdc flow/handoff/signoff_reading.tcl scripts/handoff/port_slacks.tcl
	$(call handoff_signoff_read,func,$*)

$(HANDOFF_WORK)/signoff_shift_%.txt $(HANDOFF_WORK)/signoff_shift_%.read.sdc: $(HANDOFF_WORK)/dcmp.def $(HANDOFF_DIR)/dcmp_%.spef \
  $(HANDOFF_WORK)/signoff_shift.sdc flow/handoff/signoff_reading.tcl scripts/handoff/port_slacks.tcl
	$(call handoff_signoff_read,shift,$*)

# A bad copy for the check: the fast view written without the parasitics.
HANDOFF_BAD ?= $(HANDOFF_WORK)/check_bad
$(HANDOFF_BAD)/views/dcmp_ff.lib: $(HANDOFF_DB) $(HANDOFF_WORK)/views.sdc scripts/handoff/view_without_parasitics.tcl
	@mkdir -p $(@D)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_CORNER=ff \
	  HANDOFF_LIBS="$(strip $(call handoff_libs,FF))" HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_EXE) -threads $(HANDOFF_THREADS) -exit -no_init scripts/handoff/view_without_parasitics.tcl \
	  > $(HANDOFF_BAD)/views_ff.log 2>&1 || { tail -20 $(HANDOFF_BAD)/views_ff.log; exit 1; }

# LAYOUT
# Runs the flow's stages with the router as OPENROAD_EXE on the synthesized netlist. A stage
# reruns when the content of its inputs or settings changed, not their dates.
LAYOUT_WORK ?= build/flow
LAYOUT_NETLIST ?= build/synth/dcmp.v
LAYOUT_SDC ?= constraints/dcmp_flow.sdc
LAYOUT_DONT_USE ?= build/cells/dont_use.txt
LAYOUT_PIN_ORDER ?= flow/south_pin_order.txt
LAYOUT_CORES ?= 8
LAYOUT_EXE ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow

LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/dcmp/base
LAYOUT_ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/dcmp/eco
LAYOUT_STAMPS = $(LAYOUT_WORK)/stamps
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/asap7

# The platform sets its own DONT_USE_CELLS, so the approved list goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin with the same output. Flops and clock gates stay LVT,
# so repair may not swap them to RVT.
LAYOUT_DONT_USE_EXTRA = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
  SDF*_ASAP7_75t_R DFF*_ASAP7_75t_R ICG*_ASAP7_75t_R
LAYOUT_DONT_USE_CELLS = $(shell cat $(LAYOUT_DONT_USE)) $(LAYOUT_DONT_USE_EXTRA)

# The flow's wire values, with the router's estimates following the extraction rules.
LAYOUT_PARASITICS = tools/layout_parasitics.tcl

LAYOUT_CPUS ?= 0-$(shell echo $$(($(LAYOUT_CORES) - 1)))
LAYOUT_MAKE = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  LAYOUT_FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
  SOUTH_PIN_ORDER=$(abspath $(LAYOUT_PIN_ORDER)) \
  LAYER_PARASITICS_FILE=$(abspath $(LAYOUT_PARASITICS)) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)"

# INPUT STAMPS
# $(1) stage, $(2) input files, $(3) settings, $(4) sections of flow/config.mk (its headings in
# capitals) that the stage reads; the libraries count for every stage. Each make writes its own
# scratch copy, so that two makes in one build folder cannot renew a stamp whose content is the
# same.
define layout_stamp
$(LAYOUT_STAMPS)/$(1).inputs: layout-always $(2) flow/config.mk
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; \
	  awk '/^# [A-Z ]+$$$$/ { section = substr($$$$0, 3) } section ~ /^(LIBRARIES|$(4))$$$$/' flow/config.mk; } > $$@.$$$$$$$$; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

.PHONY: layout-always
layout-always:

# The chain check that ends each stage which changes the netlist.
LAYOUT_SCAN_CHECK = flow/scan_check.tcl scripts/scan/trace_chains.py

$(eval $(call layout_stamp,synth,$(LAYOUT_NETLIST) $(LAYOUT_SDC),$(LAYOUT_EXE),LIBRARIES))
$(eval $(call layout_stamp,floorplan,$(LAYOUT_PARASITICS) flow/wire_rc.tcl flow/floorplan_prepare.tcl flow/dont_use.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl $(LAYOUT_PIN_ORDER) $(LAYOUT_DONT_USE),$(LAYOUT_DONT_USE_EXTRA),FLOORPLAN|REPAIR))
$(eval $(call layout_stamp,place,flow/scan_stitch.tcl flow/scan_domains.tcl flow/spare_insert.tcl flow/spare_plan.txt flow/spare_padding.tcl flow/place_repair.tcl $(LAYOUT_SCAN_CHECK) $(LAYOUT_DONT_USE),$(LAYOUT_DONT_USE_EXTRA),PLACEMENT|REPAIR|GLOBAL ROUTE))
$(eval $(call layout_stamp,cts,flow/clock_prepare.tcl flow/clock_finish.tcl flow/port_hold.tcl \
  flow/scan_restitch.tcl flow/scan_domains.tcl $(LAYOUT_SCAN_CHECK) $(LAYOUT_SDC),,CLOCK TREE|REPAIR))
$(eval $(call layout_stamp,grt,flow/global_route_finish.tcl $(LAYOUT_SCAN_CHECK),,GLOBAL ROUTE|REPAIR))
$(eval $(call layout_stamp,route,flow/fill_prepare.tcl flow/spare_padding.tcl,,DETAILED ROUTE))
$(eval $(call layout_stamp,final,flow/final_prepare.tcl flow/layer_rc.tcl $(LAYOUT_SCAN_CHECK),,FINISHING))
# The router's hold repair also pads ends that meet the margin unless told not to: on the ECO
# stage's first run it put in 1,856 buffers for 20 ends, against 24.
LAYOUT_ECO_HOLD_ARGS = -hold_missed_only
$(eval $(call layout_stamp,eco,flow/eco.tcl flow/spare_padding.tcl flow/port_hold.tcl flow/final_prepare.tcl flow/layer_rc.tcl \
  $(LAYOUT_SCAN_CHECK) $(LAYOUT_SDC),$(LAYOUT_ECO_HOLD_ARGS),REPAIR|DETAILED ROUTE|FINISHING))

# STAGES
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_STAMPS)/synth.inputs
	$(LAYOUT_MAKE) do-yosys do-1_synth

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_STAMPS)/floorplan.inputs
	$(LAYOUT_MAKE) do-floorplan

# Placement ends with a setup repair of the project's own (hold waits for the clock tree);
# its database becomes 3_place.odb.
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_STAMPS)/place.inputs
	$(LAYOUT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/place_repair.tcl) RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb $@

# The spare cells as inserted, for the spare check
$(LAYOUT_WORK)/spares_inserted.txt: $(LAYOUT_RESULTS)/3_place.odb
	cp $(LAYOUT_RESULTS)/spares_inserted.txt $@

# The placed DEF and netlist are for the open tools, which cannot read the database.
$(LAYOUT_WORK)/dcmp_placed.def $(LAYOUT_WORK)/dcmp_placed.v &: $(LAYOUT_RESULTS)/3_place.odb flow/write_def.tcl
	LAYOUT_DB=$(abspath $<) LAYOUT_DEF=$(abspath $(LAYOUT_WORK)/dcmp_placed.def) \
	  LAYOUT_VERILOG=$(abspath $(LAYOUT_WORK)/dcmp_placed.v) TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
	  $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_STAMPS)/cts.inputs
	$(LAYOUT_MAKE) do-cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_STAMPS)/grt.inputs
	$(LAYOUT_MAKE) do-5_1_grt

# Detailed routing, then fill cells in every free site.
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_STAMPS)/route.inputs
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LAYOUT_WORK)/dcmp_routed.def: $(LAYOUT_RESULTS)/5_route.odb flow/write_def.tcl
	LAYOUT_DB=$(abspath $<) LAYOUT_DEF=$(abspath $@) $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

# The final database with its report, then the GDS merged from the cells' layouts.
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_STAMPS)/final.inputs
	$(LAYOUT_MAKE) do-finish
	$(LAYOUT_MAKE) do-gds
	cp $(LAYOUT_RESULTS)/6_1_merged.gds $(LAYOUT_RESULTS)/6_final.gds

# The ECO stage repairs the routed design on extracted wires, as its own flow variant, and
# the final report and GDS are made again from its database.
$(LAYOUT_ECO_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_STAMPS)/eco.inputs
	$(LAYOUT_MAKE) FLOW_VARIANT=eco LAYOUT_ECO_DB=$(abspath $<) LAYOUT_ECO_HOLD_ARGS="$(LAYOUT_ECO_HOLD_ARGS)" run \
	  RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco
	$(LAYOUT_MAKE) FLOW_VARIANT=eco do-6_report do-gds

$(LAYOUT_WORK)/dcmp_final.def: $(LAYOUT_ECO_RESULTS)/6_final.odb flow/write_def.tcl
	LAYOUT_DB=$(abspath $<) LAYOUT_DEF=$(abspath $@) $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

$(LAYOUT_WORK)/dcmp_final.gds: $(LAYOUT_ECO_RESULTS)/6_final.odb
	cp $(LAYOUT_ECO_RESULTS)/6_final.gds $@

.PHONY: floorplan place cts grt route eco final
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_WORK)/dcmp_placed.def $(LAYOUT_WORK)/spares_inserted.txt
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_WORK)/dcmp_routed.def
eco: $(LAYOUT_ECO_RESULTS)/6_final.odb
final: $(LAYOUT_WORK)/dcmp_final.def $(LAYOUT_WORK)/dcmp_final.gds

# CHECKS AND PICTURE
LAYOUT_LEFS = $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,2048x39 64x256 128x64,$(LAYOUT_PLATFORM)/lef/fakeram7_$(ram).lef)

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: $(LAYOUT_WORK)/dcmp_placed.def
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< LAYOUT_CONFIG=flow/config.mk \
	  LAYOUT_PIN_ORDER=$(LAYOUT_PIN_ORDER) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail a placed design with one mirrored bank unmirrored and two stream pins swapped.
LAYOUT_BAD = $(LAYOUT_WORK)/check_bad
floorplan-check-bad: $(LAYOUT_WORK)/dcmp_placed.def
	@mkdir -p $(LAYOUT_BAD)
	sed -e '0,/\( fakeram7_2048x39 .*\) FN ;/s//\1 N ;/' $< > $(LAYOUT_BAD)/placed.def
	awk '!/^#/ && ++n == 1 { held = $$0; next } !/^#/ && n == 2 { print; print held; next } { print }' \
	  $(LAYOUT_PIN_ORDER) > $(LAYOUT_BAD)/south_pin_order.txt
	! LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_BAD)/placed.def LAYOUT_CONFIG=flow/config.mk \
	  LAYOUT_PIN_ORDER=$(LAYOUT_BAD)/south_pin_order.txt \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_BAD)/check.txt 2>&1
	grep -q "^FAIL bank_pair: [^ ]* R0, " $(LAYOUT_BAD)/check.txt
	grep -q "^FAIL south_order: .* first difference at position 0" $(LAYOUT_BAD)/check.txt
	@echo "floorplan-check-bad: the check failed the bad layout as expected"

# The chain check must fail a placed database in which one flop is left out of its chain.
.PHONY: scan-chain-check-bad
scan-chain-check-bad: $(LAYOUT_RESULTS)/3_place.odb
	! $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/scan/chain_check_bad.tcl) \
	  RUN_LOG_NAME_STEM=scan_chain_check_bad > $(LAYOUT_WORK)/scan_chain_check_bad.log 2>&1
	grep -q "FLW-0960\] scan chains after bad_database" $(LAYOUT_WORK)/scan_chain_check_bad.log
	grep -q "^FAIL 1 scan flops are on no chain" $(LAYOUT_WORK)/reports/asap7/dcmp/base/scan_chains_bad_database.txt
	@echo "scan-chain-check-bad: the check failed the bad database as expected"

# PIN ORDER
flow/south_pin_order.txt: rtl/dcmp.v scripts/south_pin_order.py
	python3 scripts/south_pin_order.py rtl/dcmp.v $@

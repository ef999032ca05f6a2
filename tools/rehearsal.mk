# METAL-ONLY ECO REHEARSAL
# The router's run of flow/metal_eco.tcl on a copy of the release's final database, as a flow
# variant of its own that only reads its start. The final report and GDS follow as the flow
# makes them.
LAYOUT_REHEARSAL_START ?= $(LAYOUT_ECO_RESULTS)/6_final.odb
LAYOUT_REHEARSAL_RESULTS = $(LAYOUT_WORK)/results/asap7/dcmp/rehearsal
LAYOUT_SPARE_RECORD = $(LAYOUT_WORK)/spares_inserted.txt

$(eval $(call layout_stamp,rehearsal,flow/metal_eco.tcl flow/port_hold.tcl flow/final_prepare.tcl flow/layer_rc.tcl \
  $(LAYOUT_SCAN_CHECK) $(LAYOUT_SDC) $(LAYOUT_SPARE_RECORD),$(LAYOUT_REHEARSAL_START),REPAIR|DETAILED ROUTE|FINISHING))

$(LAYOUT_REHEARSAL_RESULTS)/6_final.odb: $(LAYOUT_REHEARSAL_START) $(LAYOUT_STAMPS)/rehearsal.inputs
	$(LAYOUT_MAKE) FLOW_VARIANT=rehearsal LAYOUT_METAL_ECO_START=$(abspath $<) \
	  LAYOUT_SPARE_RECORD=$(abspath $(LAYOUT_SPARE_RECORD)) run \
	  RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=8_rehearsal
	$(LAYOUT_MAKE) FLOW_VARIANT=rehearsal do-6_report do-gds

$(LAYOUT_WORK)/dcmp_rehearsal.def: $(LAYOUT_REHEARSAL_RESULTS)/6_final.odb flow/write_def.tcl
	LAYOUT_DB=$(abspath $<) LAYOUT_DEF=$(abspath $@) taskset -c $(LAYOUT_CPUS) $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl

$(LAYOUT_WORK)/dcmp_rehearsal.gds: $(LAYOUT_REHEARSAL_RESULTS)/6_final.odb
	cp $(LAYOUT_REHEARSAL_RESULTS)/6_final.gds $@

.PHONY: rehearsal
rehearsal: $(LAYOUT_WORK)/dcmp_rehearsal.def $(LAYOUT_WORK)/dcmp_rehearsal.gds

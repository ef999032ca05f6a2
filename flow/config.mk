export DESIGN_NAME = dcmp
export DESIGN_NICKNAME = dcmp
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))

# LIBRARIES
# LVT first: flops and clock buffers take the first threshold named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# FLOORPLAN
# Core of 336.96 x 259.2 um (1.3:1) inside a 2.16 um margin: a whole number of sites, rows
# and M3 to M9 track pitches, with its top on the macros' 2.16 um grid.
export DIE_AREA = 0 0 341.28 263.52
export CORE_AREA = 2.16 2.16 339.12 261.36
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_prepare.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export SOUTH_PIN_ORDER ?= $(FLOW_DIR)/south_pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# REPAIR
# Setup at placement; setup and hold at both corners after the tree and at global route. The
# hold margin covers the gap between estimated and extracted wires on the short scan paths,
# which make up most hold ends.
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
# Repair aims 50 ps past the clock from the tree on (the floorplan's repair stays at zero). Met at
# zero, the copier's planner came out of the tree with its launch clock 50 ps late against its
# capture clock and a path 40 ps longer than before.
export SETUP_SLACK_MARGIN = 50

# CLOCK TREE
# Separate LVT buffer trees for clk_core and clk_lite, balanced to each other. The skew bound
# keeps port registers near the mean arrival, and the slew aim at the slow corner keeps the
# typical corner's clock slew under the specification's 60 ps.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_skew 25 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl

# GLOBAL ROUTE
# Signals on M2 to M7 (M1 holds only the cells' pins), M8 and M9 for the supply alone. Clock
# trunks stay on M4 and above, as their estimate assumed.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_finish.tcl

# DETAILED ROUTE
# The sites beside the spare cells are freed for fill, which carries the n-well to the taps.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/fill_prepare.tcl

# FINISHING
# The SRAMs have no layout in the kit: they stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram7_.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl

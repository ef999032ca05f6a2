FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
# --record for the run whose figures go into runs/signoff.csv
SIGNOFF_FLAGS ?=
export FLOW_HOME

BUILD := build
CELLS_DIR := $(BUILD)/cells
RTL_SOURCES := $(sort $(wildcard rtl/*.v))
PARSER_LANES ?=
CONFIG := signoff/dcmp.toml

# build/ is normally a link made by hand; a fresh checkout gets a plain folder
$(shell [ -e $(BUILD) ] || [ -L $(BUILD) ] || mkdir $(BUILD))

LAYOUT_FINAL := dcmp_final

# The layout's settings read the cell list when make starts, so each stage is a make of its own.
all:
	$(MAKE) synth
	$(MAKE) final

include tools/tools.mk
-include tools/layout.mk
-include tools/eco_functional.mk
-include tools/rehearsal.mk
-include tools/handoff.mk

LAYOUT_WORK ?= $(BUILD)/flow
PLACED_DEF := $(LAYOUT_WORK)/dcmp_placed.def
PLACED_NETLIST := $(LAYOUT_WORK)/dcmp_placed.v

# CELL LIST
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt &: scripts/cells/derive_cell_list.py
	$(PYTHON) scripts/cells/derive_cell_list.py --out $(CELLS_DIR)

check-cells: $(CELLS_DIR)/approved.txt
	@test -n "$(NETLIST)" || { echo "usage: make check-cells NETLIST=netlist.v"; exit 1; }
	$(PYTHON) scripts/cells/check_netlist.py --approved $(CELLS_DIR)/approved.txt --report $(CELLS_DIR)/check.txt $(NETLIST)

# Each script must pass a clean input and fail each bad one with the expected message.
CHECK_SCRIPTS_DIR := $(BUILD)/check-scripts

check-scripts: $(CELLS_DIR)/approved.txt
	rm -rf $(CHECK_SCRIPTS_DIR)
	mkdir -p $(CHECK_SCRIPTS_DIR)/no_fast_corner
	$(PYTHON) scripts/cells/check_netlist.py --approved $(CELLS_DIR)/approved.txt tests/cases/cells_good.v
	! $(PYTHON) scripts/cells/check_netlist.py --approved $(CELLS_DIR)/approved.txt tests/cases/cells_ao211.v \
	    > $(CHECK_SCRIPTS_DIR)/ao211.txt
	grep -q "not approved: AO211x2_ASAP7_75t_R" $(CHECK_SCRIPTS_DIR)/ao211.txt
	! $(PYTHON) scripts/cells/check_netlist.py --approved $(CELLS_DIR)/approved.txt tests/cases/cells_slvt_share.v \
	    > $(CHECK_SCRIPTS_DIR)/slvt.txt
	grep -q "SLVT share 66.67% over 32%" $(CHECK_SCRIPTS_DIR)/slvt.txt
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/*.lib*; do \
	  case $$lib in *_AO_RVT_FF_*) ;; *) ln -s $$lib $(CHECK_SCRIPTS_DIR)/no_fast_corner/ ;; esac; \
	done
	! $(PYTHON) scripts/cells/derive_cell_list.py --lib-dir $(CHECK_SCRIPTS_DIR)/no_fast_corner \
	    --out $(CHECK_SCRIPTS_DIR)/cells 2> $(CHECK_SCRIPTS_DIR)/corner.txt
	grep -q "AO RVT: no FF corner" $(CHECK_SCRIPTS_DIR)/corner.txt
	@echo "check-scripts: 4 passed, 0 failed"

# SYNTHESIS
synth: $(SYNTH_DIR)/dcmp.v

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

# BENCH AND MODELS
bench:
	tb/run.sh

model:
	model/murphi/check.sh

# Steady-state rates of the README's rate cases, a measurement outside CI
rates:
	scripts/rates/run.sh

# PROJECT CHECKS
lint:
	scripts/lint.sh

fault:
	scripts/fault/run.sh

reset4:
	scripts/sim/reset4.sh

RESET_NETLIST ?= $(PLACED_NETLIST)
reset4-netlist: $(RESET_NETLIST)
	scripts/sim/reset4.sh --netlist $(RESET_NETLIST)

# The chains are stitched again after the clock tree, so the full run simulates the hand-off netlist.
SCAN_NETLIST ?= $(PLACED_NETLIST)
scan-sim: $(SCAN_NETLIST)
	scripts/scan/shift_sim.sh --netlist $(SCAN_NETLIST)

# MUTANTS
# MUTANT is an entry of tests/cases/mutants.json. mutant-bench passes when a bench run catches the
# mutant, mutant-equiv when the mutant is proved to change no output.
mutant-bench:
	scripts/mutants/run_bench.sh $(MUTANT)

mutant-equiv: $(CELLS_DIR)/approved.txt
	tools/mutant_equiv.sh $(MUTANT)

# Each project check must fail its bad input; these targets pass only when it does.
self-checks: check-scripts floorplan-check-bad spare-check-bad
	scripts/sim/reset4.sh --bad
	scripts/scan/shift_sim.sh --netlist $(PLACED_NETLIST) --bad
	! scripts/fault/run.sh --break-checker > $(BUILD)/fault_break.log 2>&1
	grep -q "FAIL" $(BUILD)/fault_break.log
	@echo "self-checks: every check failed its bad input"

# LAYOUT PICTURE
# Drawn from the final DEF once there is one, else from the placed DEF
LAYOUT_PICTURE_DEF = $(firstword $(wildcard $(LAYOUT_WORK)/$(LAYOUT_FINAL).def $(LAYOUT_WORK)/dcmp_final.def $(LAYOUT_WORK)/dcmp_routed.def) $(LAYOUT_WORK)/dcmp_placed.def)

layout-picture: runs/dcmp_layout.png runs/spare_sites.png

runs/dcmp_layout.png: $(LAYOUT_PICTURE_DEF) scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --lef $(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS)) --def $< --width 560 --out $@

# The same layout with the cells dimmed, so that the spare groups stand out
runs/spare_sites.png: $(LAYOUT_PICTURE_DEF) scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --lef $(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS)) --def $< --width 560 --dim --out $@

# HAND-OFF
# Views for the controller's top level from the final layout. The router's and the timers'
# sessions are in tools/handoff.mk; the GDS and pin order are copies.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_BAD ?= $(HANDOFF_WORK)/check_bad
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_FUNC_SDCS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dcmp_$(corner).sdc)
HANDOFF_SHIFT_SDCS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dcmp_shift_$(corner).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,dcmp.gds dcmp.lef dcmp.v dcmp_spares.txt south_pin_order.txt \
  $(foreach corner,$(HANDOFF_CORNERS),dcmp_$(corner).lib dcmp_$(corner).spef)) $(HANDOFF_FUNC_SDCS) $(HANDOFF_SHIFT_SDCS)

handoff: $(HANDOFF_DIR)/manifest.txt

# The GDS that the flow wrote beside the database handed over
HANDOFF_GDS ?= $(dir $(HANDOFF_DB))6_final.gds

$(HANDOFF_DIR)/dcmp.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The sign-off constraints of each mode, with the project's own sourced files inlined
$(HANDOFF_WORK)/signoff_func.sdc: constraints/dcmp_func.sdc constraints/dcmp_flow.sdc scripts/handoff/inline_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff/inline_sdc.tcl $< $@

$(HANDOFF_WORK)/signoff_shift.sdc: constraints/dcmp_shift.sdc scripts/handoff/inline_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff/inline_sdc.tcl $< $@

$(HANDOFF_WORK)/views.sdc: constraints/dcmp_func.sdc constraints/dcmp_flow.sdc scripts/handoff/inline_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff/inline_sdc.tcl $< $@ -views

# The hand-off's constraints stand alone: each corner's copy has the budgets resolved at the
# mean clock arrival that the sign-off helper gives at that corner.
$(HANDOFF_FUNC_SDCS): $(HANDOFF_DIR)/dcmp_%.sdc: $(HANDOFF_WORK)/signoff_func_%.txt $(HANDOFF_WORK)/signoff_func.sdc \
  scripts/handoff/standalone_sdc.tcl
	tclsh scripts/handoff/standalone_sdc.tcl $(HANDOFF_WORK)/signoff_func.sdc $< $@ \
	  "dcmp functional constraints at $(handoff_kit_corner_$*), written by make handoff from constraints/dcmp_func.sdc"

$(HANDOFF_SHIFT_SDCS): $(HANDOFF_DIR)/dcmp_shift_%.sdc: $(HANDOFF_WORK)/signoff_shift_%.txt $(HANDOFF_WORK)/signoff_shift.sdc \
  scripts/handoff/standalone_sdc.tcl
	tclsh scripts/handoff/standalone_sdc.tcl $(HANDOFF_WORK)/signoff_shift.sdc $< $@ \
	  "dcmp scan shift constraints at $(handoff_kit_corner_$*), written by make handoff from constraints/dcmp_shift.sdc"

$(HANDOFF_DIR)/south_pin_order.txt: flow/south_pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# The commit and each file that differs from it, renewed when either changes
handoff-always:

$(HANDOFF_WORK)/commit.txt: handoff-always
	@mkdir -p $(@D)
	@{ echo "commit $$(git rev-parse HEAD)"; \
	  git status --porcelain --untracked-files=no | awk '{ print "uncommitted", $$2 }'; } > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_WORK)/commit.txt $(HANDOFF_VIEWS)
	{ cat $<; echo "database $(HANDOFF_DB)"; echo "database_sha256 $$(sha256sum < $(HANDOFF_DB) | cut -d' ' -f1)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.new
	mv $@.new $@

# The check reads each corner's views as a top does, and the netlist, parasitics and constraints
# of each mode and corner as an integrator's timer does, each in a session that can reach neither
# the sign-off command's files nor the project. It compares every arc of the views at SS, TT and
# FF with the routed block's own timing, which a session of its own takes from the database named
# by HANDOFF_DB, and the constraints as read with the sign-off constraints as read. It must also
# fail a bad copy.
HANDOFF_READINGS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/top_$(corner).txt $(HANDOFF_WORK)/block_$(corner).txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/isolated_$(mode)_$(corner).txt $(HANDOFF_WORK)/signoff_$(mode)_$(corner).txt))
handoff_check = tclsh scripts/handoff/check_handoff.tcl $(1) rtl/dcmp.v flow/south_pin_order.txt $(2) $(HANDOFF_WORK) $(HANDOFF_DB)

# The operating point stays, so that the check can be run again by hand.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/operating_$(corner).txt)

handoff-check: handoff-check-views handoff-check-bad

# Its whole output, with the database and the scan chains, goes to check_output.txt, from which
# the integration notes' tables are made (make integration-figures).
handoff-check-views: handoff $(HANDOFF_READINGS)
	$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_WORK)) > $(HANDOFF_WORK)/check.txt || { cat $(HANDOFF_WORK)/check.txt; exit 1; }
	$(PYTHON) scripts/scan/trace_chains.py $(HANDOFF_DIR)/dcmp.v > $(HANDOFF_WORK)/scan_chains.txt
	{ sed -n 's/^\(database[^ ]*\) /FIGURE handoff \1 /p' $(HANDOFF_DIR)/manifest.txt; cat $(HANDOFF_WORK)/check.txt; \
	  sed 's/^/FIGURE scan /' $(HANDOFF_WORK)/scan_chains.txt; } > $(HANDOFF_WORK)/check_output.txt
	cat $(HANDOFF_WORK)/check_output.txt

# The integration notes' tables, from the check's output of the run that the notes describe
NOTES_CHECK ?= runs/52_handoff_check.txt
NOTES_RUN ?= run 52 hand-off

integration-figures: scripts/handoff/notes_figures.py
	$(PYTHON) scripts/handoff/notes_figures.py --check $(NOTES_CHECK) --run "$(NOTES_RUN)" --out doc/integration.rst

# The bad copy's LEF lacks the irq pin, its SS view is the view writer's own, with the tables
# that the step writes again left as the writer gives them and one arc named as written in full
# through a cell's output-to-output arc that no path of this layout takes, its fast view was
# written without the parasitics, both copies are placed exactly where asked, off the tracks, and
# its SS constraints are the sign-off constraints, which read the sign-off helper from outside the
# hand-off. The isolated session must refuse to run where the sign-off command's files can be read.
HANDOFF_BAD_READINGS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),isolated_$(mode)_$(corner).txt isolated_$(mode)_$(corner).read.sdc))

handoff-check-bad: handoff $(HANDOFF_READINGS) $(HANDOFF_BAD)/views/dcmp_ff.lib
	find $(HANDOFF_BAD)/views -type l -delete
	rm -rf $(HANDOFF_BAD)/isolated_* $(HANDOFF_BAD)/exposed
	ln -s $(addprefix $(abspath $(HANDOFF_DIR))/,$(filter-out dcmp.lef dcmp.v dcmp_ss.lib dcmp_ff.lib dcmp_ss.sdc,$(notdir $(HANDOFF_VIEWS))) manifest.txt) \
	  $(HANDOFF_BAD)/views/
	# scan_in[0] cut from its chain
	sed 's/\.\(A\|SI\)(scan_in\[0\])/.\1(1'"'"'b0)/' $(HANDOFF_DIR)/dcmp.v > $(HANDOFF_BAD)/views/dcmp.v
	awk '/^  PIN irq$$/ { skip = 1 } !skip { print } /^  END irq$$/ { skip = 0 }' $(HANDOFF_DIR)/dcmp.lef \
	  > $(HANDOFF_BAD)/views/dcmp.lef
	# the writer's own SS view, which also names an arc written in full that no path justifies
	sed '/^library (dcmp_ss) {$$/a\  /* full arc: input m_axis_tready clk_core setup rise (through) */' \
	  $(HANDOFF_WORK)/views_raw/dcmp_ss.lib > $(HANDOFF_BAD)/views/dcmp_ss.lib
	cp $(HANDOFF_WORK)/signoff_func.sdc $(HANDOFF_BAD)/views/dcmp_ss.sdc
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_PLACE_EXACT=1 $(call handoff_top_read,$(HANDOFF_BAD)/views,$(corner),$(HANDOFF_BAD)/top_$(corner).txt);)
	! $(call handoff_isolated_read,$(HANDOFF_BAD)/views,func,ss,$(HANDOFF_BAD)/isolated_func_ss)
	grep -q 'couldn.t read file "/opt/signoff/sdc.tcl"' $(HANDOFF_BAD)/isolated_func_ss.log
	rm -rf $(HANDOFF_BAD)/isolated_func_ss
	ln -s $(addprefix $(abspath $(HANDOFF_WORK))/,$(filter-out isolated_func_ss.%,$(HANDOFF_BAD_READINGS))) $(HANDOFF_BAD)/
	! $(call handoff_exposed_read,$(HANDOFF_BAD)/exposed) > $(HANDOFF_BAD)/exposed.log 2>&1
	grep -q "^isolation: not isolated, /opt/signoff/sdc.tcl can be read$$" $(HANDOFF_BAD)/exposed.log
	! $(call handoff_check,$(HANDOFF_BAD)/views,$(HANDOFF_BAD)) > $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL lef_pins: missing from the LEF: irq$$" $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL liberty_pins/ss: not in the LEF: irq$$" $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL top_tracks/ff: [0-9]* pins off the tracks" $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL arcs/ff/u_west: .*, 4 missing: irq/.*, [0-9]* differ by more than 2.0 ps" $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL latency/ff/clk_core/max: view" $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL arcs/ss/u_west: .*, [0-9]* differ by more than 2.0 ps, worst -[0-9.]* ps at " $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL full_arcs/ss: not written in full: none; written in full without such a path: m_axis_tready/clk_core/setup/rise$$" $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL sdc_alone/dcmp_ss.sdc: line [0-9]* is no plain constraint: source /opt/signoff/sdc.tcl$$" $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL sdc_read/func/ss: no isolated reading" $(HANDOFF_BAD)/check.txt
	grep -q "^FAIL netlist_scan: no scan flop on {scan_in\[0\]}$$" $(HANDOFF_BAD)/check.txt
	@grep "^FAIL" $(HANDOFF_BAD)/check.txt
	@echo "handoff-check: the check failed the bad copy as expected"

# A METAL-ONLY ECO'S HAND-OFF
# The hand-off and its check on the rehearsal's database, in folders of their own
HANDOFF_REHEARSAL_DIR := $(BUILD)/handoff_rehearsal

handoff-check-rehearsal: $(LAYOUT_WORK)/dcmp_rehearsal.def
	$(MAKE) handoff-check-views HANDOFF_DB=$(LAYOUT_REHEARSAL_RESULTS)/6_final.odb \
	  HANDOFF_DIR=$(HANDOFF_REHEARSAL_DIR) HANDOFF_WORK=$(HANDOFF_REHEARSAL_DIR)_work

# HAND-OFF AGAINST AN EARLIER COMMIT
# A change to the view step must leave the netlist, the abstract and the parasitics as they
# were. An earlier commit's own rules build them again from this clone's layout
# (scripts/handoff/baseline.sh), with the writer's views, and the checksums must match. The GDS is
# compared layer by layer with another build's (GDS_REFERENCE), since a GDS written again
# differs in its bytes.
HANDOFF_BASELINE_COMMIT ?= df94f79
HANDOFF_BASELINE := $(BUILD)/handoff_baseline
HANDOFF_SAME := dcmp.v dcmp.lef $(foreach corner,$(HANDOFF_CORNERS),dcmp_$(corner).spef)
HANDOFF_LIBS_SAME := $(foreach corner,$(HANDOFF_CORNERS),dcmp_$(corner).lib)

handoff-same: handoff
	scripts/handoff/baseline.sh $(HANDOFF_BASELINE_COMMIT) $(HANDOFF_BASELINE) $(abspath $(LAYOUT_WORK)) \
	  $(abspath $(CELLS_DIR)) $(abspath $(SYNTH_DIR))
	scripts/handoff/same_files.sh $(HANDOFF_BASELINE)/handoff $(HANDOFF_DIR) $(HANDOFF_SAME)
	scripts/handoff/same_files.sh $(HANDOFF_BASELINE)/handoff $(HANDOFF_WORK)/views_raw $(HANDOFF_LIBS_SAME)
	! scripts/handoff/same_files.sh $(HANDOFF_BASELINE)/handoff $(HANDOFF_DIR) $(HANDOFF_LIBS_SAME) > $(HANDOFF_BASELINE)/libs.txt
	sed 's/^/views as handed over: /' $(HANDOFF_BASELINE)/libs.txt

# The comparison must fail a folder in which one file is another's copy.
handoff-same-bad: handoff-same
	rm -rf $(HANDOFF_BASELINE)/bad && mkdir -p $(HANDOFF_BASELINE)/bad
	cp $(HANDOFF_DIR)/dcmp.v $(HANDOFF_BASELINE)/bad/dcmp.v
	cp $(HANDOFF_DIR)/dcmp.v $(HANDOFF_BASELINE)/bad/dcmp.lef
	! scripts/handoff/same_files.sh $(HANDOFF_BASELINE)/handoff $(HANDOFF_BASELINE)/bad dcmp.v dcmp.lef > $(HANDOFF_BASELINE)/bad/check.txt
	grep -q "^DIFFERENT dcmp.lef " $(HANDOFF_BASELINE)/bad/check.txt
	@echo "handoff-same-bad: the comparison failed the changed abstract as expected"

GDS_REFERENCE ?=
GDS_SAME := $(BUILD)/gds_same
gds_same = $(PYTHON) scripts/eco/changed_layers.py --same --before $(GDS_REFERENCE) --after $(HANDOFF_DIR)/dcmp.gds \
  --lyp $(LAYOUT_PLATFORM)/KLayout/asap7.lyp --lyt $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --threads $(LAYOUT_CORES)

gds-same: $(HANDOFF_DIR)/dcmp.gds scripts/eco/changed_layers.py
	@test -n "$(GDS_REFERENCE)" || { echo "usage: make gds-same GDS_REFERENCE=other_build.gds"; exit 1; }
	@mkdir -p $(GDS_SAME)
	$(gds_same) --report $(GDS_SAME)/layers.txt

# The comparison must fail the hand-off's GDS with one square added on the active layer.
gds-same-bad: $(HANDOFF_DIR)/dcmp.gds scripts/eco/changed_layers.py
	@test -n "$(GDS_REFERENCE)" || { echo "usage: make gds-same-bad GDS_REFERENCE=other_build.gds"; exit 1; }
	@mkdir -p $(GDS_SAME)
	! $(gds_same) --plant 11/0 --report $(GDS_SAME)/bad.txt > $(GDS_SAME)/bad.log
	grep -q "^FAIL layers differ: 11/0 Active drawing$$" $(GDS_SAME)/bad.txt
	@echo "gds-same-bad: the comparison failed the changed active layer as expected"

.PHONY: integration-figures handoff-check-rehearsal handoff-same handoff-same-bad gds-same gds-same-bad

# SPARE CELLS
# The check holds a netlist and its DEF to the spare plan and to the insertion record. It reads
# the placed design by default and the final one in the full sign-off.
SPARE_PLAN := flow/spare_plan.txt
SPARE_RECORD := $(LAYOUT_WORK)/spares_inserted.txt
SPARE_NETLIST ?= $(LAYOUT_WORK)/dcmp_placed.v
SPARE_DEF ?= $(LAYOUT_WORK)/dcmp_placed.def
SPARE_WORK := $(BUILD)/spares
SPARE_BAD := $(BUILD)/spares_bad
SPARE_SCRIPTS := scripts/spares/check_spares.py scripts/spares/spare_inputs.py scripts/scan/trace_chains.py
spare_check = $(PYTHON) scripts/spares/check_spares.py --plan $(SPARE_PLAN) --record $(SPARE_RECORD) --def $(SPARE_DEF)

spare-check: $(SPARE_NETLIST) $(SPARE_DEF) $(SPARE_RECORD) $(SPARE_SCRIPTS)
	@mkdir -p $(SPARE_WORK)
	$(spare_check) --netlist $(SPARE_NETLIST) --report $(SPARE_WORK)/check.txt

# The check must fail a copy of the netlist in which the first spare NAND2 drives a new buffer.
spare_bad_wiring = s{\b(spare_g\d+_nand2_0) \((.*?)\);}{"$$1 (" . join(",", grep { !/^\s*\.Y\(/ } split(/,/, $$2)) \
  . ",\n    .Y(bad_net));\n BUFx2_ASAP7_75t_R bad_load (.A(bad_net));"}se

spare-check-bad: $(SPARE_NETLIST) $(SPARE_DEF) $(SPARE_RECORD) $(SPARE_SCRIPTS)
	@mkdir -p $(SPARE_BAD)
	perl -0777 -pe '$(spare_bad_wiring)' $(SPARE_NETLIST) > $(SPARE_BAD)/dcmp.v
	! $(spare_check) --netlist $(SPARE_BAD)/dcmp.v --report $(SPARE_BAD)/check.txt > $(SPARE_BAD)/check.log
	grep -q "^FAIL gates: spare_g[0-9]*_nand2_0 output Y drives bad_load/A$$" $(SPARE_BAD)/check.txt
	@echo "spare-check-bad: the check failed the connected spare gate as expected"

# The hand-off's table of spare cells, from the hand-off netlist and the final DEF
SPARE_TABLE_NETLIST ?= $(HANDOFF_DIR)/dcmp.v
SPARE_TABLE_DEF ?= $(HANDOFF_WORK)/dcmp.def

spare-table: $(HANDOFF_DIR)/dcmp_spares.txt

$(HANDOFF_DIR)/dcmp_spares.txt: $(SPARE_TABLE_NETLIST) $(SPARE_TABLE_DEF) $(SPARE_RECORD) $(SPARE_PLAN) \
  scripts/spares/spare_table.py scripts/spares/spare_inputs.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spares/spare_table.py --plan $(SPARE_PLAN) --record $(SPARE_RECORD) \
	  --netlist $(SPARE_TABLE_NETLIST) --def $(SPARE_TABLE_DEF) --out $@

.PHONY: spare-check spare-check-bad spare-table

# FULL SIGN-OFF
# The project's own checks run on the hand-off netlist, the routed one with its final chains.
signoff: all
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) handoff
	$(MAKE) handoff-check
	$(MAKE) reset4
	$(MAKE) fault
	$(MAKE) floorplan-check
	$(MAKE) spare-check SPARE_NETLIST=$(HANDOFF_DIR)/dcmp.v SPARE_DEF=$(LAYOUT_WORK)/dcmp_final.def
	$(MAKE) reset4-netlist RESET_NETLIST=$(HANDOFF_DIR)/dcmp.v
	$(MAKE) scan-sim SCAN_NETLIST=$(HANDOFF_DIR)/dcmp.v
	$(MAKE) check-cells NETLIST=$(HANDOFF_DIR)/dcmp.v

# METAL-ONLY ECO REHEARSAL
# The rehearsal's own configuration: frozen and equivalence, then the DRC deck, each in its own folder.
REHEARSAL_CONFIG := signoff/dcmp_rehearsal.toml
REHEARSAL_MASKS := $(BUILD)/rehearsal_masks

signoff-rehearsal: $(LAYOUT_WORK)/dcmp_rehearsal.def $(LAYOUT_WORK)/dcmp_rehearsal.gds $(LAYOUT_WORK)/dcmp_final.def $(SYNTH_DIR)/dcmp.v
	$(SIGNOFF) run $(REHEARSAL_CONFIG) --only logic -j 6 --out $(BUILD)/signoff_rehearsal_logic
	$(SIGNOFF) run $(REHEARSAL_CONFIG) --only drc --out $(BUILD)/signoff_rehearsal_drc

# Layers of the rehearsal's GDS that differ from the release's; anything but metal and vias fails.
rehearsal_layers = $(PYTHON) scripts/eco/changed_layers.py --before $(LAYOUT_WORK)/dcmp_final.gds \
  --after $(LAYOUT_WORK)/dcmp_rehearsal.gds --lyp $(LAYOUT_PLATFORM)/KLayout/asap7.lyp \
  --lyt $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --threads $(LAYOUT_CORES)

rehearsal-masks: $(LAYOUT_WORK)/dcmp_final.gds $(LAYOUT_WORK)/dcmp_rehearsal.gds scripts/eco/changed_layers.py
	@mkdir -p $(REHEARSAL_MASKS)
	$(rehearsal_layers) --report $(REHEARSAL_MASKS)/changed_layers.txt

# The comparison must fail the rehearsal's GDS with one square added on the active layer.
rehearsal-masks-bad: $(LAYOUT_WORK)/dcmp_final.gds $(LAYOUT_WORK)/dcmp_rehearsal.gds scripts/eco/changed_layers.py
	@mkdir -p $(REHEARSAL_MASKS)
	! $(rehearsal_layers) --plant 11/0 --report $(REHEARSAL_MASKS)/bad.txt > $(REHEARSAL_MASKS)/bad.log
	grep -q "^FAIL changed below the first metal or off the metal layers: 11/0 Active drawing$$" $(REHEARSAL_MASKS)/bad.txt
	@echo "rehearsal-masks-bad: the comparison failed the changed active layer as expected"

.PHONY: signoff-rehearsal rehearsal-masks rehearsal-masks-bad

# CONTINUOUS INTEGRATION
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) lint
	$(MAKE) fault
	$(MAKE) reset4
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv NETLIST=$(PLACED_NETLIST)
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) check-cells NETLIST=$(PLACED_NETLIST)
	$(MAKE) scan-sim
	$(MAKE) spare-check
	$(MAKE) self-checks

clean:
	rm -rf $(BUILD)/cells $(BUILD)/synth $(BUILD)/equiv $(BUILD)/check-scripts

.PHONY: all cells check-cells check-scripts synth early bench model rates signoff ci clean lint fault reset4 reset4-netlist \
  scan-sim self-checks func-eco-src func-eco-synth func-eco handoff handoff-check handoff-check-views handoff-check-bad handoff-always layout-picture \
  mutant-bench mutant-equiv

# Tools of the flow: gatesyn synthesizes, laypnr places and routes, poppy
# simulates and eqcheck proves equivalence.

SYNTHESIS := gatesyn
SIMULATOR := poppy
EQUIVALENCE := eqcheck
export OPENROAD_EXE := $(shell command -v laypnr)

FLOW_BUILD ?= build/flow
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/pse/base
FLOW_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
FLOW_SDC := $(FLOW_RESULTS)/1_2_yosys.sdc
RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

# Content stamps
# A stage hangs on a stamp of its inputs, which is written again only when
# their content changes. A new checkout of the same files then reuses the
# results that build/ still holds, whatever the files' dates.
STAMPS := $(FLOW_WORK)/stamps

.PHONY: FORCE
$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(@D)
	@{ sha1sum $(STAMP_FILES_$*); echo '$(STAMP_TEXT_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis writes straight into the flow's results, and the flow is told
# to take that netlist as it stands.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) -o $(FLOW_NETLIST) -o $(FLOW_SDC)

STAMP_FILES_synth = $(RTL_FILES) constraints/pse.sdc tools/synth.tcl
$(FLOW_NETLIST) $(FLOW_SDC) &: $(STAMPS)/synth.sha1
	mkdir -p $(FLOW_RESULTS) $(FLOW_BUILD)/synth
	printf '%s\n' $(abspath $(RTL_FILES)) > $(FLOW_BUILD)/synth/files.f
	$(SYNTHESIS) tools/synth.tcl $(FLOW_BUILD)/synth/files.f constraints/pse.sdc $(FLOW_NETLIST) $(FLOW_SDC) \
		$(FLOW_BUILD)/synth > $(FLOW_BUILD)/synth/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth/synth.log; false)
	@grep -E 'FLOW-040|SLVT cells' $(FLOW_BUILD)/synth/synth.log

# Through global placement, with the placed DEF beside the database
STAMP_FILES_place = flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_order.txt \
	flow/pdn.tcl flow/scan.tcl flow/place.tcl

# The flow's own rules don't see a new netlist behind -o, nor a changed
# setting, so the stages are named outright.
$(FLOW_RESULTS)/3_3_place_gp.def: $(FLOW_NETLIST) $(FLOW_SDC) $(STAMPS)/place.sha1
	$(FLOW_MAKE) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Floorplan and scan targets of the placed design
FLOORPLAN_CHECK = CHECK_DEF=$(FLOW_RESULTS)/3_3_place_gp.def CHECK_NETLIST=$(FLOW_NETLIST) \
	$(OPENROAD_EXE) -exit -no_init flow/check_floorplan.tcl

# Clock tree options of laypnr's own. Cell slews at the typical corner are
# about 1/1.45 of those at the slow one, so a tree built to 60 ps at the
# register clock pins at the slow corner comes to about 45 ps at the typical
# corner, against sign-off's limit of 60 there. The skew bound is the timing
# plan's 30 ps, which the tree builder counts with its reserve for routing.
# The builder starts below the trunk that clock_tree.tcl builds, and gives
# its double-spacing rule to every net above the leaves (-apply_ndr full);
# by default it rules only the upper half of its levels, which left 210 of
# the 219 nets above the leaves without a rule in run 12. Its buffer list is
# SLVT alone, like the rest of the clock tree (flow/clock_tree.tcl); left to
# itself it takes the first flavour, LVT.
export CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_slew 60 -max_skew 30 -apply_ndr full -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Stages after global placement
# Each stage saves its database in the results folder, and each target runs
# its own stage again from the database before it, so that a change to the
# clock tree scripts, say, starts from the placed design.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.def
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

STAMP_FILES_cts = flow/wire_rc.tcl flow/clock_groups.tcl flow/clock_tree.tcl flow/cts.tcl flow/restitch.tcl
STAMP_TEXT_cts = $(CTS_ARGS)
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha1
	$(FLOW_MAKE) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) do-5_1_grt

# Routing ends with the ECO on the filled database (5_3_fillcell.odb), whose
# result (5_4_eco.odb) the finishing steps take as 5_route.odb.
STAMP_FILES_route = tools/eco.tcl flow/clock_trim.tcl flow/clock_groups.tcl
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/route.sha1
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(FLOW_RESULTS)/5_4_eco.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	@grep -E '^ECO:|^worst slack|^== ' $(FLOW_WORK)/logs/asap7/pse/base/5_4_eco.log
	@grep -q '^ECO:' $(FLOW_WORK)/logs/asap7/pse/base/5_4_eco.log
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc

STAMP_FILES_final = flow/final.tcl
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.sha1
	$(FLOW_MAKE) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

.PHONY: layout-place layout-cts layout-grt layout-route layout-final layout-gds layout-images
layout-place: $(FLOW_RESULTS)/3_place.odb
layout-cts: $(FLOW_RESULTS)/4_cts.odb
layout-grt: $(FLOW_RESULTS)/5_1_grt.odb
layout-route: $(FLOW_RESULTS)/5_route.odb
layout-final: $(FLOW_RESULTS)/6_final.def
layout-gds: $(FLOW_RESULTS)/6_final.gds

# Every port buffer lies within the specification's bound of its pin
# (Port buffers and the timing models). Placement puts the buffers at their
# pins (flow/place.tcl), so the layout needs no ECO for them. Release 1.5's
# port-buffer ECO on release 1.4's routed block (flow/port_eco.tcl and
# signoff/pse-eco.toml) stays in the tree outside the build, and runs at
# commit fcc9813.
PORT_BUFFER_BOUND := 60
FINAL_RESULTS := $(FLOW_RESULTS)

# Layout pictures of the placed block and the routed one, and a small one of
# the routed block for the README. OpenROAD draws them from DEF, since laypnr
# draws none and OpenROAD can't read laypnr's database.
$(FLOW_BUILD)/pse_placed.def: $(FLOW_RESULTS)/3_place.odb
	DB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl

$(FLOW_BUILD)/pse_placed.png: $(FLOW_BUILD)/pse_placed.def flow/images.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ openroad -exit -no_init flow/images.tcl

$(FLOW_BUILD)/pse_routed.png: $(FINAL_RESULTS)/6_final.def flow/images.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ openroad -exit -no_init flow/images.tcl

$(FLOW_BUILD)/pse_routed_small.png: $(FLOW_BUILD)/pse_routed.png
	convert $< -resize 600x $@

layout-images: $(FLOW_BUILD)/pse_placed.png $(FLOW_BUILD)/pse_routed.png $(FLOW_BUILD)/pse_routed_small.png

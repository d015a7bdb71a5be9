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

# Synthesis writes straight into the flow's results, and the flow is told
# to take that netlist as it stands.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) -o $(FLOW_NETLIST) -o $(FLOW_SDC)

$(FLOW_BUILD)/synth/files.f: $(RTL_FILES)
	mkdir -p $(dir $@)
	printf '%s\n' $(abspath $(RTL_FILES)) > $@

$(FLOW_NETLIST) $(FLOW_SDC) &: $(FLOW_BUILD)/synth/files.f constraints/pse.sdc tools/synth.tcl
	mkdir -p $(FLOW_RESULTS)
	$(SYNTHESIS) tools/synth.tcl $< constraints/pse.sdc $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_BUILD)/synth \
		> $(FLOW_BUILD)/synth/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth/synth.log; false)
	@grep -E 'FLOW-040|SLVT cells' $(FLOW_BUILD)/synth/synth.log

# Through global placement, with the placed DEF beside the database
$(FLOW_RESULTS)/3_3_place_gp.def: $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard flow/*)
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb

# Floorplan and scan targets of the placed design
FLOORPLAN_CHECK = CHECK_DEF=$(FLOW_RESULTS)/3_3_place_gp.def CHECK_NETLIST=$(FLOW_NETLIST) \
	$(OPENROAD_EXE) -exit -no_init flow/check_floorplan.tcl

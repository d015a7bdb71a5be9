# Hand-off views of the routed block. laypnr writes the LEF and the Liberty
# models from the final database, and OpenSTA reads them back.

VIEWS := build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_THREADS ?= 4
VIEWS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries by corner
# The RAM models are typical only and stand in both lists.
VIEWS_RAM_LIBS := $(VIEWS_LIB_DIR)/fakeram7_256x34.lib $(VIEWS_LIB_DIR)/fakeram_256x64.lib
views_corner_libs = $(foreach flavor,LVT SLVT, \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz) $(VIEWS_RAM_LIBS)
VIEWS_LIBS_ss := $(call views_corner_libs,SS)
VIEWS_LIBS_ff := $(call views_corner_libs,FF)

VIEWS_FILES := $(VIEWS)/pse_top.gds $(VIEWS)/pse_top.lef $(VIEWS)/pse_top_ss.lib $(VIEWS)/pse_top_ff.lib \
	$(VIEWS)/pse_top.v $(VIEWS)/pse_top.spef $(VIEWS)/sdc/func.sdc $(VIEWS)/sdc/pse.sdc \
	$(VIEWS)/sdc/pse_top_final.sdc $(VIEWS)/pin_order.txt

.PHONY: views

# Layout, netlist and parasitics as the flow wrote them
# The extraction rules hold one RC model, so one SPEF serves both corners.
$(VIEWS)/pse_top.gds: $(FLOW_RESULTS)/6_final.gds
$(VIEWS)/pse_top.v: $(FLOW_RESULTS)/6_final.v
$(VIEWS)/pse_top.spef: $(FLOW_RESULTS)/6_final.spef
$(VIEWS)/sdc/pse_top_final.sdc: $(FLOW_RESULTS)/6_final.sdc
$(VIEWS)/pin_order.txt: flow/pin_order.txt
$(VIEWS)/sdc/func.sdc: constraints/func.sdc
$(VIEWS)/sdc/pse.sdc: constraints/pse.sdc
$(VIEWS)/pse_top.gds $(VIEWS)/pse_top.v $(VIEWS)/pse_top.spef $(VIEWS)/sdc/pse_top_final.sdc \
$(VIEWS)/pin_order.txt $(VIEWS)/sdc/func.sdc $(VIEWS)/sdc/pse.sdc:
	mkdir -p $(dir $@)
	cp $< $@

# The flow writes these with its DEF.
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef \
$(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/6_final.def ;

# Abstract
$(VIEWS)/pse_top.lef: $(FLOW_RESULTS)/6_final.odb flow/abstract_lef.tcl
	mkdir -p $(VIEWS_WORK)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(OPENROAD_EXE) -exit -no_init flow/abstract_lef.tcl \
		> $(VIEWS_WORK)/abstract_lef.log

# Timing models
# Each corner has a session of its own. The model's constraints are the
# functional mode without the input driving cells.
$(VIEWS_WORK)/sdc/func.sdc: constraints/func.sdc constraints/pse.sdc
	mkdir -p $(dir $@)
	cp constraints/func.sdc $@
	sed '/^set_driving_cell/d' constraints/pse.sdc > $(dir $@)pse.sdc

$(VIEWS)/pse_top_%.lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(VIEWS_WORK)/sdc/func.sdc \
		flow/timing_model.tcl
	MODEL_LIBS="$(VIEWS_LIBS_$*)" MODEL_DB=$< MODEL_SPEF=$(FLOW_RESULTS)/6_final.spef \
		MODEL_SDC=$(VIEWS_WORK)/sdc/func.sdc MODEL_LIBRARY=pse_top_$* MODEL_OUT=$@ \
		$(OPENROAD_EXE) -exit -no_init -threads $(VIEWS_THREADS) flow/timing_model.tcl \
		> $(VIEWS_WORK)/timing_model_$*.log

# Checks against the RTL's ports
views: $(VIEWS_FILES) flow/check_views.py flow/check_timing_model.tcl
	python3 flow/check_views.py --rtl rtl/pse_top.sv --lef $(VIEWS)/pse_top.lef \
		--slow $(VIEWS)/pse_top_ss.lib --fast $(VIEWS)/pse_top_ff.lib --work $(VIEWS_WORK)/check \
		| tee $(VIEWS_WORK)/check.txt
	@ls -l $(VIEWS_FILES)

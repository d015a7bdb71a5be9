# Hand-off views of the routed block. laypnr writes the LEF and the Liberty
# models from the final database and times the block as the models see it.
# OpenROAD times the block with the project's own constraints from the DEF,
# as sign-off does, and OpenSTA (sta) reads the handed constraints and the
# models back. Every session reads the sign-off run's extraction.
# views-faults runs the checks on damaged copies, each of which must fail.

VIEWS ?= build/views

# The layout that is handed over: the flow's final results
FINAL_RESULTS ?= $(FLOW_RESULTS)
VIEWS_WORK = $(VIEWS)/work

# The whole sign-off runs on this layout at 1.0 and 1.1 GHz, whose reports
# are handed over
SIGNOFF_OUT ?= build/signoff/pse
SIGNOFF_OUT_1100 ?= build/signoff/pse-1100

# Each session takes VIEWS_THREADS threads: give 1 with make -j 4.
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 1800
VIEWS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STA_EXE ?= sta
VIEWS_OPENROAD ?= openroad

# The constraints source this helper for the registers' mean clock arrival,
# and the handed files replace it with measured numbers.
SIGNOFF_HELPER ?= /opt/signoff/sdc.tcl

# Mode func-1100 is mode func of the 1.1 GHz grade. The Liberty models are
# written once, from mode func, since a model holds no period, and are read
# back at both grades.
VIEWS_MODES := func func-1100 shift
VIEWS_CORNERS := ss tt ff
VIEWS_MODEL_CORNERS := ss ff
VIEWS_CASES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))
views_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
views_other = $(if $(filter ss,$(1)),ff,ss)
# The sign-off run's timing facts of a case
views_signoff_tsv = $(if $(filter func-1100,$(call views_mode,$(1))),$(SIGNOFF_OUT_1100)/timing/func,$(SIGNOFF_OUT)/timing/$(call views_mode,$(1)))/$(call views_upper,$(call views_corner,$(1)))/sta.tsv

# Libraries by corner
# The RAM models are typical only and stand in every list.
VIEWS_RAM_LIBS := $(VIEWS_LIB_DIR)/fakeram7_256x34.lib $(VIEWS_LIB_DIR)/fakeram_256x64.lib
VIEWS_LIBERTY = $(VIEWS_WORK)/liberty
views_libs = $(foreach flavor,LVT SLVT, \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_$(call views_upper,$(1))_nldm_211120.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$(call views_upper,$(1))_nldm_220122.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_$(call views_upper,$(1))_nldm_211120.lib.gz \
	$(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(flavor)_$(call views_upper,$(1))_nldm_220123.lib \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$(call views_upper,$(1))_nldm_211120.lib.gz) $(VIEWS_RAM_LIBS)
views_driver_lib = $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(call views_upper,$(1))_nldm_220122.lib.gz

# The kit's clock gates put a condition on their falling arc from CLK to
# GCLK, which disables the default arc where scan_en holds a gate open, so
# that no rising edge passes it in mode shift. Sign-off drops the condition,
# and so do the views' copies of the sequential libraries.
VIEWS_SEQ_LIBS := $(foreach flavor,LVT SLVT,$(foreach corner,SS TT FF, \
	$(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))
$(VIEWS_LIBERTY)/%.lib: $(VIEWS_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.part
	mv $@.part $@

VIEWS_SDC := $(foreach case,$(VIEWS_CASES),$(VIEWS)/sdc/$(case).sdc)
VIEWS_FILES := $(VIEWS)/pse_top.gds $(VIEWS)/pse_top.lef $(VIEWS)/pse_top_ss.lib $(VIEWS)/pse_top_ff.lib \
	$(VIEWS)/pse_top.v $(VIEWS)/pse_top.spef $(VIEWS)/pin_order.txt $(VIEWS_SDC)
VIEWS_CHECKS := $(VIEWS_WORK)/check/lef.txt $(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/check/sdc_$(case).txt) \
	$(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_WORK)/check/model_$(corner).txt) \
	$(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_WORK)/check/model-1100_$(corner).txt)

.PHONY: views views-faults

# The timing results feed later checks and the fault runs, so make keeps them.
.NOTINTERMEDIATE: $(VIEWS_WORK)/timing/original_%/ports.tsv $(VIEWS_WORK)/timing/handed_%/ports.tsv \
	$(VIEWS_WORK)/timing/router_%/ports.tsv $(VIEWS_WORK)/timing/router-1100_%/ports.tsv \
	$(VIEWS_WORK)/timing/original_%/arrivals.tsv $(VIEWS_WORK)/timing/original_%/wires.tsv \
	$(VIEWS_WORK)/timing/original_%/ports.rpt $(VIEWS_WORK)/timing/original_%/clocks.rpt $(VIEWS_WORK)/sdc/model_%.sdc

# Layout and netlist as the flow wrote them
$(VIEWS)/pse_top.gds: $(FINAL_RESULTS)/6_final.gds
$(VIEWS)/pse_top.v: $(FINAL_RESULTS)/6_final.v
$(VIEWS)/pin_order.txt: flow/pin_order.txt
$(VIEWS)/pse_top.gds $(VIEWS)/pse_top.v $(VIEWS)/pin_order.txt:
	mkdir -p $(dir $@)
	cp $< $@

# Parasitics of the sign-off run's own extraction, which every timing
# session below reads. Its rules hold one RC model, so the SS file serves
# every corner.
VIEWS_SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/SS.spef
$(VIEWS)/pse_top.spef: $(wildcard $(VIEWS_SIGNOFF_SPEF))
	test -f $(VIEWS_SIGNOFF_SPEF) || (echo "$(VIEWS_SIGNOFF_SPEF) is missing: run sign-off on this layout first"; false)
	mkdir -p $(dir $@)
	cp $(VIEWS_SIGNOFF_SPEF) $@

# The flow writes these with its DEF.
$(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.v: $(FINAL_RESULTS)/6_final.def ;

# Abstract
$(VIEWS)/pse_top.lef: $(FINAL_RESULTS)/6_final.odb flow/abstract_lef.tcl
	mkdir -p $(VIEWS_WORK)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@.part timeout $(VIEWS_TIMEOUT) $(OPENROAD_EXE) -exit -no_init flow/abstract_lef.tcl \
		> $(VIEWS_WORK)/abstract_lef.log
	mv $@.part $@

# Timing with the project's own constraints, as sign-off reads them
# The session reads the DEF in OpenROAD as sign-off does, because the
# mean-arrival helper leaves the RAMs out only where it finds the database,
# and so picks sign-off's reference registers. A session that stops early
# takes its folder with it, so that the next run starts it again.
VIEWS_TIMING_INPUTS := $(FINAL_RESULTS)/6_final.v $(VIEWS)/pse_top.spef $(VIEWS_SEQ_LIBS) flow/port_timing.tcl \
	flow/port_slacks.tcl
$(VIEWS_WORK)/timing/original_%/ports.tsv $(VIEWS_WORK)/timing/original_%/arrivals.tsv \
$(VIEWS_WORK)/timing/original_%/ports.rpt $(VIEWS_WORK)/timing/original_%/clocks.rpt \
$(VIEWS_WORK)/timing/original_%/wires.tsv: $(FINAL_RESULTS)/6_final.def $(VIEWS_TIMING_INPUTS) \
		constraints/pse.sdc constraints/func.sdc constraints/func-1100.sdc constraints/shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	TIMING_LIBS="$(call views_libs,$(call views_corner,$*))" TIMING_DEF=$(FINAL_RESULTS)/6_final.def \
		TIMING_PLATFORM=$(FLOW_HOME)/platforms/asap7 TIMING_SPEF=$(VIEWS)/pse_top.spef \
		TIMING_SDC=constraints/$(call views_mode,$*).sdc TIMING_ORIGINAL=1 TIMING_ROOT=$(CURDIR) TIMING_OUT=$(@D) \
		timeout $(VIEWS_TIMEOUT) $(VIEWS_OPENROAD) -no_init -exit -threads $(VIEWS_THREADS) flow/port_timing.tcl \
		> $(@D).log 2>&1 && grep -q "PORT TIMING DONE" $(@D).log || (rm -rf $(@D); tail -20 $(@D).log; false)

# Handed constraints, with measured arrivals in place of the helper
$(VIEWS)/sdc/%.sdc: $(VIEWS_WORK)/timing/original_%/arrivals.tsv scripts/handoff_sdc.py
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --mode-sdc constraints/$(call views_mode,$*).sdc --arrivals $< \
		--helper $(SIGNOFF_HELPER) --mode $(call views_mode,$*) --corner $(call views_corner,$*) --out $@.part
	mv $@.part $@

# Each handed file read alone
$(VIEWS_WORK)/timing/handed_%/ports.tsv: $(VIEWS)/sdc/%.sdc $(VIEWS_TIMING_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	TIMING_LIBS="$(call views_libs,$(call views_corner,$*))" TIMING_NETLIST=$(FINAL_RESULTS)/6_final.v \
		TIMING_SPEF=$(VIEWS)/pse_top.spef TIMING_SDC=$< TIMING_ORIGINAL=0 TIMING_OUT=$(@D) \
		timeout $(VIEWS_TIMEOUT) $(STA_EXE) -no_init -exit -threads $(VIEWS_THREADS) flow/port_timing.tcl \
		> $(@D).log 2>&1 && grep -q "PORT TIMING DONE" $(@D).log || (rm -rf $(@D); tail -20 $(@D).log; false)

# Each handed file read alone against the original constraints, and our
# timing with those against the sign-off run
$(VIEWS_WORK)/check/sdc_%.txt: $(VIEWS_WORK)/timing/handed_%/ports.tsv $(VIEWS_WORK)/timing/original_%/ports.tsv \
		$(VIEWS_WORK)/timing/original_%/wires.tsv flow/check_views.py
	mkdir -p $(@D)
	python3 flow/check_views.py sdc --sdc $(VIEWS)/sdc/$*.sdc --log $(VIEWS_WORK)/timing/handed_$*.log \
		--original $(VIEWS_WORK)/timing/original_$*/ports.tsv --handed $< \
		--signoff-tsv $(call views_signoff_tsv,$*) --wires $(VIEWS_WORK)/timing/original_$*/wires.tsv > $@.part \
		|| (cat $@.part; false)
	mv $@.part $@

# Timing models, written from the handed constraints without the driving
# cells, each corner in a session of its own
$(VIEWS_WORK)/sdc/model_%.sdc: $(VIEWS)/sdc/func_%.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/pse_top_%.lib: $(FINAL_RESULTS)/6_final.odb $(VIEWS)/pse_top.spef $(VIEWS_SEQ_LIBS) \
		$(VIEWS_WORK)/sdc/model_%.sdc flow/timing_model.tcl
	MODEL_LIBS="$(call views_libs,$*)" MODEL_DB=$< MODEL_SPEF=$(VIEWS)/pse_top.spef \
		MODEL_SDC=$(VIEWS_WORK)/sdc/model_$*.sdc MODEL_LIBRARY=pse_top_$* MODEL_OUT=$@.part \
		timeout $(VIEWS_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads $(VIEWS_THREADS) flow/timing_model.tcl \
		> $(VIEWS_WORK)/timing_model_$*.log
	mv $@.part $@

# The router's own timing of the block with the handed constraints, which
# the models follow
$(VIEWS_WORK)/timing/router_%/ports.tsv: $(VIEWS)/sdc/func_%.sdc $(FINAL_RESULTS)/6_final.odb $(VIEWS_TIMING_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	TIMING_LIBS="$(call views_libs,$*)" TIMING_DB=$(FINAL_RESULTS)/6_final.odb \
		TIMING_SPEF=$(VIEWS)/pse_top.spef TIMING_SDC=$< TIMING_ORIGINAL=0 TIMING_OUT=$(@D) \
		timeout $(VIEWS_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads $(VIEWS_THREADS) flow/port_timing.tcl \
		> $(@D).log 2>&1 && grep -q "PORT TIMING DONE" $(@D).log || (rm -rf $(@D); tail -20 $(@D).log; false)

$(VIEWS_WORK)/timing/router-1100_%/ports.tsv: $(VIEWS)/sdc/func-1100_%.sdc $(FINAL_RESULTS)/6_final.odb \
		$(VIEWS_TIMING_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	TIMING_LIBS="$(call views_libs,$*)" TIMING_DB=$(FINAL_RESULTS)/6_final.odb \
		TIMING_SPEF=$(VIEWS)/pse_top.spef TIMING_SDC=$< TIMING_ORIGINAL=0 TIMING_OUT=$(@D) \
		timeout $(VIEWS_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -threads $(VIEWS_THREADS) flow/port_timing.tcl \
		> $(@D).log 2>&1 && grep -q "PORT TIMING DONE" $(@D).log || (rm -rf $(@D); tail -20 $(@D).log; false)

# Each model read back in a one-cell top, with every port check beside the
# block's timings in ports_CORNER.tsv of the work folder
views_model_check = python3 flow/check_views.py model --lib $(1) --corner $(2) --rtl rtl/pse_top.sv \
	--config signoff/pse.toml --constraints $(VIEWS)/sdc/func_$(2).sdc \
	--arrivals $(VIEWS_WORK)/timing/original_func_$(2)/arrivals.tsv \
	--block $(VIEWS_WORK)/timing/router_$(2)/ports.tsv \
	--other-block $(VIEWS_WORK)/timing/router_$(call views_other,$(2))/ports.tsv \
	--original $(VIEWS_WORK)/timing/original_func_$(2)/ports.tsv \
	--signoff-tsv $(or $(4),$(SIGNOFF_OUT)/timing/func/$(call views_upper,$(2))/sta.tsv) \
	--driver-libs $(call views_driver_lib,$(2)) --work $(3) --timeout $(VIEWS_TIMEOUT) \
	--table $(3)/ports_$(2).tsv --wires $(VIEWS_WORK)/timing/original_func_$(2)/wires.tsv

# The same at 1.1 GHz, with the faster grade's constraints and sign-off run
views_model_check_1100 = python3 flow/check_views.py model --lib $(1) --corner $(2) --rtl rtl/pse_top.sv \
	--config signoff/pse.toml --period clk=0.909 --constraints $(VIEWS)/sdc/func-1100_$(2).sdc \
	--arrivals $(VIEWS_WORK)/timing/original_func-1100_$(2)/arrivals.tsv \
	--block $(VIEWS_WORK)/timing/router-1100_$(2)/ports.tsv \
	--other-block $(VIEWS_WORK)/timing/router-1100_$(call views_other,$(2))/ports.tsv \
	--original $(VIEWS_WORK)/timing/original_func-1100_$(2)/ports.tsv \
	--signoff-tsv $(SIGNOFF_OUT_1100)/timing/func/$(call views_upper,$(2))/sta.tsv \
	--driver-libs $(call views_driver_lib,$(2)) --work $(3) --timeout $(VIEWS_TIMEOUT) \
	--wires $(VIEWS_WORK)/timing/original_func-1100_$(2)/wires.tsv

$(VIEWS_WORK)/check/model-1100_%.txt: $(VIEWS)/pse_top_%.lib $(VIEWS_WORK)/timing/router-1100_ss/ports.tsv \
		$(VIEWS_WORK)/timing/router-1100_ff/ports.tsv $(VIEWS_WORK)/timing/original_func-1100_%/ports.tsv \
		flow/check_views.py flow/check_timing_model.tcl flow/port_slacks.tcl signoff/pse.toml
	mkdir -p $(@D)
	$(call views_model_check_1100,$<,$*,$(VIEWS_WORK)/check-1100) > $@.part || (cat $@.part; false)
	mv $@.part $@

$(VIEWS_WORK)/check/model_%.txt: $(VIEWS)/pse_top_%.lib $(VIEWS_WORK)/timing/router_ss/ports.tsv \
		$(VIEWS_WORK)/timing/router_ff/ports.tsv $(VIEWS_WORK)/timing/original_func_%/ports.tsv \
		$(VIEWS_WORK)/timing/original_func_%/wires.tsv flow/check_views.py flow/check_timing_model.tcl flow/port_slacks.tcl signoff/pse.toml
	mkdir -p $(@D)
	$(call views_model_check,$<,$*,$(VIEWS_WORK)/check) > $@.part || (cat $@.part; false)
	mv $@.part $@

# Abstract against the RTL, the pin order and the power mesh
$(VIEWS_WORK)/check/lef.txt: $(VIEWS)/pse_top.lef rtl/pse_top.sv flow/pin_order.txt flow/check_views.py
	mkdir -p $(@D)
	python3 flow/check_views.py lef --rtl rtl/pse_top.sv --lef $< --pin-order flow/pin_order.txt \
		--def $(FINAL_RESULTS)/6_final.def > $@.part || (cat $@.part; false)
	mv $@.part $@

# Final timing and IR reports, from the sign-off run and our own timing
$(VIEWS)/reports/summary.txt: $(wildcard $(SIGNOFF_OUT)/report.json) scripts/views_reports.py \
		$(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/timing/original_$(case)/ports.rpt)
	python3 scripts/views_reports.py --signoff $(SIGNOFF_OUT) --def $(FINAL_RESULTS)/6_final.def \
		--gds $(FINAL_RESULTS)/6_final.gds --own $(VIEWS_WORK)/timing --modes func shift \
		--corners $(call views_upper,$(VIEWS_CORNERS)) --out $(@D) > $(VIEWS_WORK)/reports.log \
		|| (tail -5 $(VIEWS_WORK)/reports.log; false)

# The same at 1.1 GHz, where mode func is our func-1100
$(VIEWS)/reports-1100/summary.txt: $(wildcard $(SIGNOFF_OUT_1100)/report.json) scripts/views_reports.py \
		$(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/timing/original_$(case)/ports.rpt)
	python3 scripts/views_reports.py --signoff $(SIGNOFF_OUT_1100) --def $(FINAL_RESULTS)/6_final.def \
		--gds $(FINAL_RESULTS)/6_final.gds --own $(VIEWS_WORK)/timing --modes func shift --own-modes func-1100 shift \
		--corners $(call views_upper,$(VIEWS_CORNERS)) --out $(@D) > $(VIEWS_WORK)/reports-1100.log \
		|| (tail -5 $(VIEWS_WORK)/reports-1100.log; false)

views: $(VIEWS_FILES) $(VIEWS)/reports/summary.txt $(VIEWS)/reports-1100/summary.txt $(VIEWS_CHECKS)
	cat $(VIEWS_CHECKS) > $(VIEWS_WORK)/check.txt
	grep -h -E "^(FAIL|[A-Z]+ (PASS|FAIL)$$)" $(VIEWS_WORK)/check.txt
	cd $(VIEWS) && ls -l $(patsubst $(VIEWS)/%,%,$(VIEWS_FILES)) reports reports-1100

# Faults
# Damaged copies of a model, the abstract and a handed file, each of which
# its check must report.
VIEWS_FAULTS = $(VIEWS_WORK)/faults
VIEWS_FAULT_CASE := func_ss
views_expect = python3 scripts/views_faults.py expect --record $(VIEWS_FAULTS)/record.txt

$(VIEWS_FAULTS)/damaged.txt: $(VIEWS)/pse_top_ss.lib $(VIEWS)/pse_top_ff.lib $(VIEWS)/pse_top.lef \
		$(VIEWS)/sdc/$(VIEWS_FAULT_CASE).sdc scripts/views_faults.py
	mkdir -p $(@D)
	python3 scripts/views_faults.py damage --views $(VIEWS) --sdc $(VIEWS_FAULT_CASE) --out $(VIEWS_FAULTS) > $@

# A damaged file may stop the session, which its check must then report.
$(VIEWS_FAULTS)/handed/ports.tsv: $(VIEWS_FAULTS)/damaged.txt $(VIEWS_TIMING_INPUTS)
	mkdir -p $(@D)
	TIMING_LIBS="$(call views_libs,$(call views_corner,$(VIEWS_FAULT_CASE)))" \
		TIMING_NETLIST=$(FINAL_RESULTS)/6_final.v TIMING_SPEF=$(VIEWS)/pse_top.spef \
		TIMING_SDC=$(VIEWS_FAULTS)/$(VIEWS_FAULT_CASE).sdc TIMING_ORIGINAL=0 TIMING_OUT=$(@D) \
		timeout $(VIEWS_TIMEOUT) $(STA_EXE) -no_init -exit -threads $(VIEWS_THREADS) flow/port_timing.tcl > $(@D).log 2>&1 || true
	touch $@

# The faults need the timing that the checks read, but not their verdicts.
VIEWS_FAULT_INPUTS := $(foreach corner,ss ff,$(VIEWS_WORK)/timing/router_$(corner)/ports.tsv \
	$(VIEWS_WORK)/timing/original_func_$(corner)/ports.tsv $(VIEWS_WORK)/timing/original_func_$(corner)/wires.tsv) \
	$(VIEWS_WORK)/timing/original_$(VIEWS_FAULT_CASE)/ports.tsv $(VIEWS_WORK)/timing/original_$(VIEWS_FAULT_CASE)/wires.tsv \
	$(VIEWS_WORK)/timing/handed_$(VIEWS_FAULT_CASE)/ports.tsv

views-faults: $(VIEWS_FAULTS)/damaged.txt $(VIEWS_FAULTS)/handed/ports.tsv $(VIEWS_FAULT_INPUTS)
	cp $(VIEWS_FAULTS)/damaged.txt $(VIEWS_FAULTS)/record.txt
	$(views_expect) --name "model without an arc" --pattern "timed on one side only" -- \
		$(call views_model_check,$(VIEWS_FAULTS)/pse_top_ss.lib,ss,$(VIEWS_FAULTS)/model)
	$(views_expect) --name "model with a loosened hold" --pattern "above the sign-off run" --detail "cu_ready hold" -- \
		$(call views_model_check,$(VIEWS_FAULTS)/pse_top_ss_hold.lib,ss,$(VIEWS_FAULTS)/hold)
	$(views_expect) --name "slow model in place of the fast one" --pattern "clock-to-output" -- \
		$(call views_model_check,$(VIEWS)/pse_top_ss.lib,ff,$(VIEWS_FAULTS)/swapped)
	awk -F'\t' '!($$1 == "slack" && $$7 == "cu_ready")' $(SIGNOFF_OUT)/timing/func/SS/sta.tsv \
		> $(VIEWS_FAULTS)/sta_without_cu_ready.tsv
	$(views_expect) --name "sign-off record without cu_ready's paths" --pattern "not ['cu_ready']" -- \
		$(call views_model_check,$(VIEWS)/pse_top_ss.lib,ss,$(VIEWS_FAULTS)/unnamed,$(VIEWS_FAULTS)/sta_without_cu_ready.tsv)
	$(views_expect) --name "abstract with two pins swapped" --pattern "follow the pin order" -- \
		python3 flow/check_views.py lef --rtl rtl/pse_top.sv --lef $(VIEWS_FAULTS)/swapped.lef \
		--pin-order flow/pin_order.txt --def $(FINAL_RESULTS)/6_final.def
	$(views_expect) --name "abstract with a pin off its edge" --pattern "touch the edge" -- \
		python3 flow/check_views.py lef --rtl rtl/pse_top.sv --lef $(VIEWS_FAULTS)/off_edge.lef \
		--pin-order flow/pin_order.txt --def $(FINAL_RESULTS)/6_final.def
	$(views_expect) --name "our 1.0 GHz timing against the 1.1 GHz sign-off run" --pattern "against the sign-off run" -- \
		python3 flow/check_views.py sdc --sdc $(VIEWS)/sdc/$(VIEWS_FAULT_CASE).sdc \
		--log $(VIEWS_WORK)/timing/handed_$(VIEWS_FAULT_CASE).log \
		--original $(VIEWS_WORK)/timing/original_$(VIEWS_FAULT_CASE)/ports.tsv \
		--handed $(VIEWS_WORK)/timing/handed_$(VIEWS_FAULT_CASE)/ports.tsv \
		--signoff-tsv $(call views_signoff_tsv,func-1100_$(call views_corner,$(VIEWS_FAULT_CASE))) \
		--wires $(VIEWS_WORK)/timing/original_$(VIEWS_FAULT_CASE)/wires.tsv
	$(views_expect) --name "handed constraints with a shifted arrival" --pattern "over 1.0 ps" -- \
		python3 flow/check_views.py sdc --sdc $(VIEWS_FAULTS)/$(VIEWS_FAULT_CASE).sdc \
		--log $(VIEWS_FAULTS)/handed.log --original $(VIEWS_WORK)/timing/original_$(VIEWS_FAULT_CASE)/ports.tsv \
		--handed $(VIEWS_FAULTS)/handed/ports.tsv --signoff-tsv $(call views_signoff_tsv,$(VIEWS_FAULT_CASE)) \
		--wires $(VIEWS_WORK)/timing/original_$(VIEWS_FAULT_CASE)/wires.tsv
	cat $(VIEWS_FAULTS)/record.txt

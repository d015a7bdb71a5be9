# Netlist checks: equivalence with eqcheck, netlist simulations with poppy, and
# laypnr for writing netlists and measuring the targets

PLACED_DB := $(FLOW_RESULTS)/3_3_place_gp.odb
FLOORPLAN_DB := $(FLOW_RESULTS)/2_1_floorplan.odb
CHAIN_REPORT ?= $(FLOW_WORK)/reports/asap7/pse/base/scan_chains.txt
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eqcheck eqcheck-fault netlist-checks netlist-scan netlist-reset netlist-writeback netlist-workload \
	netlist-targets netlist-checks-final netlist-faults netlist-scan-faults netlist-reset-faults \
	netlist-ram-clock-faults netlist-faults-final clock-targets-faults

# Equivalence of the placed netlist with the RTL; the top Makefile calls it
# as 'equivalence'
.PHONY: equivalence
equivalence: eqcheck

#
# eqcheck refuses inputs reached through a symbolic link or lying in its own
# working folder, so it runs in the real folder with its inputs one below.
EQCHECK_BUILD := build/eqcheck
EQCHECK_LIBS := $(foreach flavor,LVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/fakeram7_256x34.lib $(LIB_DIR)/fakeram_256x64.lib
EQCHECK_WALL_S ?= 900
EQCHECK_THREADS ?= 4

# The stages of the synthesis run behind the placed netlist guide the search.
# Without them, or with another run's, the search ran out of time after 25
# minutes where it takes half a minute with them.
EQCHECK_HINTS ?= $(FLOW_BUILD)/synth/stages

# The flow writes the placed database with its DEF.
$(PLACED_DB): $(FLOW_RESULTS)/3_3_place_gp.def ;

$(EQCHECK_BUILD)/in/pse_top.v: $(PLACED_DB) tests/netlist/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$(EQCHECK_BUILD)/placed.v NETLIST_NO_SCAN_OUT=$@ \
		$(OPENROAD_EXE) -exit -no_init tests/netlist/write_netlist.tcl > $(EQCHECK_BUILD)/write_netlist.log

$(EQCHECK_BUILD)/in/ref.v: $(STAMPS)/synth.sha1
	mkdir -p $(dir $@)
	$(SYNTHESIS) ref --top pse_top $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		--ignore-assertions --findings $(EQCHECK_BUILD)/in/ref.findings -o $@ $(RTL_FILES)

$(EQCHECK_BUILD)/job.yaml: tools/eqcheck.yaml $(MAKEFILE_LIST)
	mkdir -p $(dir $@)
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)|; s|,\]|]|" \
		-e "s|@HINTS@|$$(cd $(EQCHECK_HINTS) && pwd -P)|" \
		-e "s|@WALL@|$(EQCHECK_WALL_S)|; s|@THREADS@|$(EQCHECK_THREADS)|" $< > $@

eqcheck: $(EQCHECK_BUILD)/in/pse_top.v $(EQCHECK_BUILD)/in/ref.v $(EQCHECK_BUILD)/job.yaml
	cd "$$(cd $(EQCHECK_BUILD) && pwd -P)" && rm -rf eqcheck.work.* && \
		status=0 && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
		grep -E 'Verdict|diagnosis' eqcheck.out || true; echo "eqcheck exit $$status"; test $$status -eq 0

# The same job on a copy of the netlist with one gate turned into its dual.
# It passes only when eqcheck finds the difference (exit 1).
EQCHECK_FAULT := $(EQCHECK_BUILD)/fault
eqcheck-fault: $(EQCHECK_BUILD)/in/pse_top.v $(EQCHECK_BUILD)/in/ref.v $(EQCHECK_BUILD)/job.yaml
	mkdir -p $(EQCHECK_FAULT)/in
	python3 tests/faults/damage_netlist.py $(EQCHECK_BUILD)/in/pse_top.v $(EQCHECK_FAULT)/in/pse_top.v swap cand0_ready
	cp $(EQCHECK_BUILD)/in/ref.v $(EQCHECK_BUILD)/in/ref.v.boxes $(EQCHECK_FAULT)/in/
	cp $(EQCHECK_BUILD)/job.yaml $(EQCHECK_FAULT)/job.yaml
	cd "$$(cd $(EQCHECK_FAULT) && pwd -P)" && rm -rf eqcheck.work.* && \
		status=0 && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
		grep -E 'Verdict' eqcheck.out || true; echo "eqcheck exit $$status on the damaged netlist"; \
		test $$status -eq 1

# Netlist simulations
#
# GATE_NETLIST is the netlist under test, the placed one until a routed one
# exists, and CHECK_OUT the folder of its results.
CHECKS_BUILD := build/checks
GATE_NETLIST ?= $(CHECKS_BUILD)/placed/pse_top.v
CHECK_OUT ?= $(CHECKS_BUILD)/placed
SIM_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v
SIM_THREADS ?= 4
NETLIST_SIM = $(SIMULATOR) sim -nospecify --threads $(SIM_THREADS) $(SIM_CELLS) \
	tb/models/fakeram7_256x34.v tb/models/fakeram_256x64.v $(GATE_NETLIST)
BENCH_PACKAGES := rtl/pse_pkg.sv rtl/pse_node_pkg.sv tb/pse_model_pkg.sv tb/pse_stim_pkg.sv

$(CHECKS_BUILD)/placed/pse_top.v: $(PLACED_DB) tests/netlist/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$@ \
		$(OPENROAD_EXE) -exit -no_init tests/netlist/write_netlist.tcl > $(dir $@)write_netlist.log

$(SIM_CELLS): tests/netlist/cell_models.py
	mkdir -p $(dir $@)
	python3 $< $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

netlist-checks: netlist-scan netlist-reset netlist-writeback netlist-workload netlist-ram-clock netlist-targets

# The chains against the scan plan, then a shift through every chain
netlist-scan: $(GATE_NETLIST) $(SIM_CELLS)
	mkdir -p $(CHECK_OUT)/scan
	status=0; python3 tests/netlist/scan_chains.py $(GATE_NETLIST) $(SIM_CELLS) $(CHECK_OUT)/scan/scan_chains.svh \
		--report $(CHAIN_REPORT) > $(CHECK_OUT)/scan/plan.log || status=$$?; \
		cat $(CHECK_OUT)/scan/plan.log; test $$status -eq 0
	$(NETLIST_SIM) -I $(CHECK_OUT)/scan tests/netlist/scan_shift_tb.sv --top scan_shift_tb \
		> $(CHECK_OUT)/scan/shift.log 2>&1 || true
	python3 tests/netlist/check_log.py $(CHECK_OUT)/scan/shift.log --require 'SCAN PASS'

# Every output at its level through and after each reset
netlist-reset: $(GATE_NETLIST) $(SIM_CELLS)
	mkdir -p $(CHECK_OUT)/reset
	$(NETLIST_SIM) tests/netlist/reset_tb.sv --top reset_tb > $(CHECK_OUT)/reset/reset.log 2>&1 || true
	python3 tests/netlist/check_log.py $(CHECK_OUT)/reset/reset.log --require 'RESET PASS'

# Runs of the top-level testbench on the netlist, with the write-back bound
# watched at the cost banks' pins: the sustained workload and the sparse
# quadrants of the extremes run
$(CHECK_OUT)/bench/%.log: $(GATE_NETLIST) $(SIM_CELLS) tests/netlist/writeback_tb.sv tb/pse_tb.sv
	mkdir -p $(dir $@)
	$(NETLIST_SIM) $(BENCH_PACKAGES) tb/pse_tb.sv tests/netlist/writeback_tb.sv --top writeback_tb \
		+test=$* +seed=1 > $@ 2>&1 || true

WRITEBACK_FIGURE := WRITEBACK \d+ reductions, \d+ parents checked, largest distance (\d+) cycles, \d+ errors
netlist-writeback: $(CHECK_OUT)/bench/workload.log $(CHECK_OUT)/bench/extremes.log
	for log in $^; do \
		python3 tests/netlist/check_log.py $$log --require 'WRITEBACK PASS' --figure '$(WRITEBACK_FIGURE)' 8; \
	done

netlist-workload: $(CHECK_OUT)/bench/workload.log
	python3 tests/netlist/check_log.py $< --require 'BENCH PASS' --figure 'FIGURE cycles_per_pass (\d+)' 2000

# Outline, SLVT share, clock tree and clock slew targets
TARGETS_DB ?= $(PLACED_DB)
TARGETS_SPEF ?=
TARGETS_CLOCK_TREE ?= optional
# The clock targets are measured on a routed block (TARGETS_CLOCK_TREE=required)
# at SS and at FF, one corner a run; CLOCK_PLAN_SHIFT moves the planned offsets.
CLOCK_PLAN_SHIFT ?= 0
# An ECO keeps the latest arrival and spread at SS and FF of the layout that
# it changes (CLOCK_BARS), with 0.5 ps for the wires that it routes again.
CLOCK_BARS ?=
CLOCK_BAR_TOLERANCE ?= 0.5
netlist-targets:
	status=0; \
	TARGETS_FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD_EXE) -exit -no_init tests/netlist/floorplan_targets.tcl \
		|| status=1; \
	TARGETS_DB=$(TARGETS_DB) TARGETS_SPEF=$(TARGETS_SPEF) TARGETS_CLOCK_TREE=$(TARGETS_CLOCK_TREE) \
		$(OPENROAD_EXE) -exit -no_init tests/netlist/targets.tcl || status=1; \
	if [ "$(TARGETS_CLOCK_TREE)" = required ]; then \
		for corner in SS FF; do \
			TARGETS_CORNER=$$corner TARGETS_DB=$(TARGETS_DB) TARGETS_SPEF=$(TARGETS_SPEF) CLOCK_PLAN_SHIFT=$(CLOCK_PLAN_SHIFT) \
				CLOCK_BARS="$(CLOCK_BARS)" CLOCK_BAR_TOLERANCE=$(CLOCK_BAR_TOLERANCE) \
				$(OPENROAD_EXE) -exit -no_init tests/netlist/clock_targets.tcl | grep -E '^(PASS|FAIL|INFO)|targets missed' \
				|| status=1; \
		done; \
	else \
		echo "N/A clock targets: measured on the routed block only"; \
	fi; \
	test $$status -eq 0

# The same checks on the routed block, for the sign-off run. Its chains are
# those stitched under the clock tree.
netlist-checks-final:
	$(MAKE) --no-print-directory netlist-checks GATE_NETLIST=$(FINAL_RESULTS)/6_final.v CHECK_OUT=$(CHECKS_BUILD)/final \
		CHAIN_REPORT=$(FLOW_WORK)/reports/asap7/pse/base/scan_chains_tree.txt \
		TARGETS_DB=$(FINAL_RESULTS)/6_final.odb TARGETS_SPEF=$(FINAL_RESULTS)/6_final.spef TARGETS_CLOCK_TREE=required

# Each netlist check once on a damaged netlist, where it must fail. The
# targets fail on the placed layout when a clock tree is required.
FAULTS ?= $(CHECKS_BUILD)/faults
netlist-faults: netlist-scan-faults netlist-reset-faults netlist-ram-clock-faults \
		$(GATE_NETLIST) $(SIM_CELLS) $(CHECK_OUT)/bench/workload.log
	mkdir -p $(FAULTS)
	python3 tests/faults/damage_netlist.py $(GATE_NETLIST) $(FAULTS)/writeback.v \
		tie 'g_bank_set[0].u_bank_set.g_cost[0].u_ram.u_ram' we_in 0
	! $(MAKE) --no-print-directory netlist-writeback GATE_NETLIST=$(FAULTS)/writeback.v \
		CHECK_OUT=$(FAULTS)/writeback
	sed -E 's/^FIGURE cycles_per_pass [0-9]+/FIGURE cycles_per_pass 2100/' $(CHECK_OUT)/bench/workload.log \
		> $(FAULTS)/workload.log
	! python3 tests/netlist/check_log.py $(FAULTS)/workload.log --figure 'FIGURE cycles_per_pass (\d+)' 2000
	! $(MAKE) --no-print-directory netlist-targets TARGETS_CLOCK_TREE=required

# The scan check with the scan enable of chain 3's first flop tied low, which
# the shift must find, with chain 7's first flop clocked from clk, and with
# chain 1's first flop moved in front of chain 2's, which leaves the clk
# chains 2 flops apart
SCAN_FIRST = sed -n 's/^chain $(1): [0-9]* flops, \(\S*\) to .*/\1/p' $(CHAIN_REPORT)
SCAN_PLAN = python3 tests/netlist/scan_chains.py $(1) $(SIM_CELLS) $(FAULTS)/scan_plan/plan.svh
netlist-scan-faults: $(GATE_NETLIST) $(SIM_CELLS)
	mkdir -p $(FAULTS)/scan_plan
	python3 tests/faults/damage_netlist.py $(GATE_NETLIST) $(FAULTS)/scan.v tie "$$($(call SCAN_FIRST,3))" SE 0
	! $(MAKE) --no-print-directory netlist-scan GATE_NETLIST=$(FAULTS)/scan.v CHECK_OUT=$(FAULTS)/scan
	grep -m 1 -E '^ERROR chain 3 cycle' $(FAULTS)/scan/scan/shift.log
	python3 tests/faults/damage_netlist.py $(GATE_NETLIST) $(FAULTS)/scan_plan/clock.v \
		move "$$($(call SCAN_FIRST,7))" CLK clk
	! $(call SCAN_PLAN,$(FAULTS)/scan_plan/clock.v) > $(FAULTS)/scan_plan/clock.log
	grep -E '^FAIL chain 7 lacks 0 cfg_clk flops and holds 1 others' $(FAULTS)/scan_plan/clock.log
	python3 tests/faults/damage_netlist.py $(GATE_NETLIST) $(FAULTS)/scan_plan/balance.v \
		bypass "$$($(call SCAN_FIRST,1))" --before "$$($(call SCAN_FIRST,2))"
	! $(call SCAN_PLAN,$(FAULTS)/scan_plan/balance.v) > $(FAULTS)/scan_plan/balance.log
	grep -E '^FAIL the clk chains hold [0-9]+ to [0-9]+ flops, more than one apart' $(FAULTS)/scan_plan/balance.log

# The reset check with cu_valid left floating and with cand0_ready stuck low,
# which is known but wrong from the first cycle after the power-up reset
netlist-reset-faults: $(GATE_NETLIST) $(SIM_CELLS)
	mkdir -p $(FAULTS)
	python3 tests/faults/damage_netlist.py $(GATE_NETLIST) $(FAULTS)/reset.v float cu_valid
	! $(MAKE) --no-print-directory netlist-reset GATE_NETLIST=$(FAULTS)/reset.v CHECK_OUT=$(FAULTS)/reset
	python3 tests/faults/damage_netlist.py $(GATE_NETLIST) $(FAULTS)/reset_ready.v stuck cand0_ready 0
	! $(MAKE) --no-print-directory netlist-reset GATE_NETLIST=$(FAULTS)/reset_ready.v CHECK_OUT=$(FAULTS)/reset_ready
	grep -E '^ERROR .*cand0_ready is 00000000 in cycle 18, want 00000001' $(FAULTS)/reset_ready/reset/reset.log

# The RAM clock check on the netlist with one gate held open, one access
# dropped and one enable unknown after reset
netlist-ram-clock-faults: $(CHECK_OUT)/ramclock/open.log $(CHECK_OUT)/ramclock/drop.log \
		$(CHECK_OUT)/ramclock/unknown.log
	! $(RAMCLOCK_VERDICT) $(CHECK_OUT)/ramclock/open.log > /dev/null
	grep -E $(RAMCLOCK_OPEN) $(CHECK_OUT)/ramclock/open.log
	! $(RAMCLOCK_VERDICT) $(CHECK_OUT)/ramclock/drop.log > /dev/null
	grep -E $(RAMCLOCK_DROP) $(CHECK_OUT)/ramclock/drop.log
	! $(RAMCLOCK_VERDICT) $(CHECK_OUT)/ramclock/unknown.log > /dev/null
	grep -E $(RAMCLOCK_UNKNOWN) $(CHECK_OUT)/ramclock/unknown.log

# The fault runs of the scan, reset and RAM clock checks on the routed netlist
netlist-faults-final:
	$(MAKE) --no-print-directory netlist-scan-faults netlist-reset-faults netlist-ram-clock-faults \
		GATE_NETLIST=$(FINAL_RESULTS)/6_final.v CHECK_OUT=$(CHECKS_BUILD)/final FAULTS=$(CHECKS_BUILD)/final/faults \
		CHAIN_REPORT=$(FLOW_WORK)/reports/asap7/pse/base/scan_chains_tree.txt

# The clock targets on the routed block against a plan moved by 40 ps
clock-targets-faults:
	! $(MAKE) --no-print-directory netlist-targets TARGETS_DB=$(FINAL_RESULTS)/6_final.odb \
		TARGETS_SPEF=$(FINAL_RESULTS)/6_final.spef TARGETS_CLOCK_TREE=required CLOCK_PLAN_SHIFT=40

# The floorplan and scan check on the routed block, whose chains were
# stitched again under the clock tree
check-floorplan-final: $(FINAL_RESULTS)/6_final.def
	CHECK_DEF=$< CHECK_NETLIST=$(FLOW_NETLIST) $(OPENROAD_EXE) -exit -no_init flow/check_floorplan.tcl

# Every port buffer within the specification's bound of its pin on the
# routed block, and the same check on a copy with cu_data[0]'s buffer moved to
# the middle of the die, where it must fail
PORT_BUFFERS_OUT := $(CHECKS_BUILD)/final/port_buffers
PORT_BUFFERS_CHECK = PORT_BUFFER_BOUND=$(PORT_BUFFER_BOUND) openroad -exit -no_init flow/check_port_buffers.tcl
.PHONY: port-buffers port-buffers-faults
port-buffers: $(FINAL_RESULTS)/6_final.def
	mkdir -p $(PORT_BUFFERS_OUT)
	PORT_DEF=$< PORT_BUFFERS_OUT=$(PORT_BUFFERS_OUT)/final.tsv $(PORT_BUFFERS_CHECK) > $(PORT_BUFFERS_OUT)/final.log 2>&1 \
		|| (grep -E '^(FAIL|    )|rror' $(PORT_BUFFERS_OUT)/final.log; false)
	grep -E '^PASS' $(PORT_BUFFERS_OUT)/final.log

# The same bound on the placed design, for every landing, with the clock
# ports left out until the tree is built
.PHONY: port-buffers-placed
port-buffers-placed: $(FLOW_RESULTS)/3_3_place_gp.def
	mkdir -p $(CHECKS_BUILD)/placed/port_buffers
	PORT_DEF=$< PORT_SKIP='clk cfg_clk' PORT_BUFFERS_OUT=$(CHECKS_BUILD)/placed/port_buffers/placed.tsv $(PORT_BUFFERS_CHECK) \
		> $(CHECKS_BUILD)/placed/port_buffers/placed.log 2>&1 \
		|| (grep -E '^(FAIL|    )|rror' $(CHECKS_BUILD)/placed/port_buffers/placed.log; false)
	grep -E '^PASS' $(CHECKS_BUILD)/placed/port_buffers/placed.log

port-buffers-faults: $(FINAL_RESULTS)/6_final.def port-buffers
	buffer=$$(awk -F'\t' '$$1 == "cu_data[0]" { print $$3 }' $(PORT_BUFFERS_OUT)/final.tsv); \
		test -n "$$buffer" && python3 tests/faults/damage_def.py $< $(PORT_BUFFERS_OUT)/far.def --to-centre "$$buffer"
	status=0; PORT_DEF=$(PORT_BUFFERS_OUT)/far.def PORT_BUFFERS_OUT=$(PORT_BUFFERS_OUT)/far.tsv $(PORT_BUFFERS_CHECK) \
		> $(PORT_BUFFERS_OUT)/far.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL|    )' $(PORT_BUFFERS_OUT)/far.log; \
		test $$status -ne 0 && grep -q '^FAIL .* port buffers beyond' $(PORT_BUFFERS_OUT)/far.log && \
		grep -q '^    cu_data\[0\]: ' $(PORT_BUFFERS_OUT)/far.log

# The same check on a placed DEF with two south pins exchanged and the first
# scan input of chain 3 taken off its net. It passes only when the check
# fails and names both faults.
FLOORPLAN_FAULTS := $(CHECKS_BUILD)/faults/floorplan
.PHONY: check-floorplan-final check-floorplan-faults
check-floorplan-faults: $(FLOW_RESULTS)/3_3_place_gp.def
	mkdir -p $(FLOORPLAN_FAULTS)
	flop=$$(sed -n 's/^chain 3: [0-9]* flops, \(\S*\) to .*/\1/p' $(CHAIN_REPORT)); \
		python3 tests/faults/damage_def.py $< $(FLOORPLAN_FAULTS)/placed.def \
		--swap-pins cand0_valid cand0_last --cut-scan "$$flop"
	status=0; CHECK_DEF=$(FLOORPLAN_FAULTS)/placed.def CHECK_NETLIST=$(FLOW_NETLIST) \
		$(OPENROAD_EXE) -exit -no_init flow/check_floorplan.tcl > $(FLOORPLAN_FAULTS)/check.log 2>&1 || status=$$?; \
		grep -E '^FAIL|Floorplan check' $(FLOORPLAN_FAULTS)/check.log; \
		test $$status -ne 0 && grep -q '^FAIL .* pins on the south edge in order' $(FLOORPLAN_FAULTS)/check.log && \
		grep -q '^FAIL chain 3: ' $(FLOORPLAN_FAULTS)/check.log

# Lane rate on the RTL with disjoint nodes on the two lanes, at three seeds.
# The alternate order (a new node on both lanes every cycle) leaves the
# interface's condition and must fail the same check.
LANES_OUT := build/checks/lanes
LANES_SEEDS := 1 2 3
LANES_SIM = $(SIMULATOR) sim -f $(LANES_OUT)/lanes.f --top lanes_tb
LANES_VERDICT = python3 tests/netlist/check_log.py --require 'LANES PASS' \
	--figure 'FIGURE stalled_lane_cycles (\d+)' 0

.PHONY: lanes lanes-faults
$(LANES_OUT)/lanes.f: tb/bench.f
	mkdir -p $(dir $@)
	grep -v 'pse_tb.sv' $< > $@
	echo tests/rtl/lanes_tb.sv >> $@

$(LANES_OUT)/%.log: $(LANES_OUT)/lanes.f tests/rtl/lanes_tb.sv $(RTL_FILES) tb/pse_model_pkg.sv tb/pse_stim_pkg.sv
	$(LANES_SIM) +order=$(word 1,$(subst _, ,$*)) +seed=$(word 2,$(subst _, ,$*)) > $@ 2>&1 || true

lanes: $(foreach seed,$(LANES_SEEDS),$(LANES_OUT)/disjoint_$(seed).log)
	status=0; for log in $^; do $(LANES_VERDICT) $$log || status=1; done; test $$status -eq 0

lanes-faults: $(LANES_OUT)/alternate_1.log
	! $(LANES_VERDICT) $<
	grep -E '^FIGURE stalled_lane_cycles [1-9]' $<

# RAM clock pulses against accesses, on the RTL with the workload. The held-open
# gate, the dropped access and the unknown enable must each fail it, for its
# own reason.
RAMCLOCK_OUT ?= build/checks/ramclock
RAMCLOCK_VERDICT = python3 tests/netlist/check_log.py --require 'RAMCLOCK PASS'
RAMCLOCK_OPEN = '^RAMCLOCK FAIL .*g_bank_set\[0\]\.g_cost\[0\]: [0-9]+ extra pulses'
RAMCLOCK_DROP = '^RAMCLOCK FAIL .*g_bank_set\[0\]\.g_cost\[0\]: 1 dropped accesses'
RAMCLOCK_UNKNOWN = '^RAMCLOCK FAIL g_bank_set\[0\]\.g_cost\[0\]: 1 unknown enables after reset, first at clk edge [0-9]+;$$'

.PHONY: ram-clock ram-clock-faults netlist-ram-clock
$(RAMCLOCK_OUT)/ram_clock.f: tb/bench.f
	mkdir -p $(dir $@)
	cp $< $@
	echo tests/netlist/ram_clock_tb.sv >> $@

$(RAMCLOCK_OUT)/rtl/%.log: $(RAMCLOCK_OUT)/ram_clock.f tests/netlist/ram_clock_tb.sv $(RTL_FILES) \
		tb/pse_tb.sv tb/pse_model_pkg.sv tb/pse_stim_pkg.sv
	mkdir -p $(dir $@)
	$(SIMULATOR) sim -f $< --top ram_clock_tb +test=workload +seed=1 +fault=$* > $@ 2>&1 || true

ram-clock: $(RAMCLOCK_OUT)/rtl/none.log
	$(RAMCLOCK_VERDICT) $<
	grep '^RAMCLOCK ' $<

ram-clock-faults: $(RAMCLOCK_OUT)/rtl/open.log $(RAMCLOCK_OUT)/rtl/drop.log $(RAMCLOCK_OUT)/rtl/unknown.log
	! $(RAMCLOCK_VERDICT) $(word 1,$^) > /dev/null
	grep -E $(RAMCLOCK_OPEN) $(word 1,$^)
	! $(RAMCLOCK_VERDICT) $(word 2,$^) > /dev/null
	grep -E $(RAMCLOCK_DROP) $(word 2,$^)
	! $(RAMCLOCK_VERDICT) $(word 3,$^) > /dev/null
	grep -E $(RAMCLOCK_UNKNOWN) $(word 3,$^)

# The same on the netlist, with its escaped names
$(CHECK_OUT)/ramclock/%.log: $(GATE_NETLIST) $(SIM_CELLS) tests/netlist/ram_clock_tb.sv tb/pse_tb.sv
	mkdir -p $(dir $@)
	$(NETLIST_SIM) $(BENCH_PACKAGES) tb/pse_tb.sv tests/netlist/ram_clock_tb.sv --top ram_clock_tb \
		+define+NETLIST +test=workload +seed=1 +fault=$* > $@ 2>&1 || true

netlist-ram-clock: $(CHECK_OUT)/ramclock/none.log
	$(RAMCLOCK_VERDICT) $<

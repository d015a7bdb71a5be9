# Okahandja-PSE: build, checks and hand-off views
#
# make ci        what every landing runs (about 20 minutes)
# make signoff   every level from a clean checkout to GDS, then sign-off of
#                the layout at 1.0 and 1.1 GHz, the project's own checks on it
#                and the views
#                (SIGNOFF_FLAGS=--record writes runs/signoff.csv)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

include tools/tools.mk
-include tools/checks.mk
-include tools/views.mk

SIGNOFF_CONFIG := signoff/pse.toml
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(FLOW_BUILD) $(SIGNOFF_FLAGS)
GRADE_1100 = -D grade=-1100 -D bench_period=0.909
PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def

.PHONY: ci nodes check-nodes docs configs function status-proof status-proof-faults place check-floorplan early layout signoff clean

# Node table
nodes:
	python3 scripts/node_table.py --out rtl/pse_node_pkg.sv

# The committed table must be the generator's output.
check-nodes:
	mkdir -p build/nodes
	python3 scripts/node_table.py --out build/nodes/pse_node_pkg.sv > build/nodes/figures.txt
	cmp build/nodes/pse_node_pkg.sv rtl/pse_node_pkg.sv
	cat build/nodes/figures.txt

# Documents
docs:
	mkdir -p build/doc
	for page in doc/*.rst README.rst runs/*.rst; do \
	  python3 -m docutils --halt=2 --report=2 $$page build/doc/$$(basename $$page .rst).html; \
	done

# The sign-off configuration read, without running a check
configs:
	signoff validate $(SIGNOFF_CONFIG)

# Lock, design description, testbench, coverage and mutants on the RTL
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# A replacing commit and a clear of STATUS bit 1 are two register accesses, so
# they never meet at one edge and their priority cannot be seen at the ports.
# The proof shows the swapped priority equal to the RTL; the damaged decode
# must fail it.
status-proof:
	tests/proofs/status_priority.sh tests/proofs/status_priority_swapped.patch build/proofs/status_priority

status-proof-faults:
	status=0; tests/proofs/status_priority.sh tests/proofs/status_clear_any_write.patch \
		build/proofs/status_clear_any_write || status=$$?; \
		test $$status -ne 0 && grep -q "Unproven .*status_clear" build/proofs/status_clear_any_write/prove.log

# Synthesis and the flow through global placement
place: $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK)

# Constraints and taps on the placed design, every mode and corner, at both
# speed grades
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early
	$(SIGNOFF) $(GRADE_1100) --early $(PLACED_DEF) --out build/signoff/early-1100

ci: check-nodes docs configs function status-proof status-proof-faults lanes lanes-faults ram-clock ram-clock-faults check-floorplan check-floorplan-faults port-buffers-placed equivalence early

# Clock tree, routing, GDS and the layout pictures
layout: layout-gds layout-images

# Every check of the sign-off command on the layout at both speed grades,
# then our own checks on it and the hand-off views
# Every part runs even when one before it fails, and the target fails at the
# end if any did, so that an open item still leaves the views behind.
# The two grades run one after the other. They share the record, and the
# fault check of each copies the project with its build folder once for
# every planted error, so two at once can fill the disk.
SIGNOFF_GRADE_JOBS = 1

.PHONY: signoff-grades signoff-1000 signoff-1100
signoff-grades: signoff-1000 signoff-1100

signoff-1000:
	$(SIGNOFF) --out build/signoff/pse

signoff-1100:
	$(SIGNOFF) $(GRADE_1100) --out build/signoff/pse-1100

signoff: layout
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_GRADE_JOBS) -O signoff-grades || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	$(MAKE) port-buffers port-buffers-faults || status=1; \
	$(MAKE) netlist-checks-final || status=1; \
	$(MAKE) netlist-faults-final || status=1; \
	$(MAKE) -j 4 VIEWS_THREADS=1 views views-faults || status=1; \
	test $$status -eq 0

clean:
	rm -rf build/*

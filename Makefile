# Okahandja-PSE: build, checks and hand-off views
#
# make ci        what every landing runs (about 20 minutes)
# make signoff   every level from a clean checkout to GDS, then sign-off,
#                the project's own checks on the routed block and the views
#                (SIGNOFF_FLAGS=--record writes runs/signoff.csv)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

include tools/tools.mk
-include tools/checks.mk
-include tools/views.mk

SIGNOFF_CONFIG := signoff/pse.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -D flow=$(FLOW_BUILD) $(SIGNOFF_FLAGS)
PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def

.PHONY: ci nodes check-nodes docs function place check-floorplan early layout signoff clean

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

# Lock, design description, testbench, coverage and mutants on the RTL
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Synthesis and the flow through global placement
place: $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK)

# Constraints and taps on the placed design, every mode and corner
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

ci: check-nodes docs function check-floorplan check-floorplan-faults equivalence early

# Clock tree, routing, GDS and the layout pictures
layout: layout-gds layout-images

# Every check of the sign-off command on the routed block, then our own
# netlist checks and the hand-off views
# Every part runs even when one before it fails, and the target fails at the
# end if any did, so that an open item still leaves the views behind.
signoff: layout
	status=0; \
	$(SIGNOFF) --out build/signoff/pse || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	$(MAKE) netlist-checks-final || status=1; \
	$(MAKE) -j 4 VIEWS_THREADS=1 views views-faults || status=1; \
	test $$status -eq 0

clean:
	rm -rf build/*

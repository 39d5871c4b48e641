THP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
PYTHON ?= python3

.DEFAULT_GOAL := bench

# per-stage targets of the physical flow, lane-synth to lane-final and top-synth to top-final
include $(THP_ROOT)/flow/flow.mk

# the project's own checks, each with a run on a bad input
include $(THP_ROOT)/checks/checks.mk

# bench on the RTL
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/thp_top.toml --only lock,design,bench,mutants

.PHONY: bench-ref
bench-ref:
	$(SIGNOFF) run signoff/thp_ref_sky130.toml --only lock,design,bench

# reference model
.PHONY: cases model-test
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# sky130 reference synthesis
REF_HOME = $(THP_ROOT)/build/ref
REF_RESULTS = $(REF_HOME)/results/sky130hd/thp_ref_sky130/base

.PHONY: ref
ref:
	mkdir -p $(REF_HOME)
	cd $(REF_HOME) && $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(THP_ROOT)/flow/thp_ref_sky130/config.mk WORK_HOME=$(REF_HOME) NUM_CORES=4 synth

.PHONY: ref-size
ref-size: ref
	$(SIGNOFF) run signoff/thp_ref_sky130.toml --only lock,design,bench,size

# constraints and taps before routing, on what CI builds of each level
.PHONY: early early-lane early-top early-ref
early: early-lane early-top early-ref

early-lane:
	$(SIGNOFF) run signoff/thp_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb

early-top:
	$(SIGNOFF) run signoff/thp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

early-ref:
	$(SIGNOFF) run signoff/thp_ref_sky130.toml --early $(REF_RESULTS)/1_2_yosys.v

# the checks that CI runs besides signoff: lane through global placement with its
# floorplan and scan targets, and the target check itself on a broken floorplan
.PHONY: ci-checks
ci-checks: lane-ci check-floorplan-fails

# every level from the RTL to GDS, then the whole sign-off of each; the lane goes
# first, because the top's check 'levels' reads the lane's own run
.PHONY: signoff
signoff: lane-abstract top-eco ref
	status=0; \
	$(SIGNOFF) run signoff/thp_lane.toml || status=1; \
	$(SIGNOFF) run signoff/thp_top.toml || status=1; \
	$(SIGNOFF) run signoff/thp_ref_sky130.toml --only lock,design,bench,size || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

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

# function checks with coverage for CI, the lane tested in place and by its own bench
# each run has its own folder, so that it never empties a run of record in build/signoff
FUNCTION_CHECKS = lock,design,bench,mutants,coverage

.PHONY: bench-top bench-lane
bench-top:
	$(SIGNOFF) run signoff/thp_top.toml --only $(FUNCTION_CHECKS) --out build/signoff/thp_top.bench

bench-lane:
	$(SIGNOFF) run signoff/thp_lane.toml --only $(FUNCTION_CHECKS) --out build/signoff/thp_lane.bench

.PHONY: bench-ref
bench-ref:
	$(SIGNOFF) run signoff/thp_ref_sky130.toml --only lock,design,bench

# reference model
.PHONY: cases model-test
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

# sky130 reference synthesis; the IHP levels' scaled wire parasitics (flow/set_rc.tcl), which
# the flow's makefiles export, do not apply to it
REF_HOME = $(THP_ROOT)/build/ref
REF_RESULTS = $(REF_HOME)/results/sky130hd/thp_ref_sky130/base

REF_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
REF_SRAMS = $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib)
REF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# synthesis, then its timing at each corner (flow/ref_timing.tcl: ideal clocks, no wires)
.PHONY: ref ref-synth ref-timing
ref: ref-synth
	$(MAKE) --no-print-directory ref-timing

ref-timing:
	@test -n "$(REF_SRAMS)" || { echo "ref-timing: no SRAM Liberty under $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib"; exit 1; }
	mkdir -p $(REF_HOME)/timing
	for corner in $(REF_CORNERS); do \
	  THP_ROOT=$(THP_ROOT) THP_REF_CELLS=$(REF_CELLS)/sky130_fd_sc_hd__$$corner.lib THP_REF_SRAMS="$(REF_SRAMS)" \
	    THP_REF_NETLIST=$(REF_RESULTS)/1_2_yosys.v THP_REF_CORNER=$$corner \
	    sta -no_init -no_splash -exit -threads 1 $(THP_ROOT)/flow/ref_timing.tcl > $(REF_HOME)/timing/$$corner.txt 2>&1 || exit 1; \
	  grep -q "^REF min worst" $(REF_HOME)/timing/$$corner.txt || { echo "ref-timing: no slack in $(REF_HOME)/timing/$$corner.txt"; exit 1; }; \
	  grep "^REF" $(REF_HOME)/timing/$$corner.txt; \
	done

# the flow's Makefile builds 1_2_yosys.v and 1_2_yosys.sdc by one recipe each, so under the
# parallel make of 'make signoff' two synthesis runs wrote the same files at once (run C11): it
# runs with one job, as the IHP levels' stages do
ref-synth:
	mkdir -p $(REF_HOME)
	cd $(REF_HOME) && $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(THP_ROOT)/flow/thp_ref_sky130/config.mk WORK_HOME=$(REF_HOME) NUM_CORES=4 \
	  LAYER_PARASITICS_FILE= synth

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

# every level from the RTL to GDS, then the whole sign-off of each and the project's checks.
# The lane's flow, the top's synthesis, the sky130 reference and the model run side by side;
# the top is placed from the lane's views after its tree while the lane is routed. The lane's
# sign-off goes first, because the top's check 'levels' reads the lane's own run. Each level's
# run records its figures in runs/signoff.csv, to be committed with the build's results. Start
# and end times of each step go to build/stage_times.log.
SIGNOFF_STATUS = $(THP_ROOT)/build/signoff_status
SIGNOFF_STEPS = signoff-lane signoff-top signoff-ref signoff-model signoff-figures signoff-checks

# tools, Python modules and kit files of every step below, looked up before the status folder
# is emptied, so that a missing one stops the build at once and not in its summary hours later
.PHONY: preflight
preflight:
	@THP_ROOT=$(THP_ROOT) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) SIGNOFF="$(SIGNOFF)" PYTHON="$(PYTHON)" \
	  KLAYOUT_PYTHON="$(KLAYOUT_PYTHON)" OPENROAD_EXE="$(OPENROAD_EXE)" bash $(THP_ROOT)/flow/preflight.sh

.PHONY: signoff signoff-lane signoff-top signoff-ref signoff-checks signoff-model signoff-figures
signoff: preflight
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@$(call stage_time,signoff,start)
	-$(MAKE) --no-print-directory -j8 -k signoff-lane signoff-top signoff-ref signoff-model signoff-figures top-synth
	-$(MAKE) --no-print-directory signoff-checks
	@$(call stage_time,signoff,end)
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  if [ -e $(SIGNOFF_STATUS)/$$step ]; then cat $(SIGNOFF_STATUS)/$$step; else echo "$$step not run"; status=1; fi; \
	  grep -q " 0$$" $(SIGNOFF_STATUS)/$$step 2>/dev/null || status=1; \
	done; exit $$status

# status NAME COMMAND: runs the command and records its exit status
status = $(call stage_time,$(1),start); status=0; $(2) || status=$$?; \
  echo "$(1) $$status" > $(SIGNOFF_STATUS)/$(1); $(call stage_time,$(1),end)

signoff-lane: lane-abstract
	@$(call status,signoff-lane,$(SIGNOFF) run signoff/thp_lane.toml --record)

signoff-top: top-eco signoff-lane
	@$(call status,signoff-top,$(SIGNOFF) run signoff/thp_top.toml --record)

signoff-ref: ref
	@$(call status,signoff-ref,$(SIGNOFF) run signoff/thp_ref_sky130.toml --only lock$(comma)design$(comma)bench$(comma)size)

# the levels' figures before their ECOs, read once the ECO has extracted the routed database
signoff-figures: lane-eco top-eco
	@$(call status,signoff-figures,$(MAKE) --no-print-directory lane-figures top-figures lane-clocks-routed top-clocks-routed)

signoff-model:
	@$(call status,signoff-model,$(MAKE) --no-print-directory model-test)

signoff-checks:
	@$(call status,signoff-checks,$(MAKE) --no-print-directory checks)

comma := ,

CHECKS_BUILD = $(THP_ROOT)/build/checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNED_TOP = $(THP_ROOT)/build/signoff/thp_top/layout/final.v
SIGNED_LANE = $(THP_ROOT)/build/signoff/thp_lane/layout/final.v

# the project's own checks, after the signoff runs
CHECKS = check-four-state check-four-state-netlist check-compare-ref check-scan-shift check-scan-shift-top \
  check-flat-timing check-tm2-spacing check-strict-antenna check-ir-share lane-check-routed top-check-routed

# each check on a bad input, where it must fail for the reason named
CHECKS_FAIL = check-four-state-fails check-compare-ref-fails check-scan-shift-fails check-flat-timing-fails \
  check-flat-timing-spef-fails check-lane-lef-obs-fails \
  check-tm2-spacing-fails check-strict-antenna-fails check-ir-share-fails

.PHONY: checks checks-fail $(CHECKS) $(CHECKS_FAIL) check-flat-timing-dry

# four at a time, each check's output kept together
checks:
	$(MAKE) --no-print-directory -C $(THP_ROOT) -k -j4 --output-sync=target $(CHECKS)

checks-fail:
	@status=0; for target in $(CHECKS_FAIL); do $(MAKE) --no-print-directory -C $(THP_ROOT) $$target || status=1; done; exit $$status

# expect_failure LOG PATTERN
expect_failure = if grep -q "^[a-z_0-9]*: PASS" $(1); then echo "the check passed a bad input"; exit 1; fi; \
  if grep -q "cannot run" $(1); then echo "the check could not run on the bad input"; exit 1; fi; \
  grep -q $(2) $(1) || { echo "the check did not fail for the expected reason"; exit 1; }; \
  echo "the check failed on its bad input, as it must"

# four-state simulation
check-four-state:
	$(PYTHON) $(THP_ROOT)/checks/four_state_sim.py

check-four-state-netlist:
	$(PYTHON) $(THP_ROOT)/checks/four_state_sim.py --netlist $(SIGNED_TOP) --netlist $(SIGNED_LANE)

check-four-state-fails:
	rm -rf $(CHECKS_BUILD)/four_state_bad && mkdir -p $(CHECKS_BUILD)/four_state_bad
	cp -r $(THP_ROOT)/rtl $(CHECKS_BUILD)/four_state_bad/
	sed -i "0,/reg_ack <= 1'b0;/{//d}" $(CHECKS_BUILD)/four_state_bad/rtl/thp_reg_front.sv
	-$(PYTHON) $(THP_ROOT)/checks/four_state_sim.py --sources $(CHECKS_BUILD)/four_state_bad \
	  --work $(CHECKS_BUILD)/four_state_bad/work > $(CHECKS_BUILD)/four_state_bad.log 2>&1
	@cat $(CHECKS_BUILD)/four_state_bad.log; $(call expect_failure,$(CHECKS_BUILD)/four_state_bad.log,"reg_ack is x")

# sky130 reference against the IHP netlists. The bad input leaves out the sky130 side, which takes longest to build.
check-compare-ref:
	$(PYTHON) $(THP_ROOT)/checks/compare_ref.py

check-compare-ref-fails:
	-$(PYTHON) $(THP_ROOT)/checks/compare_ref.py --invert "tone_out_data[0]" --targets rtl,ihp \
	  --work $(CHECKS_BUILD)/compare_ref_bad > $(CHECKS_BUILD)/compare_ref_bad.log 2>&1
	@cat $(CHECKS_BUILD)/compare_ref_bad.log; $(call expect_failure,$(CHECKS_BUILD)/compare_ref_bad.log,"output digests differ")

# scan shift through every chain
check-scan-shift:
	$(PYTHON) $(THP_ROOT)/checks/scan_shift.py --level thp_lane

check-scan-shift-top:
	$(PYTHON) $(THP_ROOT)/checks/scan_shift.py --level thp_top

check-scan-shift-fails:
	rm -rf $(CHECKS_BUILD)/scan_cut && mkdir -p $(CHECKS_BUILD)/scan_cut
	$(PYTHON) $(THP_ROOT)/checks/scan_shift.py --level thp_lane --write-netlist $(CHECKS_BUILD)/scan_cut/thp_lane.v \
	  --work $(CHECKS_BUILD)/scan_cut/netlist
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(CHECKS_BUILD)/scan_cut/thp_lane.v > $(CHECKS_BUILD)/scan_cut/thp_lane_cut.v
	-$(PYTHON) $(THP_ROOT)/checks/scan_shift.py --level thp_lane --netlist $(CHECKS_BUILD)/scan_cut/thp_lane_cut.v \
	  --work $(CHECKS_BUILD)/scan_cut/work > $(CHECKS_BUILD)/scan_cut.log 2>&1
	@cat $(CHECKS_BUILD)/scan_cut.log; $(call expect_failure,$(CHECKS_BUILD)/scan_cut.log,"reaches nothing")

# flat timing of the top with its lanes
check-flat-timing:
	$(PYTHON) $(THP_ROOT)/checks/flat_timing.py

check-flat-timing-dry:
	$(PYTHON) $(THP_ROOT)/checks/flat_timing.py --dry-run --work $(CHECKS_BUILD)/flat_timing_dry

check-flat-timing-fails:
	mkdir -p $(CHECKS_BUILD)/flat_timing_bad
	sed 's/-period 9.435 /-period 2.0 /' $(THP_ROOT)/constraints/thp_top.sdc > $(CHECKS_BUILD)/flat_timing_bad/thp_top.sdc
	-$(PYTHON) $(THP_ROOT)/checks/flat_timing.py --func-sdc $(CHECKS_BUILD)/flat_timing_bad/thp_top.sdc \
	  --work $(CHECKS_BUILD)/flat_timing_bad/work > $(CHECKS_BUILD)/flat_timing_bad.log 2>&1
	@cat $(CHECKS_BUILD)/flat_timing_bad.log; $(call expect_failure,$(CHECKS_BUILD)/flat_timing_bad.log,"negative slack")

# the lanes given the top's parasitics, whose names are not theirs
check-flat-timing-spef-fails:
	mkdir -p $(CHECKS_BUILD)/flat_timing_spef
	-$(PYTHON) $(THP_ROOT)/checks/flat_timing.py --lane-spef $(THP_ROOT)/build/signoff/thp_top/parasitics/slow_1p08V_125C.spef \
	  --work $(CHECKS_BUILD)/flat_timing_spef/work > $(CHECKS_BUILD)/flat_timing_spef.log 2>&1
	@cat $(CHECKS_BUILD)/flat_timing_spef.log; $(call expect_failure,$(CHECKS_BUILD)/flat_timing_spef.log,"spef names not in the netlist")

# TopMetal2 spacing of wide lines
check-tm2-spacing:
	$(KLAYOUT_PYTHON) $(THP_ROOT)/checks/tm2_spacing.py

check-tm2-spacing-fails:
	mkdir -p $(CHECKS_BUILD)
	$(KLAYOUT_PYTHON) $(THP_ROOT)/checks/tm2_spacing.py --draw-pair $(CHECKS_BUILD)/tm2_pair.gds --gap 4
	-$(KLAYOUT_PYTHON) $(THP_ROOT)/checks/tm2_spacing.py --gds $(CHECKS_BUILD)/tm2_pair.gds > $(CHECKS_BUILD)/tm2_pair.log 2>&1
	@cat $(CHECKS_BUILD)/tm2_pair.log; $(call expect_failure,$(CHECKS_BUILD)/tm2_pair.log,"TM2.bR violations")

# antenna ratios of the top's GDS, the lanes in place, under a strict copy of the kit's deck
check-strict-antenna:
	$(KLAYOUT_PYTHON) $(THP_ROOT)/checks/strict_antenna.py

check-strict-antenna-fails:
	mkdir -p $(CHECKS_BUILD)
	$(KLAYOUT_PYTHON) $(THP_ROOT)/checks/strict_antenna.py --draw-gate $(CHECKS_BUILD)/antenna_gate.gds --plate 10
	-$(KLAYOUT_PYTHON) $(THP_ROOT)/checks/strict_antenna.py --gds $(CHECKS_BUILD)/antenna_gate.gds --top antenna_gate \
	  --work $(CHECKS_BUILD)/strict_antenna_bad > $(CHECKS_BUILD)/strict_antenna_bad.log 2>&1
	@cat $(CHECKS_BUILD)/strict_antenna_bad.log; $(call expect_failure,$(CHECKS_BUILD)/strict_antenna_bad.log,"over 220")

# shares of the static drop
check-ir-share:
	$(PYTHON) $(THP_ROOT)/checks/ir_share.py

check-ir-share-fails:
	mkdir -p $(CHECKS_BUILD)
	-$(PYTHON) $(THP_ROOT)/checks/ir_share.py --lane $(THP_ROOT)/tests/cases/ir_share/thp_lane.json \
	  --top $(THP_ROOT)/tests/cases/ir_share/thp_top.json > $(CHECKS_BUILD)/ir_share_bad.log 2>&1
	@cat $(CHECKS_BUILD)/ir_share_bad.log; $(call expect_failure,$(CHECKS_BUILD)/ir_share_bad.log,"over 3%")

# the lane abstract's held obstruction box on shapes that reach past it
check-lane-lef-obs-fails:
	mkdir -p $(CHECKS_BUILD)
	cp $(THP_ROOT)/tests/cases/lane_lef/thp_lane_wide.lef $(CHECKS_BUILD)/thp_lane_wide.lef
	@if $(PYTHON) $(THP_ROOT)/flow/lane_lef_obs.py $(CHECKS_BUILD)/thp_lane_wide.lef > $(CHECKS_BUILD)/lane_lef_obs_bad.log 2>&1; then \
	  cat $(CHECKS_BUILD)/lane_lef_obs_bad.log; echo "lane_lef_obs held an obstruction that reaches past its box"; exit 1; fi
	@cat $(CHECKS_BUILD)/lane_lef_obs_bad.log; grep -q "reaches past" $(CHECKS_BUILD)/lane_lef_obs_bad.log && \
	  echo "lane_lef_obs failed on its bad input, as it must"

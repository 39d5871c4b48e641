# Hand-off views of thp_lane and thp_top from the final databases of their ECO variants: GDS,
# LEF abstract, a Liberty timing model of the functional mode for each corner (each written in a
# session with that corner alone), the netlist with and without supply pins, the extraction at
# each corner as sign-off scales it, the constraints of the functional and the scan shift mode
# with their port budgets resolved, and the spare map. The sky130 reference synthesis comes
# from 'make ref': its netlist, its cell statistics and its timing at each of its corners.
# Nothing here is committed; MANIFEST.txt names the commit and the run.
HANDOFF = $(THP_ROOT)/build/handoff
HANDOFF_CORNERS = slow fast typ
# the run that made the databases, as the run records name it
RUN ?= unnamed
# runs/signoff.csv is left out of the test for local changes: sign-off's --record rewrites it
# within make signoff, so it is an output of the run, and no stage reads it
HANDOFF_COMMIT = $(shell cd $(THP_ROOT) && git rev-parse HEAD)$(shell cd $(THP_ROOT) && git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo "-modified")

# handoff_level PREFIX LEVEL THREADS LEF: views of one level, after its final database. The
# constraints of each mode are written by flow/handoff_sdc.tcl in a session of that mode, and the
# Liberty views from the functional ones by flow/lane_views.tcl, each corner in a session of its
# own. LEF is 1 where that session writes the abstract too (the top); the lane's abstract is the
# one that the top read (lane-abstract).
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1):
	rm -rf $(HANDOFF)/$(2) && mkdir -p $(HANDOFF)/$(2)
	$(call orfs,$(2),$(3)) FLOW_VARIANT=eco run RUN_SCRIPT=$(THP_ROOT)/flow/handoff_netlist.tcl \
	  RUN_LOG_NAME_STEM=handoff_netlist
	for mode in func shift; do \
	  $(call orfs,$(2),$(3)) FLOW_VARIANT=eco CORNERS=typ THP_HANDOFF_MODE=$$$$mode \
	    run RUN_SCRIPT=$(THP_ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$$$mode || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(call orfs,$(2),$(3)) FLOW_VARIANT=eco CORNERS=$$$$corner THP_VIEW_SDC=handoff_func.sdc \
	    THP_VIEW_NAME=$(2)_handoff THP_VIEW_LEF=$(4) \
	    run RUN_SCRIPT=$(THP_ROOT)/flow/lane_views.tcl RUN_LOG_NAME_STEM=handoff_views_$$$$corner || exit 1; \
	done
	eco=$(FLOW_BUILD)/$(2)/results/ihp-sg13g2/$(2)/eco; \
	cp $$$$eco/6_final.gds $(HANDOFF)/$(2)/$(2).gds && \
	cp $$$$eco/$(2).lef $(HANDOFF)/$(2)/$(2).lef && \
	cp $$$$eco/6_final_handoff.v $(HANDOFF)/$(2)/$(2).v && \
	cp $$$$eco/6_final_pg.v $(HANDOFF)/$(2)/$(2)_pg.v && \
	cp $$$$eco/handoff_func.sdc $(HANDOFF)/$(2)/$(2)_func.sdc && \
	cp $$$$eco/handoff_shift.sdc $(HANDOFF)/$(2)/$(2)_shift.sdc && \
	cp $$$$eco/spare_map.csv $(HANDOFF)/$(2)/$(2)_spare_map.csv && \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $$$$eco/$(2)_handoff_$$$$corner.lib $(HANDOFF)/$(2)/$(2)_$$$$corner.lib && \
	  cp $$$$eco/6_final_view_$$$$corner.spef $(HANDOFF)/$(2)/$(2)_$$$$corner.spef || exit 1; \
	done
endef

$(eval $(call handoff_level,lane,thp_lane,$(LANE_THREADS),0))
$(eval $(call handoff_level,top,thp_top,$(TOP_THREADS),1))

.PHONY: handoff
handoff: lane-abstract top-eco
	$(MAKE) --no-print-directory -f $(THP_ROOT)/flow/flow.mk handoff-lane handoff-top
	$(MAKE) --no-print-directory -C $(THP_ROOT) ref
	mkdir -p $(HANDOFF)/thp_ref_sky130
	cp $(THP_ROOT)/build/ref/results/sky130hd/thp_ref_sky130/base/1_2_yosys.v $(HANDOFF)/thp_ref_sky130/thp_ref_sky130.v
	cp $(THP_ROOT)/build/ref/reports/sky130hd/thp_ref_sky130/base/synth_stat.txt $(HANDOFF)/thp_ref_sky130/synth_stat.txt
	for corner in $(REF_CORNERS); do \
	  cp $(THP_ROOT)/build/ref/timing/$$corner.txt $(HANDOFF)/thp_ref_sky130/timing_$$corner.txt || exit 1; \
	done
	$(PYTHON) $(THP_ROOT)/flow/handoff_manifest.py $(HANDOFF) --commit $(HANDOFF_COMMIT) --run "$(RUN)"

# handoff-check: each level's constraint files of both modes, loaded with its hand-off netlist and
# extraction and the kit's Liberty in a plain OpenSTA session (flow/handoff_check.tcl), with the
# sign-off tool's folder hidden under an empty one (unshare needs root). The top is read flat,
# with the lanes' netlists and extraction, in both modes, and with the lanes' Liberty views in the
# functional mode, which those views model. Reports in build/handoff_check, summed up in
# summary.txt, beside the hand-off folder and outside its manifest.
SIGNOFF_DIR = /opt/signoff
HANDOFF_CHECK = $(THP_ROOT)/build/handoff_check
CHECK_CORNERS = slow fast
check_stdcell = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
check_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_$(2).lib
check_corner_slow = slow_1p08V_125C
check_corner_fast = fast_1p32V_m55C
check_cell_slow = slow_1p08V_125C
check_cell_fast = fast_1p32V_m40C
check_libs = $(call check_stdcell,$(check_cell_$(1))) \
  $(foreach sram,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
    $(call check_sram,$(sram),$(check_corner_$(1))))
# check_item LEVEL MODE CORNER LANES: one session
define check_item
.PHONY: handoff-check-$(1)-$(2)-$(3)-$(4)
handoff-check-$(1)-$(2)-$(3)-$(4):
	THP_CHECK_DIR=$(HANDOFF) THP_CHECK_LEVEL=$(1) THP_CHECK_MODE=$(2) THP_CHECK_CORNER=$(3) \
	  THP_CHECK_LANE=$(4) THP_CHECK_LIBS="$(call check_libs,$(3))" \
	  THP_CHECK_OUT=$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_$(4).txt \
	  unshare -m sh -c 'mount -t tmpfs none $(SIGNOFF_DIR) && exec sta -no_init -no_splash -exit $(THP_ROOT)/flow/handoff_check.tcl' \
	  > $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_$(4).log 2>&1 || { tail -3 $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_$(4).log; exit 1; }
HANDOFF_CHECK_ITEMS += handoff-check-$(1)-$(2)-$(3)-$(4)
endef
$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_item,thp_lane,$(mode),$(corner),none))))
$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_item,thp_top,$(mode),$(corner),netlist))))
$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_item,thp_top,func,$(corner),model)))

.PHONY: handoff-check
handoff-check:
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	for item in $(HANDOFF_CHECK_ITEMS); do \
	  $(MAKE) --no-print-directory -f $(THP_ROOT)/flow/flow.mk $$item || exit 1; \
	done
	cd $(HANDOFF_CHECK) && grep -H FIGURE *.txt > summary.txt && cat summary.txt

# Hand-off views of thp_lane and thp_top from the final databases of their ECO variants: GDS,
# LEF abstract, a Liberty timing model for each corner (each written in a session with that
# corner alone), the netlist with and without supply pins, the extraction at each corner as
# sign-off scales it, and the constraints of each mode. The sky130 reference synthesis comes
# from 'make ref': its netlist, its cell statistics and its timing at each of its corners.
# Nothing here is committed; MANIFEST.txt names the commit and the run.
HANDOFF = $(THP_ROOT)/build/handoff
HANDOFF_CORNERS = slow fast typ
# the run that made the databases, as the run records name it
RUN ?= unnamed
# runs/signoff.csv is left out of the test for local changes: sign-off's --record rewrites it
# within make signoff, so it is an output of the run, and no stage reads it
HANDOFF_COMMIT = $(shell cd $(THP_ROOT) && git rev-parse HEAD)$(shell cd $(THP_ROOT) && git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo "-modified")

# timing views and abstract of the top, each corner in a session of its own; the lane's come
# from lane-abstract, which the top's ECO and sign-off read
.PHONY: top-views
top-views:
	for corner in $(HANDOFF_CORNERS); do \
	  $(call orfs,thp_top,$(TOP_THREADS)) FLOW_VARIANT=eco CORNERS=$$corner \
	    run RUN_SCRIPT=$(THP_ROOT)/flow/lane_views.tcl RUN_LOG_NAME_STEM=top_views_$$corner || exit 1; \
	done

# handoff_level PREFIX LEVEL THREADS: views of one level, after its final database
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1):
	rm -rf $(HANDOFF)/$(2) && mkdir -p $(HANDOFF)/$(2)
	$(call orfs,$(2),$(3)) FLOW_VARIANT=eco run RUN_SCRIPT=$(THP_ROOT)/flow/handoff_netlist.tcl \
	  RUN_LOG_NAME_STEM=handoff_netlist
	eco=$(FLOW_BUILD)/$(2)/results/ihp-sg13g2/$(2)/eco; \
	cp $$$$eco/6_final.gds $(HANDOFF)/$(2)/$(2).gds && \
	cp $$$$eco/$(2).lef $(HANDOFF)/$(2)/$(2).lef && \
	cp $$$$eco/6_final.v $(HANDOFF)/$(2)/$(2).v && \
	cp $$$$eco/6_final_pg.v $(HANDOFF)/$(2)/$(2)_pg.v && \
	cp $$$$eco/6_final.sdc $(HANDOFF)/$(2)/$(2)_func.sdc && \
	cp $$$$eco/spare_map.csv $(HANDOFF)/$(2)/$(2)_spare_map.csv && \
	cp $(THP_ROOT)/constraints/$(2)_shift.sdc $(HANDOFF)/$(2)/$(2)_shift.sdc && \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $$$$eco/$(2)_$$$$corner.lib $(HANDOFF)/$(2)/$(2)_$$$$corner.lib && \
	  cp $$$$eco/6_final_view_$$$$corner.spef $(HANDOFF)/$(2)/$(2)_$$$$corner.spef || exit 1; \
	done
endef

$(eval $(call handoff_level,lane,thp_lane,$(LANE_THREADS)))
$(eval $(call handoff_level,top,thp_top,$(TOP_THREADS)))

.PHONY: handoff
handoff: lane-abstract top-eco
	$(MAKE) --no-print-directory -f $(THP_ROOT)/flow/flow.mk top-views
	$(MAKE) --no-print-directory -f $(THP_ROOT)/flow/flow.mk handoff-lane handoff-top
	$(MAKE) --no-print-directory -C $(THP_ROOT) ref
	mkdir -p $(HANDOFF)/thp_ref_sky130
	cp $(THP_ROOT)/build/ref/results/sky130hd/thp_ref_sky130/base/1_2_yosys.v $(HANDOFF)/thp_ref_sky130/thp_ref_sky130.v
	cp $(THP_ROOT)/build/ref/reports/sky130hd/thp_ref_sky130/base/synth_stat.txt $(HANDOFF)/thp_ref_sky130/synth_stat.txt
	for corner in $(REF_CORNERS); do \
	  cp $(THP_ROOT)/build/ref/timing/$$corner.txt $(HANDOFF)/thp_ref_sky130/timing_$$corner.txt || exit 1; \
	done
	$(PYTHON) $(THP_ROOT)/flow/handoff_manifest.py $(HANDOFF) --commit $(HANDOFF_COMMIT) --run "$(RUN)"

THP_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = $(THP_ROOT)/build/flow
OPENROAD_EXE ?= openroad
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# thread counts are pinned, because placement and routing results depend on them
LANE_THREADS = 6
TOP_THREADS = 8
TOP_ECO_THREADS = 12

# synth ends at the netlist, so that the top synthesizes before the lane views exist
FLOW_STAGES = synth floorplan place cts route final
ORFS_STAGES = synth floorplan place cts route finish
ORFS_CLEANS = clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish
ORFS_RESULTS = 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb

include $(THP_ROOT)/flow/common.mk
PYTHON ?= python3

# inputs of each stage besides its section of the level's config.mk; a stage restarts
# when the content of its inputs or of an earlier stage's changes
STAGE_INPUTS_synth = $(THP_ROOT)/flow/common.mk
STAGE_INPUTS_floorplan = $(addprefix $(THP_ROOT)/flow/,floorplan.py macro_place.tcl scan_replace.tcl \
  make_tracks.tcl fastroute.tcl set_rc.tcl)
STAGE_INPUTS_place = $(addprefix $(THP_ROOT)/flow/,scan_stitch.tcl post_global_place.tcl tie_merge.tcl \
  spare_cells.tcl)
STAGE_INPUTS_cts = $(addprefix $(THP_ROOT)/flow/,post_cts.tcl clock_repair.tcl gate_balance.tcl \
  port_clock.tcl early_clock.tcl fanout_trees.tcl sram_pins.tcl slew_drivers.tcl clock_fanout.tcl \
  spare_cells.tcl)
STAGE_INPUTS_route = $(addprefix $(THP_ROOT)/flow/,global_route.tcl grt_repair.tcl lane_global_route.tcl)
STAGE_INPUTS_final =

LEVEL_INPUTS_lane_synth = $(THP_LANE_RTL_FILES) $(THP_LANE_SDC)
LEVEL_INPUTS_lane_floorplan = $(THP_ROOT)/flow/pdn_lane.tcl
LEVEL_INPUTS_lane_cts = $(THP_LANE_SDC)
LEVEL_INPUTS_top_synth = $(THP_RTL_FILES) $(THP_TOP_SDC) $(THP_ROOT)/flow/synth_top.tcl
LEVEL_INPUTS_top_floorplan = $(THP_ROOT)/flow/pdn_top.tcl $(wildcard $(LANE_RESULTS)/thp_lane.lef)
LEVEL_INPUTS_top_place = $(THP_ROOT)/flow/post_resize.tcl $(THP_ROOT)/flow/pre_detail_place.tcl
LEVEL_INPUTS_top_cts = $(THP_TOP_SDC)
LEVEL_INPUTS_top_route = $(THP_ROOT)/flow/top_global_route.tcl $(THP_ROOT)/flow/top_layers.tcl

# stamps PREFIX LEVEL
stamps = $(PYTHON) $(THP_ROOT)/flow/stamps.py --work $(FLOW_BUILD)/$(2) \
  --results $(FLOW_BUILD)/$(2)/results/ihp-sg13g2/$(2)/base --config $(THP_ROOT)/flow/$(2)/config.mk \
  $(foreach s,$(FLOW_STAGES),--$(s) $(STAGE_INPUTS_$(s)) $(LEVEL_INPUTS_$(1)_$(s)))

stage_index = $(strip $(foreach n,1 2 3 4 5 6,$(if $(filter $(1),$(word $(n),$(FLOW_STAGES))),$(n))))
cleans_from = $(wordlist $(call stage_index,$(1)),6,$(ORFS_CLEANS))

LANE_RESULTS = $(FLOW_BUILD)/thp_lane/results/ihp-sg13g2/thp_lane/base
TOP_RESULTS = $(FLOW_BUILD)/thp_top/results/ihp-sg13g2/thp_top/base

# the top is placed and routed on the lane's views after its tree (lane-abstract-early), while
# the lane is routed; its ECO and sign-off read the routed lane's views
ORFS_ARGS_thp_top_stages = THP_LANE_VIEWS=$(LANE_RESULTS)

# orfs LEVEL THREADS; the stages of one level run one after another
orfs = mkdir -p $(FLOW_BUILD)/$(1) && cd $(FLOW_BUILD)/$(1) && \
  $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(THP_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) NUM_CORES=$(2)

# start and end of each step of a build, in seconds since the epoch
STAGE_TIMES = $(THP_ROOT)/build/stage_times.log
stage_time = mkdir -p $(THP_ROOT)/build && echo "$(1) $(2) $$(date +%s)" >> $(STAGE_TIMES)

# stage PREFIX LEVEL THREADS STAGE PREVIOUS
define stage
.PHONY: $(1)-$(4)
$(1)-$(4): $(1)-$(or $(filter-out x,$(5)),restart)
	@from=$$$$($$(call stamps,$(1),$(2)) --action prepare --stage $(4)) || exit 1; \
	built=$(FLOW_BUILD)/$(2)/results/ihp-sg13g2/$(2)/base; \
	if [ -n "$$$$from" ] && [ -e $$$$built/$$$$(echo $(ORFS_RESULTS) | cut -d' ' -f$$$$(echo $(FLOW_STAGES) | tr ' ' '\n' | grep -n -x "$$$$from" | cut -d: -f1)) ] && \
	   [ "$(RESTART)" != 1 ]; then \
	  echo "$(1)-$(4): the inputs of $$$$from changed. Give RESTART=1 to rebuild from $$$$from, or record"; \
	  echo "the inputs as unchanged with 'make $(1)-accept STAGE=$(4)' where the change does not reach this level"; \
	  exit 1; \
	fi; \
	if [ -n "$$$$from" ]; then \
	  echo "$(1)-$(4): the inputs of $$$$from changed, restarting from $$$$from"; \
	  first=$$$$(echo $(FLOW_STAGES) | tr ' ' '\n' | grep -n -x "$$$$from" | cut -d: -f1); \
	  $$(call orfs,$(2),$(3)) $$$$(echo $(ORFS_CLEANS) | cut -d' ' -f$$$$first-); \
	fi
	@$$(call stage_time,$(1)-$(4),start)
	$$(call orfs,$(2),$(3)) $(ORFS_ARGS_$(2)_stages) $(if $(filter synth,$(4)),$(FLOW_BUILD)/$(2)/results/ihp-sg13g2/$(2)/base/1_2_yosys.v,$(word $(call stage_index,$(4)),$(ORFS_STAGES)))
	@$$(call stamps,$(1),$(2)) --action record --stage $(4)
	@$$(call stage_time,$(1)-$(4),end)
endef

# records the current inputs of a level's stages up to STAGE as those of its databases, for a
# change that does not reach the level, such as a comment or the other level's floorplan
define accept
.PHONY: $(1)-accept
$(1)-accept:
	@for stage in $$(wordlist 1,$$(call stage_index,$$(STAGE)),$(FLOW_STAGES)); do \
	  $$(call stamps,$(1),$(2)) --action record --stage $$$$stage || exit 1; \
	done
endef

$(eval $(call accept,lane,thp_lane))
$(eval $(call accept,top,thp_top))

# FROM=STAGE restarts a level from that stage
define restart
.PHONY: $(1)-restart
$(1)-restart:
ifneq ($(FROM),)
	$$(call orfs,$(2),$(3)) $$(call cleans_from,$(FROM))
endif
endef

$(eval $(call restart,lane,thp_lane,$(LANE_THREADS)))
$(eval $(call restart,top,thp_top,$(TOP_THREADS)))
$(foreach n,1 2 3 4 5 6,$(eval $(call stage,lane,thp_lane,$(LANE_THREADS),$(word $(n),$(FLOW_STAGES)),$(word $(n),x $(FLOW_STAGES)))))
$(foreach n,1 2 3 4 5 6,$(eval $(call stage,top,thp_top,$(TOP_THREADS),$(word $(n),$(FLOW_STAGES)),$(word $(n),x $(FLOW_STAGES)))))

# global route alone, where congestion and timing ideas are judged
.PHONY: lane-grt top-grt
lane-grt: lane-cts
	$(call orfs,thp_lane,$(LANE_THREADS)) grt

top-grt: top-cts
	$(call orfs,thp_top,$(TOP_THREADS)) $(ORFS_ARGS_thp_top_stages) grt

# the top's floorplan needs the lane's outline and pins, its ECO the routed lane's views
top-floorplan: lane-abstract-early
top-eco: lane-abstract

# ECO on a routed level, in a flow variant of its own so that the routed database stays
# the restart point, then the flow's own fill, final report and GDS on the result
LANE_ECO = $(FLOW_BUILD)/thp_lane/results/ihp-sg13g2/thp_lane/eco
TOP_ECO = $(FLOW_BUILD)/thp_top/results/ihp-sg13g2/thp_top/eco

# rounds of the ECO, the same script in each. One round closed both levels in runs L14 and T14
# (lane +0.140 ns setup and +0.070 ns hold, top +0.046 and +0.010 at sign-off), while a second
# crashed on the lane and, on the top, did not end its antenna repair's detailed route
ECO_ROUNDS_lane = 1
ECO_ROUNDS_top = 1

ECO_SCRIPTS = $(addprefix $(THP_ROOT)/flow/,eco_extract.tcl eco.tcl sram_pins.tcl slew_drivers.tcl \
  removal.tcl global_route.tcl top_layers.tcl set_rc.tcl eco_new_nets.tcl)

# eco_stamp RESULTS PREFIX: the content stamp of a level's ECO, from its routed database's stamp,
# the ECO's scripts and its number of rounds
eco_stamp = $$( (cat $(1)/base/.stamp_route $(ECO_SCRIPTS); echo $(ECO_ROUNDS_$(2))) | sha1sum | cut -c1-40)

# eco PREFIX LEVEL THREADS
define eco
.PHONY: $(1)-eco $(1)-eco-accept
$(1)-eco: $(1)-route
	@results=$(FLOW_BUILD)/$(2)/results/ihp-sg13g2/$(2); \
	stamp=$$(call eco_stamp,$$$$results,$(1)); \
	if [ -e $$$$results/eco/6_final.gds ] && [ "$$$$(cat $$$$results/eco/.stamp_eco 2>/dev/null)" = "$$$$stamp" ]; then \
	  echo "$(1)-eco: up to date"; exit 0; \
	fi; \
	$$(call stage_time,$(1)-eco,start); \
	rm -rf $$$$results/eco && mkdir -p $$$$results/eco && \
	input=../base/5_route; \
	for round in $$$$(seq 1 $(ECO_ROUNDS_$(1))); do \
	  if [ $$$$round -gt 1 ]; then \
	    input=5_route_round$$$$((round - 1)); \
	    cp $$$$results/eco/5_route.odb $$$$results/eco/$$$$input.odb && \
	    cp $$$$results/eco/5_route.sdc $$$$results/eco/$$$$input.sdc || exit 1; \
	  fi; \
	  $$(call orfs,$(2),$(3)) FLOW_VARIANT=eco THP_ECO_INPUT=$$$$input THP_ECO_SPEF=5_route_eco$$$$round.spef \
	    run RUN_SCRIPT=$(THP_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$$$round && \
	  $$(call orfs,$(2),$(3)) FLOW_VARIANT=eco THP_ECO_INPUT=$$$$input THP_ECO_SPEF=5_route_eco$$$$round.spef \
	    run RUN_SCRIPT=$(THP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$$$round || exit 1; \
	done; \
	$$(call orfs,$(2),$(3)) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	echo $$$$stamp > $$$$results/eco/.stamp_eco && \
	$$(call stage_time,$(1)-eco,end)

# records the current ECO scripts as those of the level's ECO database, where a change of a
# script does not reach this level
$(1)-eco-accept:
	@results=$(FLOW_BUILD)/$(2)/results/ihp-sg13g2/$(2); \
	test -e $$$$results/eco/6_final.gds && echo $$(call eco_stamp,$$$$results,$(1)) > $$$$results/eco/.stamp_eco
endef

$(eval $(call eco,lane,thp_lane,$(LANE_THREADS)))
$(eval $(call eco,top,thp_top,$(TOP_ECO_THREADS)))

# timing views of the lane after its ECO (flow/lane_views.tcl), each corner in a session of its
# own, so that the fast view does not take the slow corner's clock-to-output
.PHONY: lane-abstract
lane-abstract: lane-eco
	@if [ -e $(LANE_ECO)/thp_lane.lef ] && [ -e $(LANE_ECO)/thp_lane_typ.lib ] && \
	   cmp -s $(LANE_ECO)/.stamp_eco $(LANE_ECO)/.stamp_views; then \
	  echo "lane-abstract: up to date"; \
	else \
	  $(MAKE) --no-print-directory -f $(THP_ROOT)/flow/flow.mk lane-abstract-only && \
	  cp $(LANE_ECO)/.stamp_eco $(LANE_ECO)/.stamp_views; \
	fi

.PHONY: lane-abstract-only
lane-abstract-only:
	@$(call stage_time,lane-abstract,start)
	for corner in slow fast typ; do \
	  $(call orfs,thp_lane,$(LANE_THREADS)) FLOW_VARIANT=eco CORNERS=$$corner \
	    run RUN_SCRIPT=$(THP_ROOT)/flow/lane_views.tcl RUN_LOG_NAME_STEM=lane_views_$$corner || exit 1; \
	done
	$(PYTHON) $(THP_ROOT)/flow/lane_lef_obs.py $(LANE_ECO)/thp_lane.lef
	$(OPENROAD_EXE) -exit -no_init -no_splash -python $(THP_ROOT)/flow/lane_lef_antenna.py \
	  --odb $(LANE_ECO)/6_final.odb --lef $(LANE_ECO)/thp_lane.lef
	@$(call stage_time,lane-abstract,end)

# views of the lane after its tree (flow/lane_views.tcl on 4_cts), in the base variant, for the
# top's stages up to routing; remade only when the lane's tree changed
.PHONY: lane-abstract-early
lane-abstract-early: lane-cts
	@if [ -e $(LANE_RESULTS)/thp_lane.lef ] && [ -e $(LANE_RESULTS)/thp_lane_typ.lib ] && \
	   cmp -s $(LANE_RESULTS)/.stamp_cts $(LANE_RESULTS)/.stamp_abstract; then \
	  echo "lane-abstract-early: up to date"; exit 0; \
	fi; \
	$(call stage_time,lane-abstract-early,start); \
	for corner in slow fast typ; do \
	  $(call orfs,thp_lane,$(LANE_THREADS)) CORNERS=$$corner THP_VIEW_SOURCE=4_cts \
	    run RUN_SCRIPT=$(THP_ROOT)/flow/lane_views.tcl RUN_LOG_NAME_STEM=lane_views_early_$$corner || exit 1; \
	done; \
	$(PYTHON) $(THP_ROOT)/flow/lane_lef_obs.py $(LANE_RESULTS)/thp_lane.lef && \
	$(OPENROAD_EXE) -exit -no_init -no_splash -python $(THP_ROOT)/flow/lane_lef_antenna.py \
	  --odb $(LANE_RESULTS)/4_cts.odb --lef $(LANE_RESULTS)/thp_lane.lef && \
	cp $(LANE_RESULTS)/.stamp_cts $(LANE_RESULTS)/.stamp_abstract && \
	$(call stage_time,lane-abstract-early,end)

# lane outline from the synthesized cell area
.PHONY: lane-outline
lane-outline: lane-floorplan
	$(OPENROAD_EXE) -exit -no_init -no_splash -python $(THP_ROOT)/flow/floorplan.py \
	  --odb $(LANE_RESULTS)/2_1_floorplan.odb --outline

# checks of a placed level against the floorplan and scan targets
# check LEVEL ODB
check_floorplan = $(call orfs,$(1),1) vars >/dev/null && \
  $(OPENROAD_EXE) -exit -no_init -no_splash -python $(THP_ROOT)/flow/check_floorplan.py \
  --odb $(2) --vars $(FLOW_BUILD)/$(1)/objects/ihp-sg13g2/$(1)/base/vars.sh

.PHONY: lane-check top-check lane-check-routed top-check-routed
lane-check:
	$(call check_floorplan,thp_lane,$(LANE_RESULTS)/3_place.odb)

lane-check-routed:
	$(call check_floorplan,thp_lane,$(LANE_ECO)/6_final.odb) --routed

top-check-routed:
	$(call check_floorplan,thp_top,$(TOP_ECO)/6_final.odb) --routed

top-check:
	$(call check_floorplan,thp_top,$(TOP_RESULTS)/3_place.odb)

# the check must fail on a floorplan that breaks its targets, and for that reason only
.PHONY: check-floorplan-fails
check-floorplan-fails:
	@mkdir -p $(FLOW_BUILD)
	@if $(OPENROAD_EXE) -exit -no_init -no_splash -python $(THP_ROOT)/flow/check_floorplan.py \
	    --def $(THP_ROOT)/tests/cases/floorplan_broken/thp_lane.def \
	    --vars $(THP_ROOT)/tests/cases/floorplan_broken/vars.sh > $(FLOW_BUILD)/check_floorplan_broken.log 2>&1; then \
	  cat $(FLOW_BUILD)/check_floorplan_broken.log; echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_BUILD)/check_floorplan_broken.log
	@grep -q "of the targets failed" $(FLOW_BUILD)/check_floorplan_broken.log || \
	  { cat $(FLOW_BUILD)/check_floorplan_broken.log; echo "check_floorplan did not judge the broken floorplan"; exit 1; }
	@echo "check_floorplan failed the broken floorplan, as it must"

# lane through global placement, where constraints, macros and supplies must be clean,
# then legalized, because halos are only held by a legal placement
.PHONY: lane-ci
lane-ci:
	$(call orfs,thp_lane,$(LANE_THREADS)) synth floorplan 3_3_place_gp
	$(call orfs,thp_lane,$(LANE_THREADS)) run RUN_SCRIPT=$(THP_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	$(call orfs,thp_lane,$(LANE_THREADS)) 3_5_place_dp
	$(call check_floorplan,thp_lane,$(LANE_RESULTS)/3_5_place_dp.odb)

# pictures of a level for the documents
# picture LEVEL STAGE
picture = QT_QPA_PLATFORM=offscreen THP_PICTURE_ODB=$(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/$(2).odb \
  THP_PICTURE=$(FLOW_BUILD)/$(1)_$(2).png $(OPENROAD_EXE) -exit -no_init -no_splash $(THP_ROOT)/flow/picture.tcl

.PHONY: lane-picture top-picture
lane-picture:
	$(call picture,thp_lane,$(or $(STAGE),3_place))

top-picture:
	THP_PICTURE_RESOLUTION=3 $(call picture,thp_top,$(or $(STAGE),3_place))

# timing and electrical figures of each level's databases before its ECO (flow/stage_figures.tcl):
# placed, after the tree and routed, in both modes at the slow and fast corners, each in a
# session of its own, with the lane's views that the stages read; the routed database is read
# with the ECO's first extraction
FIGURE_STAGES = 3_place 4_cts 5_route
FIGURE_MODES = func shift
FIGURE_CORNERS = slow fast
FIGURES = $(THP_ROOT)/build/figures

# figures LEVEL SDC_PREFIX
define figures
.PHONY: $(1)-figures
$(1)-figures:
	@mkdir -p $(FIGURES)/$(2) && rm -f $(FIGURES)/$(2)/*.failed $(FIGURES)/$(2)/*.txt
	@for stage in $(FIGURE_STAGES); do for mode in $(FIGURE_MODES); do for corner in $(FIGURE_CORNERS); do \
	  sdc=$(THP_ROOT)/constraints/$(2).sdc; [ $$$$mode = func ] || sdc=$(THP_ROOT)/constraints/$(2)_$$$$mode.sdc; \
	  spef=; [ $$$$stage = 5_route ] && spef=$(FLOW_BUILD)/$(2)/results/ihp-sg13g2/$(2)/eco/5_route_eco1.spef; \
	  ( $(call orfs,$(2),1) $(ORFS_ARGS_$(2)_stages) CORNERS=$$$$corner THP_FIG_DB=$$$$stage.odb THP_FIG_SDC=$$$$sdc THP_FIG_MODE=$$$$mode \
	    THP_FIG_SPEF=$$$$spef THP_FIG_OUT=$(FIGURES)/$(2)/$$$${stage}_$$$${mode}_$$$$corner.txt \
	    run RUN_SCRIPT=$(THP_ROOT)/flow/stage_figures.tcl RUN_LOG_NAME_STEM=figures_$$$${stage}_$$$${mode}_$$$$corner \
	    > $(FIGURES)/$(2)/$$$${stage}_$$$${mode}_$$$$corner.log 2>&1 || echo FAILED > $(FIGURES)/$(2)/$$$${stage}_$$$${mode}_$$$$corner.failed ) & \
	done; done; wait; done; \
	if ls $(FIGURES)/$(2)/*.failed > /dev/null 2>&1; then echo "$(1)-figures: runs failed:"; ls $(FIGURES)/$(2)/*.failed; exit 1; fi
	$(PYTHON) $(THP_ROOT)/flow/stage_figures.py $(FIGURES)/$(2)
endef

$(eval $(call figures,lane,thp_lane))
$(eval $(call figures,top,thp_top))

# sign-off's clock check (tree, clock slew and port skew at each corner and mode) on each level's
# routed database before its ECO: the level's configuration with that database in place of the
# final one, in build/figures
define routed_clocks
.PHONY: $(1)-clocks-routed
$(1)-clocks-routed:
	@mkdir -p $(FIGURES)
	sed 's|^odb = "$$$$eco/6_final.odb"$$$$|odb = "$$$$results/5_route.odb"|' $(THP_ROOT)/signoff/$(2).toml > $(FIGURES)/$(2)_routed.toml
	@grep -q '^odb = "$$$$results/5_route.odb"$$$$' $(FIGURES)/$(2)_routed.toml || \
	  { echo "$(1)-clocks-routed: signoff/$(2).toml names no final database to replace"; exit 1; }
	cd $(THP_ROOT) && $(SIGNOFF) run $(FIGURES)/$(2)_routed.toml --only clocks -v --out $(THP_ROOT)/build/signoff/$(2).routed
endef

$(eval $(call routed_clocks,lane,thp_lane))
$(eval $(call routed_clocks,top,thp_top))

# the kit's extra DRC rules on the top's final GDS, which its configuration leaves out as a
# release of over 10,000 cells does: they took 47 minutes on run C2's GDS, so the time-outs
# are raised (patience 12). Not part of make signoff
.PHONY: top-drc-extra
top-drc-extra:
	@mkdir -p $(FIGURES)
	sed -e 's|^extra_rules = false$$|extra_rules = true|' -e 's|^patience = .*$$|patience = 12|' \
	  $(THP_ROOT)/signoff/thp_top.toml > $(FIGURES)/thp_top_drc_extra.toml
	@grep -q '^extra_rules = true$$' $(FIGURES)/thp_top_drc_extra.toml && grep -q '^patience = 12$$' $(FIGURES)/thp_top_drc_extra.toml || \
	  { echo "top-drc-extra: signoff/thp_top.toml sets no extra_rules or patience to replace"; exit 1; }
	cd $(THP_ROOT) && $(SIGNOFF) run $(FIGURES)/thp_top_drc_extra.toml --only drc -v --out $(THP_ROOT)/build/signoff/thp_top.drc_extra
include $(THP_ROOT)/flow/handoff.mk

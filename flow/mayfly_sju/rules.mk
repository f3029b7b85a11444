SJU_DESIGN ?= designs/mayfly_sju.json
SJU_BUILD ?= build/mayfly_sju
SJU_LOGS := $(SJU_BUILD)/logs
LANE_VIEWS ?= build/mayfly_lane
SJU_THREADS ?= $(THREADS)

sju_rtl := $(shell tclsh flow/lib/design_files.tcl $(SJU_DESIGN))
sju_lane := $(LANE_VIEWS)/mayfly_lane.lef $(LANE_VIEWS)/mayfly_lane_SS.lib
sju_lib := $(filter-out flow/lib/cts.tcl flow/lib/route.tcl flow/lib/final.tcl,$(wildcard flow/lib/*.tcl))
sju_flow := $(sju_lib) flow/mayfly_sju/setup.tcl constraints/mayfly_sju.sdc $(sju_lane)
sju_env := DESIGN_JSON=$(SJU_DESIGN) BUILD_DIR=$(SJU_BUILD) LANE_DIR=$(LANE_VIEWS) THREADS=$(SJU_THREADS)

.PHONY: sju-synth sju-floorplan sju-pdn sju-global-place sju-place sju-power-sources sju-ir sju-congestion sju-check sju-image ci-sju clean-sju

sju-synth: $(SJU_BUILD)/1_synth.v
sju-floorplan: $(SJU_BUILD)/2_floorplan.odb
sju-pdn: $(SJU_BUILD)/3_pdn.odb
sju-global-place: $(SJU_BUILD)/4_global.odb
sju-place: $(SJU_BUILD)/5_detail.odb

# log of each stage, its time at the end, and the tail on failure
define sju_run
	@mkdir -p $(SJU_LOGS) $(SJU_BUILD)/reports
	@echo "$(1)"
	@start=$$(date +%s); \
	if $(sju_env) $(2) > $(SJU_LOGS)/$(1).log 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(SJU_LOGS)/$(1).log; \
	else \
	  tail -30 $(SJU_LOGS)/$(1).log; echo "$(1) failed, see $(SJU_LOGS)/$(1).log"; exit 1; \
	fi
endef

$(SJU_BUILD)/synth.hash: FORCE
	$(call stamp,$(SJU_DESIGN) $(sju_rtl) flow/mayfly_sju/synth.tcl flow/lib/platform.tcl flow/mayfly_sju/setup.tcl)

$(SJU_BUILD)/1_synth.v: $(SJU_BUILD)/synth.hash
	$(call sju_run,1_synth,$(YOSYS) -c flow/mayfly_sju/synth.tcl)

$(SJU_BUILD)/floorplan.hash: FORCE | $(SJU_BUILD)/1_synth.v
	$(call stamp,$(SJU_BUILD)/1_synth.v flow/mayfly_sju/floorplan.tcl $(sju_flow),$(SJU_THREADS))

$(SJU_BUILD)/2_floorplan.odb: $(SJU_BUILD)/floorplan.hash
	$(call sju_run,2_floorplan,$(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/floorplan.tcl)

$(SJU_BUILD)/pdn.hash: FORCE | $(SJU_BUILD)/2_floorplan.odb
	$(call stamp,$(SJU_BUILD)/2_floorplan.odb flow/mayfly_sju/pdn.tcl $(sju_flow),$(SJU_THREADS))

$(SJU_BUILD)/3_pdn.odb: $(SJU_BUILD)/pdn.hash
	$(call sju_run,3_pdn,$(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/pdn.tcl)

$(SJU_BUILD)/global.hash: FORCE | $(SJU_BUILD)/3_pdn.odb
	$(call stamp,$(SJU_BUILD)/3_pdn.odb flow/mayfly_sju/place.tcl $(sju_flow),$(SJU_THREADS))

$(SJU_BUILD)/4_global.odb: $(SJU_BUILD)/global.hash
	$(call sju_run,4_global_place,PLACE_STEP=global $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/place.tcl)

$(SJU_BUILD)/detail.hash: FORCE | $(SJU_BUILD)/4_global.odb
	$(call stamp,$(SJU_BUILD)/4_global.odb flow/mayfly_sju/place.tcl $(sju_flow),$(SJU_THREADS))

$(SJU_BUILD)/5_detail.odb: $(SJU_BUILD)/detail.hash
	$(call sju_run,5_detail_place,PLACE_STEP=detail $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/place.tcl)

# clock tree, routing and the final database, each a stage of its own
sju_flow_routed := $(sju_flow) flow/lib/cts.tcl flow/lib/route.tcl $(LANE_VIEWS)/mayfly_lane_clock_SS.txt $(LANE_VIEWS)/mayfly_lane_FF.lib
sju_gds := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(LANE_VIEWS)/final/mayfly_lane.gds
sju_lefs := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_128x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) $(LANE_VIEWS)/mayfly_lane.lef

.PHONY: sju-cts sju-route sju-eco sju-final
sju-cts: $(SJU_BUILD)/6_cts.odb
sju-route: $(SJU_BUILD)/7_2_detail_route.odb
sju-eco: $(SJU_BUILD)/7_3_eco.odb
sju-final: $(SJU_BUILD)/final/mayfly_sju.gds

$(SJU_BUILD)/cts.hash: FORCE | $(SJU_BUILD)/5_detail.odb
	$(call stamp,$(SJU_BUILD)/5_detail.odb flow/mayfly_sju/cts.tcl flow/mayfly_sju/clock_gates.tcl flow/mayfly_sju/test_enable.tcl $(sju_flow_routed),$(SJU_THREADS))

$(SJU_BUILD)/6_1_tree.odb: $(SJU_BUILD)/cts.hash
	$(call sju_run,6_1_tree,STEP=tree $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/cts.tcl)

$(SJU_BUILD)/6_cts.odb: $(SJU_BUILD)/6_1_tree.odb
	$(call sju_run,6_cts,STEP=balance $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/cts.tcl)

$(SJU_BUILD)/grt.hash: FORCE | $(SJU_BUILD)/6_cts.odb
	$(call stamp,$(SJU_BUILD)/6_cts.odb flow/mayfly_sju/route.tcl $(sju_flow_routed),$(SJU_THREADS))

$(SJU_BUILD)/7_1_global_route.odb: $(SJU_BUILD)/grt.hash
	$(call sju_run,7_1_global_route,STEP=global $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/route.tcl)

$(SJU_BUILD)/drt.hash: FORCE | $(SJU_BUILD)/7_1_global_route.odb
	$(call stamp,$(SJU_BUILD)/7_1_global_route.odb flow/mayfly_sju/route.tcl $(sju_flow_routed),$(SJU_THREADS))

$(SJU_BUILD)/7_2_detail_route.odb: $(SJU_BUILD)/drt.hash
	$(call sju_run,7_2_detail_route,STEP=detail $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/route.tcl)

# slew, load, setup and hold repair on the routed top, timed on its extracted wires, and the repaired top routed
# again from a fresh global route with the clock nets' wires kept (eco.tcl, round 3). The tree stage's port pins
# and test-enable chains leave rounds 1 and 2 nothing to do; they are kept for the tops of runs 17 to 22b.
# SJU_ECO=none leaves the round out: the final stage then takes the detailed route as it stands, for a sign-off
# of the route alone, which a run record names as such. The setting is part of the stage's stamp.
eco_round := ECO_INPUT=7_2_detail_route ECO_STAGE=7_3_eco ECO_ROUND=3
eco_tcl := $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/eco.tcl
SJU_ECO ?= round3

$(SJU_BUILD)/eco.hash: FORCE | $(SJU_BUILD)/7_2_detail_route.odb
	$(call stamp,$(SJU_BUILD)/7_2_detail_route.odb flow/mayfly_sju/eco.tcl flow/mayfly_sju/test_enable.tcl scripts/eco_route.sh $(sju_flow_routed),$(SJU_THREADS) $(SJU_ECO))

$(SJU_BUILD)/7_3_eco.odb: $(SJU_BUILD)/eco.hash
ifeq ($(SJU_ECO),none)
	@echo "7_3_eco: left out (SJU_ECO=none); the detailed route stands" | tee $(SJU_LOGS)/7_3_eco_none.log
	@cp $(SJU_BUILD)/7_2_detail_route.odb $@
else ifeq ($(SJU_ECO),round3)
	$(call sju_run,7_3_eco_extract,$(eco_round) STEP=extract $(eco_tcl))
	$(call sju_run,7_3_eco_repair,$(eco_round) STEP=repair $(eco_tcl))
	@echo 7_3_eco_route
	@$(sju_env) $(eco_round) scripts/eco_route.sh $(SJU_BUILD) $(SJU_LOGS) $(eco_tcl)
else
	@echo "SJU_ECO must be round3 or none, not $(SJU_ECO)"; exit 1
endif

$(SJU_BUILD)/final.hash: FORCE | $(SJU_BUILD)/7_3_eco.odb
	$(call stamp,$(SJU_BUILD)/7_3_eco.odb flow/mayfly_sju/route.tcl flow/lib/final.tcl scripts/stream_gds.sh $(sju_flow_routed) $(LANE_VIEWS)/final/mayfly_lane.gds,$(SJU_THREADS))

$(SJU_BUILD)/final/mayfly_sju.odb: $(SJU_BUILD)/final.hash
	$(call sju_run,8_final,STEP=final $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/route.tcl)

# The top's vias are renamed before streaming, so that none merges with a lane's via of the same name and another
# drawing (scripts/prefix_def_vias.py).
$(SJU_BUILD)/final/mayfly_sju.gds: $(SJU_BUILD)/final/mayfly_sju.odb scripts/prefix_def_vias.py
	@python3 scripts/prefix_def_vias.py mayfly_sju_ $(SJU_BUILD)/final/mayfly_sju.def $(SJU_BUILD)/final/mayfly_sju.stream.def
	$(call sju_run,8_gds,scripts/stream_gds.sh mayfly_sju $(SJU_BUILD)/final/mayfly_sju.stream.def $@ "$(sju_lefs)" "$(sju_gds)")

# IR sources under the bump pads, generated from the grid and committed
sju-power-sources: $(SJU_BUILD)/3_pdn.odb
	$(call sju_run,power_sources,ODB=$(SJU_BUILD)/3_pdn.odb OUT=flow/mayfly_sju/power_sources.toml $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/power_sources.tcl)

# early static IR on the grid, the lanes and memories at their estimates and the top cells at vectorless activity
sju-ir: $(SJU_BUILD)/5_detail.odb flow/mayfly_sju/power_sources.toml
	$(call sju_run,ir_early,ODB=$(SJU_BUILD)/5_detail.odb $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/ir.tcl)

# global route overflow and congestion of the placed top
sju-congestion: $(SJU_BUILD)/5_detail.odb
	$(call sju_run,congestion,ODB=$(SJU_BUILD)/5_detail.odb $(OPENROAD) -no_init -no_splash -exit flow/mayfly_sju/congestion.tcl)

# own checks of the placed top: channels between lanes, then the floorplan and scan targets
sju-check: $(SJU_BUILD)/5_detail.odb
	$(call sju_run,check_channels,ODB=$(SJU_BUILD)/5_detail.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_channels.tcl)
	$(call sju_run,check_top_floorplan,ODB=$(SJU_BUILD)/5_detail.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_top_floorplan.tcl)

sju-image: $(SJU_BUILD)/5_detail.odb
	$(call sju_run,image,ODB=$(SJU_BUILD)/5_detail.odb OUT=$(SJU_BUILD)/reports/mayfly_sju_placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash flow/mayfly_sju/image.tcl)

ci-sju: sju-global-place
	$(call sju_run,check_channels_global,ODB=$(SJU_BUILD)/4_global.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_channels.tcl)
	$(call sju_run,check_top_floorplan_global,ODB=$(SJU_BUILD)/4_global.odb UNLEGALIZED=1 $(OPENROAD) -no_init -no_splash -exit scripts/check_top_floorplan.tcl)

clean-sju:
	rm -rf $(SJU_BUILD)

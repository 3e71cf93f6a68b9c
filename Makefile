# Ondol-VCE physical design

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := tile-place

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Eight threads everywhere, so that placement repeats exactly, except in
# detailed routing: the router wrote the same tile at 8 and at 12 threads
# (route-threads-01), so it takes what the machine has free. The tile routes
# alone; the top's route shares the machine with the tile's leakage ECO and
# its sign-off run (four each), the ECO's route has it to itself.
NUM_CORES := 8
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
TILE_ROUTE_THREADS := 14
VCE_ROUTE_THREADS := 11
VCE_ECO_ROUTE_THREADS := 14
TIME := /usr/bin/time -f '%C: %e s, %M KB peak'

# Inputs are compared by content. A stamp file is rewritten only when the
# hash of its inputs changes, so a file that was touched but not changed
# rebuilds nothing.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:


# ondol_tile

TILE := build/tile
TILE_RTL := rtl/common/ondol_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SETUP := flow/tile/setup.tcl flow/tile/settings.tcl constraints/ondol_tile.func.sdc
# ORFS runs once at a time. Its rule for 1_2_yosys.v and 1_2_yosys.sdc names
# two targets without grouping them, so under -j two Yosys runs share one log
# and one memory dump, and one of them can fail.
TILE_ORFS := $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
  WORK_HOME=$(CURDIR)/$(TILE)/orfs NUM_CORES=$(NUM_CORES)
TILE_SYNTH := $(TILE)/orfs/results/asap7/ondol_tile/base

.PHONY: tile tile-synth tile-gpl tile-gpl-check tile-place tile-cts tile-route tile-final tile-views tile-pictures
tile: tile-place tile-final tile-views tile-pictures
tile-synth: $(TILE)/1_synth.v $(TILE)/synth_vt.txt
tile-gpl: $(TILE)/gpl.odb
tile-place: $(TILE)/synth_vt.txt $(TILE)/report.txt $(TILE)/vt.txt $(TILE)/check.txt
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/route.odb
tile-final: $(TILE)/6_final.gds $(TILE)/gds_check.txt $(TILE)/final_func.txt $(TILE)/final_shift.txt \
  $(TILE)/vt_final.txt $(TILE)/check_final.txt
tile-pictures: $(TILE)/tile_placed.png $(TILE)/tile_routed.png

# Gate on the global placement: supply connections and constraints in both modes
tile-gpl-check: $(TILE)/gpl.odb
	scripts/check_flow.sh tile tile $< $(TILE)/check_flow.log

$(TILE)/synth.sha: FORCE
	$(call content_stamp,$(TILE_RTL) flow/tile/config.mk constraints/ondol_tile.func.sdc)

# ORFS tracks its own inputs by time only, so synthesis starts clean
$(TILE)/1_synth.v: $(TILE)/synth.sha
	$(TILE_ORFS) clean_synth
	$(TIME) $(TILE_ORFS) synth > $(TILE)/synth.log 2>&1 || { tail -n 30 $(TILE)/synth.log; false; }
	@tail -n 1 $(TILE)/synth.log
	cp $(TILE_SYNTH)/1_2_yosys.v $@

$(TILE)/synth_vt.txt: $(TILE)/1_synth.v scripts/vt_mix.py
	python3 scripts/vt_mix.py --no-limits $< | tee $@

# Stages, each from the database of the one before, on $(3) threads if given
define tile_stage
$(TILE)/$(1).sha: FORCE
	$$(call content_stamp,$(TILE_SETUP) flow/tile/$(1).tcl)

$(TILE)/$(1).odb: $(2) $(TILE)/$(1).sha
	$(TIME) openroad -no_init -threads $(or $(3),$(NUM_CORES)) -exit flow/tile/$(1).tcl > $(TILE)/$(1).log 2>&1 || { tail -n 30 $(TILE)/$(1).log; false; }
	@tail -n 1 $(TILE)/$(1).log
endef

$(eval $(call tile_stage,floorplan,$(TILE)/1_synth.v))
$(eval $(call tile_stage,pins,$(TILE)/floorplan.odb))
$(eval $(call tile_stage,pdn,$(TILE)/pins.odb))
$(eval $(call tile_stage,taps,$(TILE)/pdn.odb))
$(eval $(call tile_stage,scan,$(TILE)/taps.odb))
$(eval $(call tile_stage,gpl,$(TILE)/scan.odb))
$(eval $(call tile_stage,resize,$(TILE)/gpl.odb))
$(eval $(call tile_stage,dpl,$(TILE)/resize.odb))
$(eval $(call tile_stage,cts,$(TILE)/dpl.odb))
$(eval $(call tile_stage,grt,$(TILE)/cts.odb))
$(eval $(call tile_stage,route,$(TILE)/grt.odb,$(TILE_ROUTE_THREADS)))

# Reports and checks of the placed tile
$(TILE)/report.txt: $(TILE)/dpl.odb flow/tile/report.tcl $(TILE_SETUP)
	$(OPENROAD) flow/tile/report.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@

$(TILE)/vt.txt: $(TILE)/dpl.odb scripts/vt_mix.py
	openroad -python -no_splash -exit scripts/vt_mix.py $< > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

$(TILE)/check.txt: $(TILE)/floorplan.odb $(TILE)/dpl.odb scripts/check_floorplan.tcl flow/tile/settings.tcl
	$(OPENROAD) scripts/check_floorplan.tcl > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

# Final database, DEF, netlist and parasitics
$(TILE)/final.sha: FORCE
	$(call content_stamp,$(TILE_SETUP) flow/tile/final.tcl)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef &: $(TILE)/route.odb $(TILE)/final.sha
	$(TIME) $(OPENROAD) flow/tile/final.tcl > $(TILE)/final.log 2>&1 || { tail -n 30 $(TILE)/final.log; false; }
	@tail -n 1 $(TILE)/final.log

# GDS by KLayout with the platform's layer map, cells kept as instances. The
# technology file names its LEFs relative to the DEF's folder, and a GDS
# streamed with LEFs it can't find loses its vias with only a warning.
TILE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TILE_GDS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TILE)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_LEFS) --reference-dir $(TILE)

$(TILE)/6_final.gds: $(TILE)/6_final.def $(TILE)/klayout.lyt
	$(TIME) klayout -zz -rd design_name=ondol_tile -rd in_def=$(TILE)/6_final.def \
	  -rd in_files="$(TILE_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TILE)/klayout.lyt -rd out_file=$(TILE)/6_final.partial.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/gds.log 2>&1 || { tail -n 30 $(TILE)/gds.log; false; }
	mv $(TILE)/6_final.partial.gds $@

$(TILE)/gds_check.txt: $(TILE)/6_final.gds $(TILE)/6_final.def scripts/check_gds.py
	klayout -zz -rd in_gds=$(TILE)/6_final.gds -rd in_def=$(TILE)/6_final.def -r scripts/check_gds.py \
	  > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

# Timing of the routed tile in each mode, and its checks
$(TILE)/final_%.txt: $(TILE)/6_final.odb $(TILE)/6_final.spef flow/tile/final_report.tcl $(TILE_SETUP) constraints/ondol_tile.%.sdc
	MODE=$* $(OPENROAD) flow/tile/final_report.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@

$(TILE)/vt_final.txt: $(TILE)/6_final.odb scripts/vt_mix.py
	openroad -python -no_splash -exit scripts/vt_mix.py $< > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

$(TILE)/check_final.txt: $(TILE)/floorplan.odb $(TILE)/6_final.odb scripts/check_floorplan.tcl flow/tile/settings.tcl
	TILE_DB=$(TILE)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

# Views for the top, one corner a session; the slow one also writes the
# abstract and the netlist
TILE_VIEWS := $(TILE)/views
TILE_VIEW_INPUTS := $(TILE)/6_final.odb $(TILE)/6_final.spef flow/tile/views.tcl $(TILE_SETUP)

define tile_view
$(1) &: $(TILE_VIEW_INPUTS)
	@mkdir -p $(TILE_VIEWS)
	VIEW_CORNER=$(2) $(OPENROAD) flow/tile/views.tcl > $(TILE_VIEWS)/$(2).log 2>&1 || { tail -n 30 $(TILE_VIEWS)/$(2).log; false; }
endef
$(eval $(call tile_view,$(TILE_VIEWS)/ondol_tile_SS.lib $(TILE_VIEWS)/ondol_tile_SS.spef $(TILE_VIEWS)/ondol_tile.lef $(TILE_VIEWS)/ondol_tile.v,SS))
$(eval $(call tile_view,$(TILE_VIEWS)/ondol_tile_TT.lib $(TILE_VIEWS)/ondol_tile_TT.spef,TT))
$(eval $(call tile_view,$(TILE_VIEWS)/ondol_tile_FF.lib $(TILE_VIEWS)/ondol_tile_FF.spef,FF))
tile-views: $(foreach corner,SS TT FF,$(TILE_VIEWS)/ondol_tile_$(corner).lib) $(TILE_VIEWS)/ondol_tile.lef

# Pictures
$(TILE)/tile_placed.png: $(TILE)/dpl.odb scripts/layout_png.tcl
$(TILE)/tile_routed.png: $(TILE)/6_final.odb scripts/layout_png.tcl
$(TILE)/tile_placed.png $(TILE)/tile_routed.png:
	LAYOUT_ODB=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_png.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	rm $@.log

# ondol_vce
include flow/vce/vce.mk
include mk/ci.mk

# Own checks and the sign-off run
include mk/four_state.mk
include mk/clock_report.mk
include mk/scan_shift.mk
include mk/flat_timing.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/vt_eco.mk

# ondol_vce through detailed placement, included by the root Makefile

# content_stamp, FORCE and TIME come from the root Makefile

VCE := build/vce

# The top reads the routed tile's views. CI, which places the tile but does
# not route it, sets VCE_TILE_SOURCE=placed and gets views of the placed tile.
VCE_TILE_SOURCE ?= routed
TILE_PLACED ?= build/tile/dpl.odb
ifeq ($(VCE_TILE_SOURCE),routed)
VCE_VIEWS := $(TILE_VIEWS)
else ifeq ($(VCE_TILE_SOURCE),placed)
VCE_VIEWS := $(VCE)/tile_views
else
$(error VCE_TILE_SOURCE is $(VCE_TILE_SOURCE), not routed or placed)
endif

# Synthesis on four threads and every OpenROAD stage on eight, pinned, so that
# each repeats exactly; detailed routing in the route and ECO stages on the
# threads that the root Makefile gives it
VCE_THREADS := 4
VCE_OPENROAD := openroad -no_init -threads 8 -exit

VCE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
VCE_TILE := $(VCE_VIEWS)/ondol_tile.lef $(VCE_VIEWS)/ondol_tile_SS.lib
VCE_SETUP := flow/vce/setup.tcl flow/vce/settings.tcl constraints/ondol_vce.func.sdc $(VCE_TILE)
VCE_ORFS := $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/vce/config.mk \
  WORK_HOME=$(CURDIR)/$(VCE)/orfs NUM_CORES=$(VCE_THREADS) VCE_VIEWS=$(CURDIR)/$(VCE_VIEWS)
export VCE_VIEWS
VCE_SYNTH := $(VCE)/orfs/results/asap7/ondol_vce/base

.PHONY: vce-views vce-synth vce-gpl vce-gpl-check vce-place vce-check vce-vt
vce-views: $(VCE_TILE) $(VCE_VIEWS)/ondol_tile_TT.lib $(VCE_VIEWS)/ondol_tile_FF.lib
vce-synth: $(VCE)/1_synth.v $(VCE)/synth_cells.txt
vce-gpl: $(VCE)/gpl.odb
vce-place: $(VCE)/dpl.odb $(VCE)/report.txt $(VCE)/check.txt $(VCE)/scan_check.txt $(VCE)/vce_placed.png

# Views of the placed tile, one corner a session. The slow session also
# writes the abstract.
ifeq ($(VCE_TILE_SOURCE),placed)
define vce_view
$(1) &: $(TILE_PLACED) flow/vce/tile_views.tcl constraints/ondol_tile.func.sdc
	@mkdir -p $(VCE_VIEWS)
	TILE_ODB=$(TILE_PLACED) VIEW_CORNER=$(2) VIEW_DIR=$(VCE_VIEWS) $(VCE_OPENROAD) flow/vce/tile_views.tcl \
	  > $(VCE_VIEWS)/$(2).log 2>&1 || { tail -n 30 $(VCE_VIEWS)/$(2).log; false; }
endef
$(eval $(call vce_view,$(VCE_TILE),SS))
$(eval $(call vce_view,$(VCE_VIEWS)/ondol_tile_TT.lib,TT))
$(eval $(call vce_view,$(VCE_VIEWS)/ondol_tile_FF.lib,FF))
endif

# Synthesis through ORFS, which tracks its inputs by time only, so it starts clean
$(VCE)/synth.sha: FORCE $(VCE_TILE)
	$(call content_stamp,$(VCE_RTL) flow/vce/config.mk constraints/ondol_vce.func.sdc $(VCE_TILE))

$(VCE)/1_synth.v: $(VCE)/synth.sha
	$(VCE_ORFS) clean_synth
	$(TIME) $(VCE_ORFS) synth 2>&1 | tail -n 20
	cp $(VCE_SYNTH)/1_2_yosys.v $@

$(VCE)/synth_cells.txt: $(VCE)/1_synth.v flow/vce/synth_cells.tcl $(VCE_SETUP)
	$(VCE_OPENROAD) flow/vce/synth_cells.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@
	@tail -n 3 $@

# Stages, each from the database of the one before, with any further
# scripts that a stage sources, on $(4) threads if given
define vce_stage
$(VCE)/$(1).sha: FORCE $(VCE_TILE)
	$$(call content_stamp,$(VCE_SETUP) flow/vce/$(1).tcl $(3))

$(VCE)/$(1).odb: $(2) $(VCE)/$(1).sha
	$(TIME) openroad -no_init -threads $(or $(4),8) -exit flow/vce/$(1).tcl > $(VCE)/$(1).log 2>&1 || { tail -n 30 $(VCE)/$(1).log; false; }
	@tail -n 1 $(VCE)/$(1).log
endef

$(eval $(call vce_stage,floorplan,$(VCE)/1_synth.v))
$(eval $(call vce_stage,macros,$(VCE)/floorplan.odb))
$(eval $(call vce_stage,pins,$(VCE)/macros.odb))
$(eval $(call vce_stage,taps,$(VCE)/pins.odb))
$(eval $(call vce_stage,pdn,$(VCE)/taps.odb))
$(eval $(call vce_stage,regions,$(VCE)/pdn.odb))
$(eval $(call vce_stage,scan,$(VCE)/regions.odb))
$(eval $(call vce_stage,gpl,$(VCE)/scan.odb))
$(eval $(call vce_stage,resize,$(VCE)/gpl.odb))
$(eval $(call vce_stage,dpl,$(VCE)/resize.odb))

# The clock tree balances the top's registers to the routed tile's insertion
# delay, which the tile's own report gives
$(VCE)/cts.odb $(VCE)/balance.odb $(VCE)/eco_changes.tcl: $(TILE)/final_func.txt
$(eval $(call vce_stage,cts,$(VCE)/dpl.odb,flow/vce/clock_procs.tcl))

# The register trees stepped again on global-route wires
$(eval $(call vce_stage,balance,$(VCE)/cts.odb,flow/vce/clock_procs.tcl))

$(eval $(call vce_stage,grt,$(VCE)/balance.odb))
$(eval $(call vce_stage,route,$(VCE)/grt.odb,,$(VCE_ROUTE_THREADS)))

# ECO on the routed database in two sessions: the edits (small steps on the
# register trees, repair on the extracted parasitics) written as a script,
# then that script applied to the routed database, where only the nets that
# it touches are routed again
VCE_ECO_PROCS := flow/vce/eco_procs.tcl flow/vce/clock_procs.tcl

$(VCE)/eco.sha: FORCE $(VCE_TILE)
	$(call content_stamp,$(VCE_SETUP) flow/vce/eco.tcl $(VCE_ECO_PROCS))

$(VCE)/eco_changes.tcl: $(VCE)/route.odb $(VCE)/eco.sha
	$(TIME) $(VCE_OPENROAD) flow/vce/eco.tcl > $(VCE)/eco.log 2>&1 || { tail -n 30 $(VCE)/eco.log; false; }
	@grep '^eco: .* cells added' $(VCE)/eco.log

$(VCE)/eco_apply.sha: FORCE $(VCE_TILE)
	$(call content_stamp,$(VCE_SETUP) flow/vce/eco_apply.tcl $(VCE_ECO_PROCS))

$(VCE)/eco_clear.sha: FORCE $(VCE_TILE)
	$(call content_stamp,$(VCE_SETUP) flow/vce/eco_clear.tcl $(VCE_ECO_PROCS))

# A try whose router stops on pins without an access point (DRT-1231) adds
# those pins to a list whose nets the next try routes again, up to four
# tries. A try that ends with markers where pins meet a supply via stack
# leaves eco_failed.odb, and eco_clear.tcl moves those cells clear and routes
# their nets again.
VCE_ECO_TRIES := 1 2 3 4
$(VCE)/eco.odb: $(VCE)/eco_changes.tcl $(VCE)/eco_apply.sha $(VCE)/eco_clear.sha
	rm -f $(VCE)/eco_access_pins.txt $(VCE)/eco_apply_try*.log $(VCE)/eco_failed.odb $(VCE)/eco_clear.log
	for try in $(VCE_ECO_TRIES); do \
	  $(TIME) openroad -no_init -threads $(VCE_ECO_ROUTE_THREADS) -exit flow/vce/eco_apply.tcl > $(VCE)/eco_apply.log 2>&1 && break; \
	  if [ -f $(VCE)/eco_failed.odb ] && grep -q '^Error: eco_apply.tcl, [0-9]* eco: [0-9]* violations and 0 unrouted nets' $(VCE)/eco_apply.log; then \
	    $(TIME) openroad -no_init -threads $(VCE_ECO_ROUTE_THREADS) -exit flow/vce/eco_clear.tcl > $(VCE)/eco_clear.log 2>&1 || { tail -n 30 $(VCE)/eco_clear.log; exit 1; }; \
	    break; \
	  fi; \
	  cp $(VCE)/eco_apply.log $(VCE)/eco_apply_try$$try.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(VCE)/eco_apply.log); \
	  if [ -z "$$pins" ] || [ $$try = $(lastword $(VCE_ECO_TRIES)) ]; then tail -n 30 $(VCE)/eco_apply.log; exit 1; fi; \
	  echo "eco_apply: try $$try stopped on pins without access: $$pins"; \
	  printf '%s\n' $$pins >> $(VCE)/eco_access_pins.txt; \
	done
	@tail -n 1 $(VCE)/eco_apply.log

# Setup misses left after the ECO, mended by flavour swaps in place on the
# ECO's extracted parasitics
$(VCE)/swap.sha: FORCE $(VCE_TILE)
	$(call content_stamp,$(VCE_SETUP) flow/vce/swap.tcl flow/vce/eco_procs.tcl)

$(VCE)/swap.odb: $(VCE)/eco.odb $(VCE)/swap.sha
	$(TIME) $(VCE_OPENROAD) flow/vce/swap.tcl > $(VCE)/swap.log 2>&1 || { tail -n 30 $(VCE)/swap.log; false; }
	@grep '^swap' $(VCE)/swap.log

# Setup misses left after the swaps: hold buffers out and useful skew, on
# the routed database, with only the changed nets routed again
$(VCE)/fix.sha: FORCE $(VCE_TILE)
	$(call content_stamp,$(VCE_SETUP) flow/vce/fix.tcl $(VCE_ECO_PROCS))

$(VCE)/fix.odb: $(VCE)/swap.odb $(VCE)/fix.sha
	$(TIME) openroad -no_init -threads $(VCE_ECO_ROUTE_THREADS) -exit flow/vce/fix.tcl > $(VCE)/fix.log 2>&1 || { tail -n 30 $(VCE)/fix.log; false; }
	@grep '^fix: .*nets to route' $(VCE)/fix.log

# A second round on the first one's extracted parasitics, for a register
# whose miss the first round mended only in part. It lets a register's clock
# go 45 ps past the mean: the skid buffer's ready flag on error_in_valid
# stood at +18 ps and needed one buffer of about 25 ps.
$(VCE)/fix2.odb: $(VCE)/fix.odb $(VCE)/fix.sha
	FIX_FROM=fix FIX_FROM_SPEF=fix_after FIX_STAGE=fix2 FIX_LATE_LIMIT=45 \
	  $(TIME) openroad -no_init -threads $(VCE_ECO_ROUTE_THREADS) -exit flow/vce/fix.tcl > $(VCE)/fix2.log 2>&1 || { tail -n 30 $(VCE)/fix2.log; false; }
	@grep '^fix: .*nets to route' $(VCE)/fix2.log

# Output ports' hold in shift mode at FF, mended by slower twins in place
$(VCE)/port_hold.sha: FORCE $(VCE_TILE)
	$(call content_stamp,$(VCE_SETUP) flow/vce/port_hold.tcl constraints/ondol_vce.shift.sdc)

$(VCE)/port_hold.odb: $(VCE)/fix2.odb $(VCE)/port_hold.sha
	$(TIME) $(VCE_OPENROAD) flow/vce/port_hold.tcl > $(VCE)/port_hold.log 2>&1 || { tail -n 30 $(VCE)/port_hold.log; false; }
	@grep '^port_hold' $(VCE)/port_hold.log

# Supply ties along the west strip's row ends, and the output ports' hold
# swaps that need new wires, with only the nets that they touch routed again
$(VCE)/ties.sha: FORCE $(VCE_TILE)
	$(call content_stamp,$(VCE_SETUP) flow/vce/ties.tcl flow/vce/eco_procs.tcl constraints/ondol_vce.shift.sdc)

$(VCE)/ties.odb: $(VCE)/port_hold.odb $(VCE)/ties.sha
	$(TIME) openroad -no_init -threads $(VCE_ECO_ROUTE_THREADS) -exit flow/vce/ties.tcl > $(VCE)/ties.log 2>&1 || { tail -n 30 $(VCE)/ties.log; false; }
	@grep '^ties: ' $(VCE)/ties.log | tail -n 4

# Final database, DEF, netlist and parasitics
$(VCE)/final.sha: FORCE $(VCE_TILE)
	$(call content_stamp,$(VCE_SETUP) flow/vce/final.tcl)

$(VCE)/6_final.odb $(VCE)/6_final.def $(VCE)/6_final.v $(VCE)/6_final.spef &: $(VCE)/ties.odb $(VCE)/final.sha
	$(TIME) $(VCE_OPENROAD) flow/vce/final.tcl > $(VCE)/final.log 2>&1 || { tail -n 30 $(VCE)/final.log; false; }
	@tail -n 1 $(VCE)/final.log

# GDS with the tile's own GDS merged in. The kit has no layout for the
# fakeram SRAMs, so their cells stay empty.
VCE_LEFS := $(TILE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(CURDIR)/$(VCE_VIEWS)/ondol_tile.lef
VCE_GDS := $(TILE_GDS) $(CURDIR)/$(TILE)/6_final.gds

$(VCE)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(VCE_TILE)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(VCE_LEFS) --reference-dir $(VCE)

# The tile's DEF and the top's generate vias of the same names with other
# shapes (VIA45_1_2_58_58), and the merge would draw the tile with the top's.
# The top's vias are streamed under a prefix, from a copy of its DEF in the
# same folder, since the .lyt finds the LEFs from there.
$(VCE)/6_final.gds: $(VCE)/6_final.def $(VCE)/klayout.lyt $(TILE)/6_final.gds flow/vce/rename_vias.py
	python3 flow/vce/rename_vias.py vce_ $(VCE)/6_final.def $(VCE)/6_final_stream.def $(VCE_LEFS)
	GDS_ALLOW_EMPTY='fakeram_.*' $(TIME) klayout -zz -rd design_name=ondol_vce -rd in_def=$(VCE)/6_final_stream.def \
	  -rd in_files="$(VCE_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(VCE)/klayout.lyt -rd out_file=$(VCE)/6_final.partial.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(VCE)/gds.log 2>&1 || { tail -n 30 $(VCE)/gds.log; false; }
	mv $(VCE)/6_final.partial.gds $@

# The fakeram cells are empty in the GDS, as in the merge above
$(VCE)/gds_check.txt: $(VCE)/6_final.gds scripts/check_gds.py
	klayout -zz -rd in_gds=$(VCE)/6_final.gds -rd in_def=$(VCE)/6_final_stream.def -rd allow_empty='fakeram_.*' \
	  -r scripts/check_gds.py \
	  > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

# Timing of the routed top in each mode, and its checks
$(VCE)/final_%.txt: $(VCE)/6_final.odb $(VCE)/6_final.spef flow/vce/final_report.tcl $(VCE_SETUP) constraints/ondol_vce.%.sdc
	MODE=$* $(VCE_OPENROAD) flow/vce/final_report.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@

$(VCE)/vt_final.txt: $(VCE)/6_final.odb scripts/vt_mix.py
	openroad -python -no_splash -exit scripts/vt_mix.py $< > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

$(VCE)/check_final.txt: $(VCE)/6_final.odb scripts/check_top_floorplan.tcl flow/vce/settings.tcl
	VCE_ODB=$(VCE)/6_final.odb $(VCE_OPENROAD) scripts/check_top_floorplan.tcl > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

$(VCE)/scan_check_final.txt: $(VCE)/6_final.odb flow/vce/scan_check.tcl $(VCE_SETUP)
	SCAN_ODB=$(VCE)/6_final.odb $(VCE_OPENROAD) flow/vce/scan_check.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@

$(VCE)/vce_routed.png: $(VCE)/6_final.odb flow/vce/image.py
	openroad -python -no_splash -exit flow/vce/image.py $(VCE)/6_final.odb $@

.PHONY: vce-cts vce-route vce-eco vce-swap vce-fix vce-port-hold vce-ties vce-final
vce-cts: $(VCE)/cts.odb
vce-route: $(VCE)/route.odb
vce-eco: $(VCE)/eco.odb
vce-swap: $(VCE)/swap.odb
vce-fix: $(VCE)/fix2.odb
vce-port-hold: $(VCE)/port_hold.odb
vce-ties: $(VCE)/ties.odb
vce-final: $(VCE)/6_final.gds $(VCE)/gds_check.txt $(VCE)/final_func.txt $(VCE)/final_shift.txt \
  $(VCE)/vt_final.txt $(VCE)/check_final.txt $(VCE)/scan_check_final.txt $(VCE)/vce_routed.png

# Report and floorplan check of the placed top
$(VCE)/report.txt: $(VCE)/dpl.odb flow/vce/report.tcl $(VCE_SETUP)
	$(VCE_OPENROAD) flow/vce/report.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@

$(VCE)/check.txt: $(VCE)/dpl.odb scripts/check_top_floorplan.tcl flow/vce/settings.tcl
	VCE_ODB=$(VCE)/dpl.odb $(VCE_OPENROAD) scripts/check_top_floorplan.tcl > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

# Scan chains traced from port to port
$(VCE)/scan_check.txt: $(VCE)/dpl.odb flow/vce/scan_check.tcl $(VCE_SETUP)
	SCAN_ODB=$(VCE)/dpl.odb $(VCE_OPENROAD) flow/vce/scan_check.tcl > $@.log 2>&1 || { tail -n 30 $@.log; false; }
	mv $@.log $@

$(VCE)/vce_placed.png: $(VCE)/dpl.odb flow/vce/image.py
	openroad -python -no_splash -exit flow/vce/image.py $(VCE)/dpl.odb $@

vce-check:
	VCE_ODB=$(or $(ODB),$(VCE)/dpl.odb) $(VCE_OPENROAD) scripts/check_top_floorplan.tcl

# Gate on the global placement: check_setup in both modes, messages of the
# SDC reader, macro legality and supply connections
vce-gpl-check: $(VCE)/gpl.odb
	scripts/check_flow.sh vce vce $(VCE)/gpl.odb $(VCE)/check_flow.log

vce-vt: $(VCE)/dpl.odb scripts/vt_mix.py
	openroad -python -no_splash -exit scripts/vt_mix.py $(VCE)/dpl.odb

# Static drop estimate of the placed top, each rail in a session of its own,
# ahead of the sign-off's drop check on the routed top
IR_ESTIMATE := build/ir
.PHONY: vce-ir
vce-ir: $(IR_ESTIMATE)/VDD.txt $(IR_ESTIMATE)/VSS.txt
$(IR_ESTIMATE)/VDD.txt $(IR_ESTIMATE)/VSS.txt: $(IR_ESTIMATE)/%.txt: $(VCE)/dpl.odb scripts/ir_estimate.tcl
	@mkdir -p $(@D)
	IR_ODB=$(VCE)/dpl.odb IR_NET=$* IR_OUT=$(@D) openroad -no_init -threads 1 -exit scripts/ir_estimate.tcl \
	  > $@.log 2>&1 || { tail -n 20 $@.log; false; }
	grep '^ir_estimate:' $@.log > $@
	cat $@

# Hand-off views of both levels for chip integration

# content_stamp, FORCE, TILE, TILE_SETUP, TILE_VIEWS, VCE,
# VCE_VIEWS and VCE_SETUP come from the root Makefile and flow/vce/vce.mk

HANDOFF ?= build/handoff
VCE_BUILD ?= $(VCE)
# The builds that are handed off: by default the tile's and the top's own,
# and for handoff-vt those of the leakage ECOs
HANDOFF_TILE_BUILD ?= $(TILE)
HANDOFF_TILE_VIEW_DIR ?= $(TILE_VIEWS)
HANDOFF_VCE_VIEW_DIR ?= $(VCE_VIEWS)
HANDOFF_TILE_VIEW_INPUTS := $(HANDOFF_TILE_BUILD)/6_final.odb $(HANDOFF_TILE_BUILD)/6_final.spef \
  flow/tile/views.tcl $(TILE_SETUP)
HANDOFF_TILE := $(HANDOFF)/ondol_tile
HANDOFF_VCE := $(HANDOFF)/ondol_vce
HANDOFF_OPENROAD := openroad -no_init -threads 2 -exit
HANDOFF_CORNERS := SS TT FF

# One SPEF a level, since the kit has one set of extraction rules and so one
# extraction serves SS, TT and FF
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef
handoff_sdcs = $(1).func.sdc $(1).shift.sdc
HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/,$(call handoff_files,ondol_tile))
HANDOFF_TILE_FILES := $(HANDOFF_TILE_VIEWS) $(addprefix $(HANDOFF_TILE)/,$(call handoff_sdcs,ondol_tile))
HANDOFF_VCE_FILES := $(addprefix $(HANDOFF_VCE)/,$(call handoff_files,ondol_vce) $(call handoff_sdcs,ondol_vce))

.PHONY: handoff handoff-tile handoff-vce
handoff: handoff-tile handoff-vce
handoff-tile: $(HANDOFF_TILE_FILES)
handoff-vce: $(HANDOFF_VCE_FILES)

# The final databases and the tile's views are hashed, not named as
# prerequisites, so that a hand-off never starts the flow that builds them.
# What is hashed must exist, so a missing input fails here.
$(HANDOFF)/ondol_tile.sha: FORCE
	$(call content_stamp,$(HANDOFF_TILE_BUILD)/6_final.gds $(HANDOFF_TILE_VIEW_DIR)/ondol_tile.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEW_DIR)/ondol_tile_$(corner).lib) \
	  $(HANDOFF_TILE_VIEW_DIR)/ondol_tile.v $(HANDOFF_TILE_VIEW_DIR)/ondol_tile_SS.spef)

$(HANDOFF)/ondol_vce.sha: FORCE
	$(call content_stamp,$(VCE_BUILD)/6_final.gds $(VCE_BUILD)/6_final.v $(VCE_BUILD)/6_final.spef)

$(HANDOFF)/ondol_vce_views.sha: FORCE
	$(call content_stamp,$(VCE_BUILD)/6_final.odb $(VCE_BUILD)/6_final.spef flow/vce/views.tcl $(VCE_SETUP) \
	  $(HANDOFF_VCE_VIEW_DIR)/ondol_tile_TT.lib $(HANDOFF_VCE_VIEW_DIR)/ondol_tile_FF.lib)

$(HANDOFF)/ondol_tile_sdc.sha: FORCE
	$(call content_stamp,$(HANDOFF_TILE_BUILD)/6_final.odb $(HANDOFF_TILE_BUILD)/6_final.spef $(TILE_SETUP) scripts/handoff_sdc.tcl)

$(HANDOFF)/ondol_vce_sdc.sha: FORCE
	$(call content_stamp,$(VCE_BUILD)/6_final.odb $(VCE_BUILD)/6_final.spef $(VCE_SETUP) \
	  $(HANDOFF_VCE_VIEW_DIR)/ondol_tile_FF.lib scripts/handoff_sdc.tcl)

# $(1) files that must each be newer than every file of $(2)
define handoff_newer
	@for file in $(1); do for input in $(2); do \
	  test $$file -nt $$input || { echo "handoff: $$file is older than $$input"; exit 1; }; \
	done; done
endef

# The tile is handed off from its own views, which must be newer than what
# they are made from. The views keep a copy of the SPEF for each corner, and
# the slow corner's serves.
$(HANDOFF_TILE_VIEWS) &: $(HANDOFF)/ondol_tile.sha
	$(call handoff_newer,$(HANDOFF_TILE_VIEW_DIR)/ondol_tile.lef $(HANDOFF_TILE_VIEW_DIR)/ondol_tile.v $(HANDOFF_TILE_VIEW_DIR)/ondol_tile_SS.spef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEW_DIR)/ondol_tile_$(corner).lib),$(HANDOFF_TILE_VIEW_INPUTS))
	$(call handoff_newer,$(HANDOFF_TILE_BUILD)/6_final.gds,$(HANDOFF_TILE_BUILD)/6_final.odb $(HANDOFF_TILE_BUILD)/6_final.def)
	@mkdir -p $(HANDOFF_TILE)
	cp $(HANDOFF_TILE_BUILD)/6_final.gds $(HANDOFF_TILE)/ondol_tile.gds
	cp $(HANDOFF_TILE_VIEW_DIR)/ondol_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEW_DIR)/ondol_tile_$(corner).lib) \
	  $(HANDOFF_TILE_VIEW_DIR)/ondol_tile.v $(HANDOFF_TILE)
	cp $(HANDOFF_TILE_VIEW_DIR)/ondol_tile_SS.spef $(HANDOFF_TILE)/ondol_tile.spef

# The top's layout, netlist and parasitics are those of its final stage
$(HANDOFF_VCE)/ondol_vce.gds $(HANDOFF_VCE)/ondol_vce.v $(HANDOFF_VCE)/ondol_vce.spef &: $(HANDOFF)/ondol_vce.sha
	$(call handoff_newer,$(VCE_BUILD)/6_final.gds $(VCE_BUILD)/6_final.v $(VCE_BUILD)/6_final.spef,$(VCE_BUILD)/6_final.odb)
	@mkdir -p $(HANDOFF_VCE)
	cp $(VCE_BUILD)/6_final.gds $(HANDOFF_VCE)/ondol_vce.gds
	cp $(VCE_BUILD)/6_final.v $(HANDOFF_VCE)/ondol_vce.v
	cp $(VCE_BUILD)/6_final.spef $(HANDOFF_VCE)/ondol_vce.spef

# The SDCs are written by OpenSTA from each level's final layout and its own
# constraints, and each must time as the original does. The check reads the
# written SDC in a session of its own, so that nothing of the original
# constraints is left in it. $(1) is the level, $(2) the mode and $(3) the
# session's environment.
define handoff_sdc
	@mkdir -p $(@D)
	$(3) SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_OUT=$@ SDC_FIGURES=$(HANDOFF)/ondol_$(1).$(2).slacks SDC_STEP=write \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF)/ondol_$(1).$(2).sdc.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/ondol_$(1).$(2).sdc.log; false; }
	@count=$$(grep -Ec '(^|[[;[:space:]])source[[:space:]]|at_mean_arrival' $@); \
	  test "$$count" = 0 || { echo "handoff: $@ sources a file or calls at_mean_arrival"; false; }
	$(3) SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_OUT=$@ SDC_FIGURES=$(HANDOFF)/ondol_$(1).$(2).slacks SDC_STEP=check \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF)/ondol_$(1).$(2).check.log 2>&1 \
	  || { tail -n 30 $(HANDOFF)/ondol_$(1).$(2).check.log; false; }
	@tail -n 6 $(HANDOFF)/ondol_$(1).$(2).check.log
endef

$(HANDOFF_TILE)/ondol_tile.%.sdc: $(HANDOFF)/ondol_tile_sdc.sha constraints/ondol_tile.%.sdc
	$(call handoff_sdc,tile,$*,SDC_SOURCE=$(HANDOFF_TILE_BUILD))

$(HANDOFF_VCE)/ondol_vce.%.sdc: $(HANDOFF)/ondol_vce_sdc.sha constraints/ondol_vce.%.sdc
	$(call handoff_sdc,vce,$*,VCE_BUILD=$(VCE_BUILD) VCE_VIEWS=$(HANDOFF_VCE_VIEW_DIR))

# Timing views of the top, one corner a session, and the abstract from the
# slow one
define handoff_vce_view
$(1) &: $(HANDOFF)/ondol_vce_views.sha
	VCE_BUILD=$(VCE_BUILD) VCE_VIEWS=$(HANDOFF_VCE_VIEW_DIR) VIEW_CORNER=$(2) VIEW_DIR=$(HANDOFF_VCE) $(HANDOFF_OPENROAD) flow/vce/views.tcl \
	  > $(HANDOFF)/ondol_vce_$(2).log 2>&1 || { tail -n 30 $(HANDOFF)/ondol_vce_$(2).log; false; }
endef
$(eval $(call handoff_vce_view,$(HANDOFF_VCE)/ondol_vce_SS.lib $(HANDOFF_VCE)/ondol_vce.lef,SS))
$(eval $(call handoff_vce_view,$(HANDOFF_VCE)/ondol_vce_TT.lib,TT))
$(eval $(call handoff_vce_view,$(HANDOFF_VCE)/ondol_vce_FF.lib,FF))

# The same views of the leakage ECOs' final databases, into build/handoff-vt:
# the ECO'd tile with its own views, and the ECO'd top read with them
.PHONY: handoff-vt
handoff-vt:
	$(MAKE) handoff HANDOFF=build/handoff-vt HANDOFF_TILE_BUILD=build/tile-vt \
	  HANDOFF_TILE_VIEW_DIR=build/tile-vt/views VCE_BUILD=build/vce-vt HANDOFF_VCE_VIEW_DIR=build/tile-vt/views

# Scan shift simulation of both levels' gate netlists, included by the root
# Makefile

SCAN_SHIFT := build/scan-shift
SCAN_TILE_NETLIST ?= build/tile/6_final.v
SCAN_VCE_NETLIST ?= build/vce/6_final.v
SCAN_SHIFT_SIM ?= verilator
SCAN_SHIFT_RUN := python3 scripts/scan_shift/scan_shift.py

.PHONY: scan-shift-tile scan-shift-vce scan-shift-vce-placed scan-shift-selftest

# The script fails on a netlist or tool that is missing
scan-shift-tile:
	@mkdir -p $(SCAN_SHIFT)
	$(SCAN_SHIFT_RUN) tile --netlist $(SCAN_TILE_NETLIST) --simulator $(SCAN_SHIFT_SIM) \
	  --out $(SCAN_SHIFT)/tile 2>&1 | tee $(SCAN_SHIFT)/tile.log

define scan_shift_vce
	@mkdir -p $(SCAN_SHIFT)
	$(SCAN_SHIFT_RUN) vce --netlist $(1) --tile-netlist $(SCAN_TILE_NETLIST) --simulator $(SCAN_SHIFT_SIM) \
	  --out $(SCAN_SHIFT)/vce 2>&1 | tee $(SCAN_SHIFT)/vce.log
endef

scan-shift-vce:
	$(call scan_shift_vce,$(SCAN_VCE_NETLIST))

# The top before routing, from its placed database
$(SCAN_SHIFT)/vce/dpl.v: build/vce/dpl.odb scripts/scan_shift/top_netlist.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -threads 4 -exit scripts/scan_shift/top_netlist.tcl \
	  > $@.log 2>&1 || { tail -n 20 $@.log; false; }

scan-shift-vce-placed: $(SCAN_SHIFT)/vce/dpl.v
	$(call scan_shift_vce,$<)

# Broken copies of the tile netlist, each of which must fail
scan-shift-selftest:
	@mkdir -p $(SCAN_SHIFT)
	$(SCAN_SHIFT_RUN) selftest --netlist $(SCAN_TILE_NETLIST) --simulator $(SCAN_SHIFT_SIM) \
	  --out $(SCAN_SHIFT)/selftest 2>&1 | tee $(SCAN_SHIFT)/selftest.log

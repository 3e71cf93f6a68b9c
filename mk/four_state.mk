# Four-state reset simulation in Icarus, at both levels and on the routed tile

FOUR_STATE := build/four-state
FOUR_STATE_SCRIPT := python3 scripts/four_state.py
FOUR_STATE_ICG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_NETLIST := build/tile/6_final.v
FOUR_STATE_STAMP := build/tile/synth.sha
IVERILOG := iverilog -g2012

comma := ,

.PHONY: four-state four-state-tile four-state-tile-gates four-state-vce four-state-selftest

four-state: four-state-tile four-state-tile-gates four-state-vce four-state-selftest

# Runs, each a list of plusargs
FOUR_STATE_TILE_RUNS := $(foreach phase,0.001 0.236 0.472 0.708 0.943,case=phase$(comma)phase_ns=$(phase)) \
  case=from_zero,phase_ns=0.236 \
  case=phase,phase_ns=0.236,first_unknown=1 \
  case=phase,phase_ns=0.236,reset_cycles=1

FOUR_STATE_VCE_RUNS := \
  $(foreach phase,0.001 0.236 0.472 0.943 0.945 1.416 1.887,case=together$(comma)phase_ns=$(phase)) \
  $(foreach phase,0.001 0.472 0.943 1.416 1.887,case=together_minimum$(comma)phase_ns=$(phase)) \
  case=from_zero,phase_ns=0.236 \
  $(foreach phase,0.001 0.472 0.943 0.945 1.887,case=core_alone$(comma)phase_ns=$(phase)) \
  $(foreach phase,0.001 0.472 0.943 0.945 1.887,case=axi_alone$(comma)phase_ns=$(phase))

# Sources of each level in a copy of rtl/
four_state_tile_sources = $(1)/rtl/common/ondol_clock_gate.sv $(1)/rtl/tile/*.sv
four_state_vce_sources = $(1)/rtl/common/*.sv $(1)/rtl/macros/*.sv $(1)/rtl/tile/*.sv $(1)/rtl/top/*.sv

# Compile, with the log kept: output folder, bench top, files
define four_state_compile
	$(IVERILOG) -o $(1)/bench.vvp -s $(2) $(3) > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; false; }
endef

# The simulator, the commit, the files changed since, and the hash of every
# compiled file
define four_state_record
	{ vvp -V 2>&1 | sed -n '/runtime version/p'; git rev-parse HEAD; \
	  git --no-optional-locks status --porcelain -- rtl tb/four_state scripts/four_state.py; \
	  sha256sum $(2); } > $(1)/state.txt
endef

four-state-tile:
	rm -rf $(FOUR_STATE)/tile && mkdir -p $(FOUR_STATE)/tile
	$(FOUR_STATE_SCRIPT) rtl $(FOUR_STATE)/tile/copy > $(FOUR_STATE)/tile/copy.log
	$(call four_state_compile,$(FOUR_STATE)/tile,ondol_tile_four_state_tb,\
	  tb/four_state/ondol_tile_four_state_tb.sv $(call four_state_tile_sources,$(FOUR_STATE)/tile/copy) $(FOUR_STATE_ICG))
	$(call four_state_record,$(FOUR_STATE)/tile,$(call four_state_tile_sources,$(FOUR_STATE)/tile/copy))
	$(FOUR_STATE_SCRIPT) run $(FOUR_STATE)/tile/bench.vvp $(FOUR_STATE)/tile $(FOUR_STATE_TILE_RUNS)

# The routed tile with the kit's cell models. The netlist is not a
# prerequisite, because that would start the tile flow, so a netlist from
# older RTL fails here instead.
four-state-tile-gates:
	rm -rf $(FOUR_STATE)/tile-gates && mkdir -p $(FOUR_STATE)/tile-gates
	$(FOUR_STATE_SCRIPT) netlist $(FOUR_STATE_NETLIST) $(FOUR_STATE_STAMP) \
	  rtl/common/ondol_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
	$(FOUR_STATE_SCRIPT) cells $(FOUR_STATE)/tile-gates/cells.v
	$(call four_state_compile,$(FOUR_STATE)/tile-gates,ondol_tile_four_state_tb,\
	  tb/four_state/ondol_tile_four_state_tb.sv $(FOUR_STATE_NETLIST) $(FOUR_STATE)/tile-gates/cells.v)
	$(call four_state_record,$(FOUR_STATE)/tile-gates,$(FOUR_STATE_NETLIST))
	$(FOUR_STATE_SCRIPT) run $(FOUR_STATE)/tile-gates/bench.vvp $(FOUR_STATE)/tile-gates $(FOUR_STATE_TILE_RUNS)

four-state-vce:
	rm -rf $(FOUR_STATE)/vce && mkdir -p $(FOUR_STATE)/vce
	$(FOUR_STATE_SCRIPT) rtl $(FOUR_STATE)/vce/copy > $(FOUR_STATE)/vce/copy.log
	$(call four_state_compile,$(FOUR_STATE)/vce,ondol_vce_four_state_tb,\
	  tb/four_state/ondol_vce_four_state_tb.sv $(call four_state_vce_sources,$(FOUR_STATE)/vce/copy) $(FOUR_STATE_ICG))
	$(call four_state_record,$(FOUR_STATE)/vce,$(call four_state_vce_sources,$(FOUR_STATE)/vce/copy))
	$(FOUR_STATE_SCRIPT) run $(FOUR_STATE)/vce/bench.vvp $(FOUR_STATE)/vce $(FOUR_STATE_VCE_RUNS)

# Each level with one part of the reset fix taken out must fail, for the
# reason that the mutant brings in. At the top that is s_axi_awready unknown
# in the power-up reset, and high at the edge at which the AXI logic enters a
# later reset.
four-state-selftest:
	rm -rf $(FOUR_STATE)/selftest && mkdir -p $(FOUR_STATE)/selftest/tile $(FOUR_STATE)/selftest/vce
	$(FOUR_STATE_SCRIPT) rtl $(FOUR_STATE)/selftest/tile/copy --mutant delay_valid > $(FOUR_STATE)/selftest/tile/copy.log
	$(call four_state_compile,$(FOUR_STATE)/selftest/tile,ondol_tile_four_state_tb,\
	  tb/four_state/ondol_tile_four_state_tb.sv $(call four_state_tile_sources,$(FOUR_STATE)/selftest/tile/copy) $(FOUR_STATE_ICG))
	$(FOUR_STATE_SCRIPT) run $(FOUR_STATE)/selftest/tile/bench.vvp $(FOUR_STATE)/selftest/tile/runs \
	  case=phase,phase_ns=0.236 case=from_zero,phase_ns=0.236 --expect-fail "valid/first x/0 after reset"
	$(FOUR_STATE_SCRIPT) rtl $(FOUR_STATE)/selftest/vce/copy --mutant axi_ready > $(FOUR_STATE)/selftest/vce/copy.log
	$(call four_state_compile,$(FOUR_STATE)/selftest/vce,ondol_vce_four_state_tb,\
	  tb/four_state/ondol_vce_four_state_tb.sv $(call four_state_vce_sources,$(FOUR_STATE)/selftest/vce/copy) $(FOUR_STATE_ICG))
	$(FOUR_STATE_SCRIPT) run $(FOUR_STATE)/selftest/vce/bench.vvp $(FOUR_STATE)/selftest/vce/power-up \
	  case=together,phase_ns=0.236 --expect-fail "s_axi_awready/wready/arready x/0/0 in reset"
	$(FOUR_STATE_SCRIPT) run $(FOUR_STATE)/selftest/vce/bench.vvp $(FOUR_STATE)/selftest/vce/alone \
	  case=axi_alone,phase_ns=0.472 --expect-fail "s_axi_awready/wready/arready 1/0/0 in reset"

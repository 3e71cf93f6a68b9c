# Sign-off: both levels from a clean checkout to GDS, the sign-off command at
# each level, and the project's own scripts. It takes hours and runs outside CI.

SIGNOFF_OUT := build/signoff-full
SIGNOFF_RUN_JOBS := 6
# Flags for every sign-off run of the target: make signoff SIGNOFF_FLAGS=--release
# holds all four runs to the release bars, where nothing may be open
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-vce signoff-tile-vt signoff-vce-vt own-scripts own-scripts-built selftests stage-times

# The tile's sign-off runs beside the top's flow once the tile's views exist:
# make -j 2 signoff
signoff: signoff-tile signoff-vce signoff-tile-vt own-scripts-built signoff-vce-vt
	$(MAKE) stage-times

# Memory: the top's sign-off run holds 11 to 12 GB in the command's own
# process for its whole length and about 36 GB at the peak of its function,
# equivalence and mutant checks (two Yosys of 7 and 9 GB, an OpenROAD of
# 7 GB), which end with the routing check; its DRC, the last hour, needs
# far less. The top leakage ECO's run needs as much, so it waits at
# scripts/signoff_gate.sh until 40 GB are available past that check, which
# in practice is once the top's run has ended; the flat timing (about 15 GB a
# session) waits for 18 GB past that check. Two top runs started seven
# minutes apart had run the 47 GB machine out of memory.
SIGNOFF_VCE_PID := $(SIGNOFF_OUT)-vce.pid
SIGNOFF_GATE_CHECK := routing
SIGNOFF_GATE = scripts/signoff_gate.sh $(1) $(SIGNOFF_VCE_PID) $(SIGNOFF_OUT)-vce.log $(SIGNOFF_GATE_CHECK) $(2)

# The own scripts never start the flow that builds what they read, so here
# they wait for both levels' final databases
own-scripts-built: tile tile-views vce-final
	$(call SIGNOFF_GATE,own-scripts,18)
	$(MAKE) -k own-scripts

signoff-tile: tile tile-views
	signoff run signoff/ondol_tile.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ondol_tile \
	  2>&1 | tee $(SIGNOFF_OUT)-tile.log

signoff-vce: vce-final
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)-vce.log && echo $$$$ > $(SIGNOFF_VCE_PID) && \
	signoff run signoff/ondol_vce.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ondol_vce \
	  2>&1 | tee $(SIGNOFF_OUT)-vce.log

# The leakage ECOs start from the final databases that the two runs above
# judge, and run beside those runs: a level whose run fails fails the target
# all the same. The top's ECO reads the ECO'd tile's views. Under make -j 2
# the top's stages are the longest chain, so the tile's ECO waits for the
# tile's run and then for the top's detailed route, and runs beside the
# top's ECO; it had taken the second job slot ahead of the top's floorplan.
signoff-tile-vt: signoff-tile $(VCE)/route.odb
	$(MAKE) tile-vt
	signoff run signoff/ondol_tile_vt.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ondol_tile_vt \
	  2>&1 | tee $(SIGNOFF_OUT)-tile-vt.log

signoff-vce-vt: vce-final signoff-tile-vt
	$(MAKE) tile-vt-views vce-vt-eco
	$(call SIGNOFF_GATE,signoff-vce-vt,40)
	signoff run signoff/ondol_vce_vt.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ondol_vce_vt \
	  2>&1 | tee $(SIGNOFF_OUT)-vce-vt.log
	$(MAKE) flat-timing-vt

# Each of these fails on a miss; make -k runs the rest after one has failed
own-scripts: scan-shift-tile scan-shift-vce four-state-tile four-state-vce flat-timing \
  clock-report-tile clock-report-vce

# Every own check on a bad input, each expected to fail
selftests: scan-shift-selftest four-state-selftest own-checks-selftest

# Wall time and peak memory of every flow step that has run, from the lines
# that TIME writes into the logs, each step named by its log
STAGE_TIME_LOGS = $(TILE)/*.log $(VCE)/*.log build/tile-vt/*.log build/vce-vt/*.log
stage-times:
	@{ echo "# written by mk/signoff.mk (make stage-times) from the flow logs: level, log, wall time in minutes, peak memory in GB"; \
	  for log in $(STAGE_TIME_LOGS); do \
	    grep -h 'KB peak' $$log 2>/dev/null | tail -n 1 | \
	      sed -E 's/^.*: ([0-9.]+) s, ([0-9]+) KB peak$$/\1 \2/' | \
	      awk -v level=$$(basename $$(dirname $$log)) -v step=$$(basename $$log .log) \
	        'NF == 2 { printf "%-8s %-16s %8.1f %6.1f\n", level, step, $$1 / 60, $$2 / 1048576 }'; \
	  done; } > build/stage_times.txt
	@cat build/stage_times.txt

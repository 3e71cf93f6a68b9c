# Sign-off: both levels from a clean checkout to GDS, the sign-off command at
# each level, and the project's own scripts. It takes hours and runs outside CI.

SIGNOFF_OUT := build/signoff-full
# Jobs of each sign-off run. The tile's runs go beside the top's detailed
# route (11 threads), so they take four cores; the top's runs take twelve,
# with four left for the own scripts or the flat timing beside their DRC,
# which is 551 core-minutes of one-core windows at the top (make-signoff-02).
SIGNOFF_TILE_JOBS := 4
SIGNOFF_TOP_JOBS := 12
# Flags for every sign-off run of the target: make signoff SIGNOFF_FLAGS=--release
# holds all four runs to the release bars, where nothing may be open
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-tile signoff-vce signoff-tile-vt signoff-vce-vt own-scripts own-scripts-built selftests stage-times

# The tile's sign-off runs beside the top's flow once the tile's views exist,
# and the top leakage ECO is built beside the top's run: make -j 3 signoff
signoff: signoff-tile signoff-vce signoff-tile-vt own-scripts-built signoff-vce-vt
	$(MAKE) stage-times

# Memory: the top's sign-off run holds 11 to 12 GB in the command's own
# process for its whole length and about 36 GB at the peak of its function,
# equivalence and mutant checks (two Yosys of 7 and 9 GB, an OpenROAD of
# 7 GB), which end with the routing check; its DRC, the last hour at six
# jobs, needs far less. The top leakage ECO's run needs as much, so it waits
# at scripts/signoff_gate.sh until 40 GB are available past that check, which
# in practice is once the top's run has ended and no flat timing session is
# going; the flat timing (about 15 GB a session) waits for 18 GB past the
# check of the run that it follows. Two top runs started seven minutes apart
# had run the 47 GB machine out of memory (make-signoff-01), and a flat
# timing session beside the leakage ECO's first checks left 1.0 GB
# (make-signoff-03).
SIGNOFF_VCE_PID := $(SIGNOFF_OUT)-vce.pid
SIGNOFF_VCE_VT_PID := $(SIGNOFF_OUT)-vce-vt.pid
SIGNOFF_GATE_CHECK := routing
SIGNOFF_GATE = scripts/signoff_gate.sh $(1) $(SIGNOFF_VCE_PID) $(SIGNOFF_OUT)-vce.log $(SIGNOFF_GATE_CHECK) $(2)

# The own scripts never start the flow that builds what they read, so here
# they wait for both levels' final databases
own-scripts-built: tile tile-views vce-final
	$(call SIGNOFF_GATE,own-scripts,18)
	$(MAKE) -k own-scripts

signoff-tile: tile tile-views
	signoff run signoff/ondol_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ondol_tile \
	  2>&1 | tee $(SIGNOFF_OUT)-tile.log

signoff-vce: vce-final
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)-vce.log && echo $$$$ > $(SIGNOFF_VCE_PID) && \
	signoff run signoff/ondol_vce.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ondol_vce \
	  2>&1 | tee $(SIGNOFF_OUT)-vce.log

# The leakage ECOs start from the final databases that the two runs above
# judge, and run beside those runs: a level whose run fails fails the target
# all the same. The top's ECO reads the ECO'd tile's views. The tile's ECO
# and its run follow the tile's run, beside the top's flow; the top's ECO is
# built beside the top's run and its sign-off run waits at the gate.
signoff-tile-vt: signoff-tile
	$(MAKE) tile-vt
	signoff run signoff/ondol_tile_vt.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ondol_tile_vt \
	  2>&1 | tee $(SIGNOFF_OUT)-tile-vt.log

# The flat timing of the ECO'd hierarchy goes beside this run's DRC: it waits
# at the gate for the run's routing check, or its end, and the target fails
# if either fails. The pid file holds the run's own subshell, so that the
# gate opens when the run ends however it ends.
signoff-vce-vt: vce-final signoff-tile-vt
	$(MAKE) tile-vt-views vce-vt-eco
	$(call SIGNOFF_GATE,signoff-vce-vt,40)
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)-vce-vt.log $(SIGNOFF_OUT)-flat-timing-vt.log $(SIGNOFF_VCE_VT_PID)
	( signoff run signoff/ondol_vce_vt.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ondol_vce_vt \
	  2>&1 | tee $(SIGNOFF_OUT)-vce-vt.log ) & run=$$!; echo $$run > $(SIGNOFF_VCE_VT_PID); \
	{ scripts/signoff_gate.sh flat-timing-vt $(SIGNOFF_VCE_VT_PID) $(SIGNOFF_OUT)-vce-vt.log $(SIGNOFF_GATE_CHECK) 18 && \
	  $(MAKE) flat-timing-vt; } > $(SIGNOFF_OUT)-flat-timing-vt.log 2>&1 & flat=$$!; \
	wait $$run; run_status=$$?; wait $$flat; flat_status=$$?; \
	cat $(SIGNOFF_OUT)-flat-timing-vt.log; \
	echo "signoff-vce-vt: sign-off run exit $$run_status, flat timing exit $$flat_status"; \
	test $$run_status -eq 0 && test $$flat_status -eq 0

# Each of these fails on a miss; make -k runs the rest after one has failed.
# The flat timing, about 15 GB a session, comes first, so that under make
# signoff it starts at the gate beside the top's DRC: in make-signoff-03,
# behind the scan shift and four-state runs, it ran from 12 to 37 minutes
# after the gate and so 11 minutes past the end of the top's run. The
# leakage ECO's run also waits at its gate for the memory.
own-scripts: flat-timing scan-shift-tile scan-shift-vce four-state-tile four-state-vce \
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

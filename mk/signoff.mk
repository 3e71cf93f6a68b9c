# Sign-off: both levels from a clean checkout to GDS, the sign-off command at
# each level, and the project's own scripts. It takes hours and runs outside CI.

SIGNOFF_OUT := build/signoff-full
SIGNOFF_RUN_JOBS := 8

.PHONY: signoff signoff-tile signoff-vce own-scripts selftests

signoff: signoff-tile signoff-vce own-scripts

signoff-tile: tile tile-views
	signoff run signoff/ondol_tile.toml -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_OUT)/ondol_tile \
	  2>&1 | tee $(SIGNOFF_OUT)-tile.log

signoff-vce: vce-final
	signoff run signoff/ondol_vce.toml -j $(SIGNOFF_RUN_JOBS) --out $(SIGNOFF_OUT)/ondol_vce \
	  2>&1 | tee $(SIGNOFF_OUT)-vce.log

# Each of these fails on a miss; make -k runs the rest after one has failed
own-scripts: scan-shift-tile scan-shift-vce four-state-tile four-state-vce flat-timing \
  clock-report-tile clock-report-vce

# Every own check on a bad input, each expected to fail
selftests: scan-shift-selftest four-state-selftest own-checks-selftest

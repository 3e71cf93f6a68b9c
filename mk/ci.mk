# Continuous integration: the model's tests, the sign-off's function checks at
# both levels, the tile's flow through global placement with its gate, the
# placed tile's floorplan and scan check, and the early sign-off at both levels.

CI := build/ci
SIGNOFF_JOBS := 6

.PHONY: ci ci-model ci-function ci-flow ci-early

ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m pytest -q model
	python3 model/gen_tile_cases.py --check tests/cases/tile/tile_cases.hex
	python3 model/gen_top_cases.py --check

ci-function:
	signoff run signoff/ondol_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI)/tile-function
	signoff run signoff/ondol_vce.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI)/vce-function

# The tile is not routed in CI, so the top reads the placed tile's views
ci-flow: tile-gpl tile-gpl-check tile-place
	$(MAKE) VCE_TILE_SOURCE=placed vce-views vce-synth

ci-early: ci-flow
	signoff run signoff/ondol_tile.toml --early build/tile/gpl.odb --out $(CI)/tile-early
	signoff run signoff/ondol_vce.toml --early build/vce/1_synth.v -D tile_views=build/vce/tile_views --out $(CI)/vce-early

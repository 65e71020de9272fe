FLOW_LEVELS := kpc_tile kpc_engine
kpc_engine_json := design.json
kpc_engine_sdc := constraints/kpc_engine.func.sdc

include flow/flow.mk
include scripts/checks.mk

# continuous integration
# Function checks on the RTL, the tile through placement, both levels' constraints by the early sign-off run, and
# the floorplan and scan targets on the placed databases.
.PHONY: ci ci-function ci-tile ci-engine ci-floorplan
ci: ci-function ci-tile ci-engine ci-floorplan

ci-function:
	python3 model/test_model.py
	signoff run signoff/kpc_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 4

ci-tile:
	$(MAKE) kpc_tile-place
	signoff run signoff/kpc_tile.toml --early build/kpc_tile/05_place.odb --out build/ci/tile_early

ci-engine:
	$(MAKE) kpc_engine-synth
	signoff run signoff/kpc_engine.toml --early build/kpc_engine/01_synth.v --out build/ci/engine_early

ci-floorplan: ci-tile
	openroad -python -no_splash -exit flow/check_floorplan.py build/kpc_tile/05_place.odb

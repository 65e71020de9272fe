FLOW_LEVELS := kpc_tile kpc_engine
# the signed-off database of each level
FINAL_STAGE_kpc_tile := 08_final
FINAL_STAGE_kpc_engine := 09_eco
kpc_engine_json := design.json
kpc_engine_sdc := constraints/kpc_engine.func.sdc
kpc_engine_floorplan_inputs := flow/kpc_engine/macros.tcl
kpc_engine_place_inputs := flow/kpc_engine/scan_stitch.tcl
kpc_engine_cts_inputs := flow/kpc_engine/clock_procs.tcl flow/kpc_engine/sram_clocks.tcl
# The top's route stage runs in two halves (flow/flow.mk, route_halves): its global-route stage takes about two hours
# and its detailed route nearly four, so a make stopped in the detailed route keeps the repaired global route.
kpc_engine_route_halves := 1
kpc_engine_detail_route_inputs := flow/kpc_engine/detail_route.tcl
# the top's stages follow the content of the tile's views
kpc_engine_views := $(foreach view,kpc_tile.lef kpc_tile_SS.lib kpc_tile_TT.lib kpc_tile_FF.lib,\
  $(or $(TILE_VIEWS),build/kpc_tile/abstract)/$(view))

include flow/flow.mk
include scripts/checks.mk
include scripts/accounting.mk
include scripts/docs.mk
include scripts/views.mk
include scripts/vt_leakage.mk

# continuous integration
# Function checks on the RTL at both levels, the tile through placement, both levels' constraints by the early
# sign-off run, and the floorplan and scan targets on the placed databases.
.PHONY: ci ci-function ci-tile ci-engine ci-floorplan
ci: ci-function ci-tile ci-engine ci-floorplan

ci-function:
	python3 model/test_model.py
	signoff run signoff/kpc_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 4
	signoff run signoff/kpc_tile.toml --only design,bench,coverage,mutants --out build/ci/tile_function -j 4

ci-tile:
	$(MAKE) kpc_tile-place
	signoff run signoff/kpc_tile.toml --early build/kpc_tile/05_place.odb --out build/ci/tile_early

ci-engine:
	$(MAKE) kpc_engine-synth
	signoff run signoff/kpc_engine.toml --early build/kpc_engine/01_synth.v --out build/ci/engine_early

ci-floorplan: ci-tile
	openroad -python -no_splash -exit flow/check_floorplan.py build/kpc_tile/05_place.odb

# whole sign-off: every level from RTL to GDS, the sign-off runs and the own checks
# The tile's sign-off run goes beside the top's build, and the top's own checks beside its sign-off run. Each part
# records its exit status and the times it started and ended in build/status/, and the target fails at the end unless
# every part passed.
STATUS_DIR := build/status
record_status = start=$$(date +%s); $(1); status=$$?; \
  echo "$(2) $$status $$start $$(date +%s)" > $(STATUS_DIR)/$(2); \
  echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"

.PHONY: signoff signoff-parts tile-build engine-build tile-signoff engine-signoff tile-checks engine-checks flat-checks \
  views-part
signoff:
	@rm -rf $(STATUS_DIR) && mkdir -p $(STATUS_DIR)
	-$(MAKE) -k -j4 signoff-parts
	@cat $(STATUS_DIR)/*
	@test -z "$$(awk '$$2 != 0' $(STATUS_DIR)/*)" && test $$(ls $(STATUS_DIR) | wc -l) -eq 8

signoff-parts: tile-signoff engine-signoff tile-checks engine-checks flat-checks views-part

tile-build:
	@mkdir -p $(STATUS_DIR)
	@$(call record_status,$(MAKE) kpc_tile-final kpc_tile-abstract,tile_build)

engine-build: tile-build
	@$(call record_status,$(MAKE) kpc_engine-eco,engine_build)

tile-signoff: tile-build
	@$(call record_status,signoff run signoff/kpc_tile.toml -j 4,tile_signoff)

engine-signoff: engine-build
	@$(call record_status,signoff run signoff/kpc_engine.toml -j 8,engine_signoff)

tile-checks: tile-build
	@$(call record_status,$(MAKE) -k check-scan check-util check-vt LEVEL=kpc_tile,tile_checks)

engine-checks: engine-build
	@$(call record_status,$(MAKE) -k check-xprop check-scan check-util check-vt LEVEL=kpc_engine,engine_checks)

flat-checks: tile-signoff engine-signoff
	@$(call record_status,$(MAKE) -j4 check-flat,flat_checks)

views-part: engine-build
	@$(call record_status,$(MAKE) views,views)

# the tile's supply feed points, from the top's grid over the first tile
.PHONY: tile-feeds
tile-feeds: build/kpc_engine/04_pdn.odb
	openroad -python -no_splash -exit flow/kpc_engine/tile_feeds.py build/kpc_engine/04_pdn.odb u_tile0 \
	  signoff/kpc_tile.feeds.toml

# the top's supply feed points, under the NPU's supply bumps
.PHONY: bump-feeds
bump-feeds: build/kpc_engine/04_pdn.odb
	openroad -python -no_splash -exit flow/kpc_engine/bump_feeds.py build/kpc_engine/04_pdn.odb \
	  signoff/kpc_engine.feeds.toml

# routed pictures for the README, drawn from each level's signed-off database
.PHONY: pictures
pictures:
	@mkdir -p build/pictures
	ODB=build/kpc_tile/$(FINAL_STAGE_kpc_tile).odb BOXES=build/pictures/kpc_tile.txt \
	  openroad -exit -no_splash flow/common/layout_boxes.tcl > build/pictures/kpc_tile.log
	$${PYTHON_EXE:-python3} flow/common/layout_image.py build/pictures/kpc_tile.txt doc/images/kpc_tile_final.png 900
	ODB=build/kpc_engine/$(FINAL_STAGE_kpc_engine).odb BOXES=build/pictures/kpc_engine.txt \
	  openroad -exit -no_splash flow/common/layout_boxes.tcl > build/pictures/kpc_engine.log
	$${PYTHON_EXE:-python3} flow/common/layout_image.py build/pictures/kpc_engine.txt doc/images/kpc_engine_final.png 1200

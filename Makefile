FLOW_LEVELS := kpc_tile kpc_engine
kpc_engine_json := design.json

include flow/flow.mk
include scripts/checks.mk

FLOW_LEVELS := kpc_tile kpc_engine
kpc_engine_json := design.json
kpc_engine_sdc := constraints/kpc_engine.func.sdc

include flow/flow.mk
include scripts/checks.mk

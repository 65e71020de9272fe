FLOW_LEVELS ?= kpc_tile
FLOW_THREADS := 4
OPENROAD := openroad -exit -no_splash -threads $(FLOW_THREADS)
YOSYS := yosys
STAMP := python3 flow/common/stamp.py
DESIGN_FILES := python3 flow/common/design_files.py

FLOW_SHARED := flow/common/asap7.tcl flow/common/session.tcl flow/common/checks.tcl
FLOW_INPUTS_floorplan := flow/common/scan_replace.tcl
FLOW_INPUTS_place := flow/common/scan_stitch.tcl flow/common/report.tcl flow/common/image.py
FLOW_INPUTS_cts := flow/common/corners.tcl
FLOW_INPUTS_route := flow/common/corners.tcl
FLOW_INPUTS_final := flow/common/corners.tcl flow/common/vt_recover.tcl flow/common/vt_procs.tcl flow/common/final_views.tcl
FLOW_INPUTS_eco := flow/common/corners.tcl flow/common/hold_in_place.tcl flow/common/final_views.tcl

.PHONY: FORCE
FORCE:

# run one OpenROAD session: level, log name, script, view for the abstract, settings put before the command
define openroad_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2)"
	@$(5) LEVEL=$(1) OUT_DIR=build/$(1) FLOW_CONFIG=flow/$(1)/config.tcl SDC_FILES="$($(1)_sdc)" VIEW=$(4) \
	  /usr/bin/time -f "$(2) %e s %M kB" -o build/$(1)/logs/$(2).time \
	  $(OPENROAD) $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || (tail -n 20 build/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see build/$(1)/logs/$(2).log"; exit 1)
	@cat build/$(1)/logs/$(2).time
endef

# stage NN_NAME of a level: level, number, name, previous output, previous stamp
# A stage output depends on a stamp that changes only with the content of its inputs, because the checkout's dates
# are new in every session. The stamp takes in the previous stage's stamp, so a change runs down the chain, the
# stage's script, the level's settings, and the scripts that the stage sources (LEVEL_NAME_inputs).
define flow_stage
$(1)_$(3)_script := $$(firstword $$(wildcard flow/$(1)/$(3).tcl) flow/common/$(3).tcl)

.PHONY: $(1)-$(3)
$(1)-$(3): build/$(1)/$(2)_$(3).odb

build/$(1)/stamps/$(2)_$(3): $(4) $$($(1)_views) FORCE
	@$(STAMP) $$@ $$($(1)_$(3)_script) $$($(1)_$(3)_inputs) $(FLOW_SHARED) $(FLOW_INPUTS_$(3)) $$($(1)_config) $$($(1)_sdc) $$($(1)_views) $(5)

build/$(1)/$(2)_$(3).odb: build/$(1)/stamps/$(2)_$(3)
	$$(call openroad_stage,$(1),$(2)_$(3),$$($(1)_$(3)_script))
endef

# the route stage in two halves, for a level that asks with LEVEL_route_halves := 1
# The global route with its repair rounds (07_global) and the detailed route (07_route) are then stages of their
# own, each with its database and stamp, so that a make stopped in the detailed route starts again from the repaired
# global route and not from the tree. Both halves run route.tcl: the first stops after writing 07_global.odb
# (ROUTE_TO), the second opens it (ROUTE_FROM). Files that only the detailed route reads (LEVEL_detail_route_inputs)
# are followed by the second half's stamp alone.
define route_halves
$(1)_route_script := $$(firstword $$(wildcard flow/$(1)/route.tcl) flow/common/route.tcl)

.PHONY: $(1)-global $(1)-route
$(1)-global: build/$(1)/07_global.odb
$(1)-route: build/$(1)/07_route.odb

build/$(1)/stamps/07_global: build/$(1)/06_cts.odb $$($(1)_views) FORCE
	@$(STAMP) $$@ $$($(1)_route_script) $$($(1)_route_inputs) $(FLOW_SHARED) $(FLOW_INPUTS_route) $$($(1)_config) \
	  $$($(1)_sdc) $$($(1)_views) build/$(1)/stamps/06_cts

build/$(1)/07_global.odb: build/$(1)/stamps/07_global
	$$(call openroad_stage,$(1),07_global,$$($(1)_route_script),,ROUTE_TO=07_global)

build/$(1)/stamps/07_route: build/$(1)/07_global.odb FORCE
	@$(STAMP) $$@ $$($(1)_route_script) $$($(1)_route_inputs) $$($(1)_detail_route_inputs) $(FLOW_SHARED) \
	  $(FLOW_INPUTS_route) $$($(1)_config) $$($(1)_sdc) $$($(1)_views) build/$(1)/stamps/07_global

build/$(1)/07_route.odb: build/$(1)/stamps/07_route
	$$(call openroad_stage,$(1),07_route,$$($(1)_route_script),,ROUTE_FROM=07_global)
endef

define flow_level
$(1)_json ?= designs/$(1).json
$(1)_rtl := $$(shell $(DESIGN_FILES) $$($(1)_json) files)
$(1)_inc := $$(shell $(DESIGN_FILES) $$($(1)_json) inc)
$(1)_config := flow/$(1)/config.tcl
$(1)_sdc ?= constraints/$(1).sdc

.PHONY: $(1)-synth $(1)-abstract $(1)-clean
$(1)-synth: build/$(1)/01_synth.v

build/$(1)/stamps/01_synth: FORCE
	@$(STAMP) $$@ flow/common/synth.tcl flow/common/asap7.tcl $$($(1)_config) $$($(1)_json) $$($(1)_rtl)

build/$(1)/01_synth.v: build/$(1)/stamps/01_synth
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): 01_synth"
	@LEVEL=$(1) OUT_DIR=build/$(1) FLOW_CONFIG=$$($(1)_config) RTL_FILES="$$($(1)_rtl)" RTL_INC="$$($(1)_inc)" \
	  /usr/bin/time -f "01_synth %e s %M kB" -o build/$(1)/logs/01_synth.time \
	  $(YOSYS) -c flow/common/synth.tcl > build/$(1)/logs/01_synth.log 2>&1 \
	  || (tail -n 20 build/$(1)/logs/01_synth.log; echo "$(1): 01_synth failed, see build/$(1)/logs/01_synth.log"; exit 1)
	@cat build/$(1)/logs/01_synth.time

$$(eval $$(call flow_stage,$(1),02,floorplan,build/$(1)/01_synth.v,build/$(1)/stamps/01_synth))
$$(eval $$(call flow_stage,$(1),03,pins,build/$(1)/02_floorplan.odb,build/$(1)/stamps/02_floorplan))
$$(eval $$(call flow_stage,$(1),04,pdn,build/$(1)/03_pins.odb,build/$(1)/stamps/03_pins))
$$(eval $$(call flow_stage,$(1),05,place,build/$(1)/04_pdn.odb,build/$(1)/stamps/04_pdn))
$$(eval $$(call flow_stage,$(1),06,cts,build/$(1)/05_place.odb,build/$(1)/stamps/05_place))
ifeq ($$($(1)_route_halves),1)
$$(eval $$(call route_halves,$(1)))
else
$$(eval $$(call flow_stage,$(1),07,route,build/$(1)/06_cts.odb,build/$(1)/stamps/06_cts))
endif
$$(eval $$(call flow_stage,$(1),08,final,build/$(1)/07_route.odb,build/$(1)/stamps/07_route))
$$(eval $$(call flow_stage,$(1),09,eco,build/$(1)/08_final.odb,build/$(1)/stamps/08_final))

# hand-off views of the final layout, one corner a session
$(1)-abstract: build/$(1)/abstract/$(1).lef

build/$(1)/stamps/abstract: build/$(1)/08_final.odb FORCE
	@$(STAMP) $$@ flow/common/abstract.tcl $(FLOW_SHARED) $$($(1)_config) $$($(1)_sdc) build/$(1)/stamps/08_final

build/$(1)/abstract/$(1).lef $(foreach corner,SS TT FF,build/$(1)/abstract/$(1)_$(corner).lib) &: build/$(1)/stamps/abstract
	@mkdir -p build/$(1)/abstract
	$$(call openroad_stage,$(1),abstract_lef,flow/common/abstract.tcl,lef)
	$$(call openroad_stage,$(1),abstract_SS,flow/common/abstract.tcl,SS)
	$$(call openroad_stage,$(1),abstract_TT,flow/common/abstract.tcl,TT)
	$$(call openroad_stage,$(1),abstract_FF,flow/common/abstract.tcl,FF)

$(1)-clean:
	rm -rf build/$(1)/stamps build/$(1)/logs build/$(1)/reports build/$(1)/*.odb build/$(1)/*.v build/$(1)/abstract \
	  build/$(1)/*.def build/$(1)/*.spef build/$(1)/*.gds build/$(1)/klayout.lyt
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

VIEWS_LEVELS := kpc_tile kpc_engine
VIEWS_ROOT ?= build/views
VIEWS_THREADS ?= 2
VIEWS_OPENROAD = openroad -exit -no_splash -threads $(VIEWS_THREADS)
VIEWS_STA = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# constraints of each mode
views_sdc_kpc_tile_func := constraints/kpc_tile.sdc
views_sdc_kpc_tile_shift := constraints/kpc_tile.sdc
views_sdc_kpc_engine_func := constraints/kpc_engine.func.sdc
views_sdc_kpc_engine_shift := constraints/kpc_engine.shift.sdc

# timing models
# They are written from a copy of the level's flow SDC without set_driving_cell, because write_timing_model adds the
# clock port's driver delay to every arc. Both levels are read in mode views, in which scan_en is timed like any
# other input, so the models carry its setup and hold arcs, and the top's flow-only hold margin at the tiles' clock
# pins stays out.
views_model_mode_kpc_tile := views
views_model_mode_kpc_engine := views

# the top links its tiles through the tile's own views
views_macros_kpc_tile :=
views_macros_kpc_engine = $(addprefix $(VIEWS_ROOT)/kpc_tile/kpc_tile,.lef _SS.lib _TT.lib _FF.lib)

# one OpenROAD session of flow/common/views.tcl: level, view, settings
define views_session
	@echo "$(1): view $(2)"
	@LEVEL=$(1) OUT_DIR=$(VIEWS_ROOT)/$(1) FLOW_CONFIG=$($(1)_config) TILE_VIEWS=$(VIEWS_ROOT)/kpc_tile \
	  VIEWS_SOURCE=$(VIEWS_SOURCE_$(1)) VIEWS_THREADS=$(VIEWS_THREADS) VIEW=$(2) $(3) \
	  /usr/bin/time -f "$(1) view $(2) %e s %M kB" -o $(VIEWS_ROOT)/$(1)/logs/$(2).time \
	  $(VIEWS_OPENROAD) flow/common/views.tcl > $(VIEWS_ROOT)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -n 20 $(VIEWS_ROOT)/$(1)/logs/$(2).log; \
	  echo "$(1): view $(2) failed, see $(VIEWS_ROOT)/$(1)/logs/$(2).log"; exit 1)
	@cat $(VIEWS_ROOT)/$(1)/logs/$(2).time
endef

# one session of scripts/views_readback.tcl: level, read-back, tool, settings, log without its suffix
views_run = LEVEL=$(1) FLOW_CONFIG=$($(1)_config) TILE_VIEWS=$(VIEWS_ROOT)/kpc_tile READBACK=$(2) $(4) \
  /usr/bin/time -f "$(1) readback $(2) %e s %M kB" -o $(5).time $(3) scripts/views_readback.tcl > $(5).log 2>&1

define views_readback
	@echo "$(1): read back $(2)"
	@$(call views_run,$(1),$(2),$(3),$(4),$(VIEWS_ROOT)/$(1)/logs/readback_$(2)) \
	  || (tail -n 20 $(VIEWS_ROOT)/$(1)/logs/readback_$(2).log; \
	  echo "$(1): read-back $(2) failed, see $(VIEWS_ROOT)/$(1)/logs/readback_$(2).log"; exit 1)
	@grep -h '^views' $(VIEWS_ROOT)/$(1)/logs/readback_$(2).log
	@cat $(VIEWS_ROOT)/$(1)/logs/readback_$(2).time
endef

define views_level
VIEWS_SOURCE_$(1) ?= build/$(1)/$$(FINAL_STAGE_$(1))
views_model_$(1) = SDC_FILES=$(VIEWS_ROOT)/$(1)/work/$(1).model.sdc \
  $$(if $$(views_model_mode_$(1)),SDC_MODE=$$(views_model_mode_$(1)),env -u SDC_MODE)
views_files_$(1) := $$(addprefix $(VIEWS_ROOT)/$(1)/$(1),.gds .lef _SS.lib _TT.lib _FF.lib .v _physical.v .spef \
  .func.sdc .shift.sdc)

.PHONY: views-$(1)
views-$(1): $(VIEWS_ROOT)/$(1)/readback.ok

$(VIEWS_ROOT)/$(1)/stamps/views: $$(views_macros_$(1)) FORCE
	@$$(STAMP) $$@ $$(addprefix $$(VIEWS_SOURCE_$(1)),.odb .spef .gds) flow/common/views.tcl flow/common/corners.tcl \
	  $$(FLOW_SHARED) $$($(1)_config) $$($(1)_sdc) $$(views_sdc_$(1)_func) $$(views_sdc_$(1)_shift) \
	  $$(views_macros_$(1)) --var source=$$(VIEWS_SOURCE_$(1)) --var model_mode=$$(views_model_mode_$(1))

# one session a timing model and a mode
$$(views_files_$(1)) &: $(VIEWS_ROOT)/$(1)/stamps/views
	@mkdir -p $(VIEWS_ROOT)/$(1)/logs $(VIEWS_ROOT)/$(1)/work
	cp $$(VIEWS_SOURCE_$(1)).gds $(VIEWS_ROOT)/$(1)/$(1).gds
	cp $$(VIEWS_SOURCE_$(1)).spef $(VIEWS_ROOT)/$(1)/$(1).spef
	sed '/^[[:space:]]*set_driving_cell/d' $$($(1)_sdc) > $(VIEWS_ROOT)/$(1)/work/$(1).model.sdc
	$$(call views_session,$(1),layout)
	$$(call views_session,$(1),SS,$$(views_model_$(1)))
	$$(call views_session,$(1),TT,$$(views_model_$(1)))
	$$(call views_session,$(1),FF,$$(views_model_$(1)))
	$$(call views_session,$(1),func,SDC_FILES=$$(views_sdc_$(1)_func) SDC_MODE=func)
	$$(call views_session,$(1),shift,SDC_FILES=$$(views_sdc_$(1)_shift) SDC_MODE=shift)

$(VIEWS_ROOT)/$(1)/stamps/readback: $$(views_files_$(1)) $$(views_macros_$(1)) FORCE
	@$$(STAMP) $$@ scripts/views_readback.tcl flow/common/asap7.tcl $$($(1)_config) $$(views_files_$(1)) \
	  $$(views_macros_$(1))

# every view read back in a session of its own
$(VIEWS_ROOT)/$(1)/readback.ok: $(VIEWS_ROOT)/$(1)/stamps/readback
	@rm -f $$@
	$$(call views_readback,$(1),lef,$(VIEWS_OPENROAD),VIEW_LEF=$(VIEWS_ROOT)/$(1)/$(1).lef)
	$$(call views_readback,$(1),SS,$(VIEWS_OPENROAD),VIEW_LEF=$(VIEWS_ROOT)/$(1)/$(1).lef \
	  VIEW_LIB=$(VIEWS_ROOT)/$(1)/$(1)_SS.lib)
	$$(call views_readback,$(1),TT,$(VIEWS_OPENROAD),VIEW_LEF=$(VIEWS_ROOT)/$(1)/$(1).lef \
	  VIEW_LIB=$(VIEWS_ROOT)/$(1)/$(1)_TT.lib)
	$$(call views_readback,$(1),FF,$(VIEWS_OPENROAD),VIEW_LEF=$(VIEWS_ROOT)/$(1)/$(1).lef \
	  VIEW_LIB=$(VIEWS_ROOT)/$(1)/$(1)_FF.lib)
	$$(call views_readback,$(1),physical,$(VIEWS_OPENROAD),VIEW_NETLIST=$(VIEWS_ROOT)/$(1)/$(1)_physical.v)
	$$(call views_readback,$(1),netlist,$(VIEWS_STA),VIEW_NETLIST=$(VIEWS_ROOT)/$(1)/$(1).v \
	  VIEW_SPEF=$(VIEWS_ROOT)/$(1)/$(1).spef VIEW_SDC="$(VIEWS_ROOT)/$(1)/$(1).func.sdc $(VIEWS_ROOT)/$(1)/$(1).shift.sdc")
	@touch $$@
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

.PHONY: views views-faults
views: $(foreach level,$(VIEWS_LEVELS),views-$(level))

# read-back of broken tile views, which passes only when each of them fails with a fault of its own
VIEWS_FAULTS = $(VIEWS_ROOT)/faults
views_tile = $(VIEWS_ROOT)/kpc_tile/kpc_tile

define views_fault
	@echo "views fault: $(3)"
	@if $(call views_run,kpc_tile,$(1),$(2),$(4),$(VIEWS_FAULTS)/$(1)_$(5)); then \
	  echo "read-back $(1) passed $(3)"; exit 1; \
	elif grep -q '^views readback .*: FAIL' $(VIEWS_FAULTS)/$(1)_$(5).log; then \
	  grep -h '^views' $(VIEWS_FAULTS)/$(1)_$(5).log; echo "read-back $(1) failed on $(3) as it must"; \
	else \
	  tail -n 20 $(VIEWS_FAULTS)/$(1)_$(5).log; echo "read-back $(1) stopped before its verdict on $(3)"; exit 1; \
	fi
endef

views-faults: $(VIEWS_ROOT)/kpc_tile/readback.ok
	@mkdir -p $(VIEWS_FAULTS)
	head -c $$(($$(wc -c < $(views_tile).lef) / 2)) $(views_tile).lef > $(VIEWS_FAULTS)/kpc_tile.lef
	$(call views_fault,lef,$(VIEWS_OPENROAD),a LEF cut in half,VIEW_LEF=$(VIEWS_FAULTS)/kpc_tile.lef,cut)
	head -c $$(($$(wc -c < $(views_tile)_SS.lib) / 2)) $(views_tile)_SS.lib > $(VIEWS_FAULTS)/kpc_tile_SS.lib
	$(call views_fault,SS,$(VIEWS_OPENROAD),a Liberty cut in half,\
	  VIEW_LEF=$(views_tile).lef VIEW_LIB=$(VIEWS_FAULTS)/kpc_tile_SS.lib,cut)
	sed -E '0,/^ ([A-Za-z0-9]+_ASAP7_75t_[A-Z]+) /s// \1_unknown /' $(views_tile).v > $(VIEWS_FAULTS)/kpc_tile.v
	$(call views_fault,netlist,$(VIEWS_STA),a netlist with an unknown cell,VIEW_NETLIST=$(VIEWS_FAULTS)/kpc_tile.v \
	  VIEW_SPEF=$(views_tile).spef VIEW_SDC=$(views_tile).func.sdc,cell)
	head -n $$(($$(wc -l < $(views_tile).spef) / 2)) $(views_tile).spef > $(VIEWS_FAULTS)/kpc_tile.spef
	$(call views_fault,netlist,$(VIEWS_STA),parasitics cut in half,VIEW_NETLIST=$(views_tile).v \
	  VIEW_SPEF=$(VIEWS_FAULTS)/kpc_tile.spef VIEW_SDC=$(views_tile).func.sdc,spef)
	{ cat $(views_tile).func.sdc; echo 'set_input_delay 100 -clock clk [get_ports no_such_port]'; } \
	  > $(VIEWS_FAULTS)/kpc_tile.func.sdc
	$(call views_fault,netlist,$(VIEWS_STA),constraints naming a missing port,VIEW_NETLIST=$(views_tile).v \
	  VIEW_SPEF=$(views_tile).spef VIEW_SDC=$(VIEWS_FAULTS)/kpc_tile.func.sdc,sdc)

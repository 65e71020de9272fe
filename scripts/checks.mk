CHECK_LEVELS := kpc_tile kpc_engine
LEVEL ?= kpc_tile
CHECK_STAGE ?= $(FINAL_STAGE_$(LEVEL))
CHECK_TILE_STAGE ?= $(FINAL_STAGE_kpc_tile)
CHECK_DIR := build/checks
CHECK_OPENROAD := openroad -exit -no_splash -threads 4
CHECK_MACRO_MODELS := $(wildcard $(foreach macro,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'),macros/$(macro).v))

.PHONY: check-always check-level check-scan check-xprop check-flat check-util check-vt check-faults check-faults-flat

check-always:

check-level:
	@case " $(CHECK_LEVELS) " in *" $(LEVEL) "*) ;; *) echo "LEVEL must be one of: $(CHECK_LEVELS)"; exit 1;; esac

# scan shift through every chain
# The top is simulated two-state in Verilator, because Icarus takes about three minutes for one tile.
SCAN_NETLISTS_kpc_tile = build/kpc_tile/$(CHECK_STAGE).v
SCAN_NETLISTS_kpc_engine = build/kpc_engine/$(CHECK_STAGE).v build/kpc_tile/$(CHECK_TILE_STAGE).v
SCAN_ARGS_kpc_tile = --clock clk --simulator icarus
SCAN_ARGS_kpc_engine = --clock clk --clock cfg_clk --simulator verilator $(addprefix --model ,$(CHECK_MACRO_MODELS))

check-scan: check-level
	python3 scripts/scan_shift.py --level $(LEVEL) --top $(LEVEL) $(addprefix --netlist ,$(SCAN_NETLISTS_$(LEVEL))) \
	  $(SCAN_ARGS_$(LEVEL)) --work $(CHECK_DIR)/scan/$(LEVEL)

# four-state reset simulation of the RTL
check-xprop:
	scripts/xcheck_reset.sh $(CHECK_DIR)/xcheck

# flat timing, one sta session for each mode and corner (make -j4 runs them together)
# Netlists and parasitics default to what signoff extracted. FLAT_SPEF=none gives a trial run without them, which
# never passes.
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_TOP_NETLIST ?= build/signoff/kpc_engine/layout/final.v
FLAT_TILE_NETLIST ?= build/signoff/kpc_tile/layout/final.v
FLAT_SPEF ?= signoff
flat_spef = $(if $(filter none,$(FLAT_SPEF)),none,build/signoff/$(1)/parasitics/$(2).spef)

check-flat: $(foreach run,$(FLAT_RUNS),$(CHECK_DIR)/flat/$(run).log)
	@grep -h '^CHECK' $^ || true
	@test "$$(grep -h '^CHECK .* PASS$$' $^ | wc -l)" -eq $(words $(FLAT_RUNS))

$(CHECK_DIR)/flat/%.log: check-always
	@mkdir -p $(CHECK_DIR)/flat
	@echo "flat timing: $*"
	@mkdir -p $(CHECK_DIR)/flat/$*
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FLAT_WORK=$(CHECK_DIR)/flat/$* \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  TOP_SPEF=$(call flat_spef,kpc_engine,$(word 2,$(subst _, ,$*))) \
	  TILE_SPEF=$(call flat_spef,kpc_tile,$(word 2,$(subst _, ,$*))) \
	  sta -no_splash -exit scripts/flat_timing.tcl > $@ 2>&1 || true
	@grep '^flat timing' $@ || true

# utilization and threshold mix of a level's database
check-util: check-level
	LEVEL=$(LEVEL) ODB=build/$(LEVEL)/$(CHECK_STAGE).odb $(CHECK_OPENROAD) scripts/utilization.tcl

check-vt: check-level
	@mkdir -p $(CHECK_DIR)
	LEVEL=$(LEVEL) ODB=build/$(LEVEL)/$(CHECK_STAGE).odb $(CHECK_OPENROAD) scripts/vt_mix.tcl > $(CHECK_DIR)/vt_$(LEVEL).log 2>&1; \
	  status=$$?; grep '^vt mix\|^CHECK' $(CHECK_DIR)/vt_$(LEVEL).log; exit $$status

# every check on a bad input of the tile, which passes only when each of them fails
FAULT_DIR := $(CHECK_DIR)/faults
expect_failure = if $(1); then echo "$(2) passed a bad input"; exit 1; else echo "$(2) failed as it must"; fi

check-faults:
	@mkdir -p $(FAULT_DIR)
	@python3 tests/scan/break_chain.py --fault scan_input build/kpc_tile/$(CHECK_STAGE).v $(FAULT_DIR)/scan_input.v
	@$(call expect_failure,python3 scripts/scan_shift.py --level kpc_tile --top kpc_tile --netlist $(FAULT_DIR)/scan_input.v \
	  $(SCAN_ARGS_kpc_tile) --work $(FAULT_DIR)/scan_input,scan with a rewired scan input)
	@python3 tests/scan/break_chain.py --fault clock build/kpc_tile/$(CHECK_STAGE).v $(FAULT_DIR)/clock.v
	@$(call expect_failure,python3 scripts/scan_shift.py --level kpc_tile --top kpc_tile --netlist $(FAULT_DIR)/clock.v \
	  $(SCAN_ARGS_kpc_tile) --work $(FAULT_DIR)/clock,scan with a flip-flop's clock tied low)
	@rm -rf $(FAULT_DIR)/source && mkdir -p $(FAULT_DIR)/source && cp -r rtl macros $(FAULT_DIR)/source/
	@patch -s -d $(FAULT_DIR)/source -p0 < tests/xcheck/no_request_reset.patch
	@$(call expect_failure,scripts/xcheck_reset.sh $(FAULT_DIR)/xcheck $(FAULT_DIR)/source,four-state check without a reset)
	@ODB=build/kpc_tile/$(CHECK_STAGE).odb OUT=$(FAULT_DIR)/sparse.odb $(CHECK_OPENROAD) scripts/faults/drop_cells.tcl \
	  > $(FAULT_DIR)/sparse.log 2>&1 && tail -n 1 $(FAULT_DIR)/sparse.log
	@$(call expect_failure,LEVEL=kpc_tile ODB=$(FAULT_DIR)/sparse.odb $(CHECK_OPENROAD) scripts/utilization.tcl,utilization with a fifth of the cells removed)
	@ODB=build/kpc_tile/$(CHECK_STAGE).odb OUT=$(FAULT_DIR)/slvt.odb $(CHECK_OPENROAD) scripts/faults/slvt_swap.tcl \
	  > $(FAULT_DIR)/slvt.log 2>&1 && tail -n 1 $(FAULT_DIR)/slvt.log
	@$(call expect_failure,LEVEL=kpc_tile ODB=$(FAULT_DIR)/slvt.odb $(CHECK_OPENROAD) scripts/vt_mix.tcl > $(FAULT_DIR)/vt.log 2>&1,Vt mix with a third of the cells in SLVT)
	@grep '^vt mix\|^CHECK' $(FAULT_DIR)/vt.log
	@$(call expect_failure,MODE=func CORNER=SS TOP_NETLIST=build/kpc_engine/missing.v TILE_NETLIST=build/kpc_tile/$(CHECK_STAGE).v \
	  TOP_SPEF=none TILE_SPEF=none sta -no_splash -exit scripts/flat_timing.tcl,flat timing without the top's netlist)

# the flat timing check on a tile SPEF with every tenth net removed, which must fail on its unannotated drivers
# It needs both sign-off runs' netlists and parasitics.
FLAT_FAULT_FILES = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(call flat_spef,kpc_engine,FF) $(call flat_spef,kpc_tile,FF)

check-faults-flat:
	@for path in $(FLAT_FAULT_FILES); do test -f $$path || { echo "check-faults-flat: missing $$path"; exit 1; }; done
	@mkdir -p $(FAULT_DIR)/flat
	@python3 scripts/faults/spef_drop_nets.py $(call flat_spef,kpc_tile,FF) $(FAULT_DIR)/flat/tile_sparse.spef
	@$(call expect_failure,MODE=func CORNER=FF FLAT_WORK=$(FAULT_DIR)/flat TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_SPEF=$(call flat_spef,kpc_engine,FF) TILE_SPEF=$(FAULT_DIR)/flat/tile_sparse.spef \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(FAULT_DIR)/flat/sparse.log 2>&1,flat timing with a tenth of the tile's nets unannotated)
	@grep '^CHECK' $(FAULT_DIR)/flat/sparse.log
	@grep -q '^CHECK .*,unannotated=[1-9][0-9]* ' $(FAULT_DIR)/flat/sparse.log \
	  || { echo "check-faults-flat: the check did not fail on its unannotated drivers"; exit 1; }

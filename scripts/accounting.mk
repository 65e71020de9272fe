# cell counts of the top, by unit at synthesis and by origin through the layout stages
ACCOUNTING_DIR := build/accounting
ACCOUNTING_NETLIST ?= build/kpc_engine/01_synth.v
ACCOUNTING_STAGES ?= 05_place 06_cts 07_global 07_route 08_final 09_eco
ACCOUNTING_DATABASES ?= $(foreach stage,$(ACCOUNTING_STAGES),build/kpc_engine/$(stage).odb)

.PHONY: cell-accounting cell-units cell-growth
cell-accounting: cell-units cell-growth

# The units come from the flow's synthesis with every module boundary kept, and the flat netlist is counted beside
# them for the total.
cell-units:
	@mkdir -p $(ACCOUNTING_DIR)
	LEVEL=kpc_engine OUT_DIR=$(ACCOUNTING_DIR) FLOW_CONFIG=flow/kpc_engine/config.tcl SYNTH_KEEP_HIERARCHY=1 \
	  STAT_JSON=$(ACCOUNTING_DIR)/units.json RTL_FILES="$(kpc_engine_rtl)" RTL_INC="$(kpc_engine_inc)" \
	  $(YOSYS) -c flow/common/synth.tcl > $(ACCOUNTING_DIR)/units_synth.log 2>&1
	python3 scripts/cell_accounting.py --output $(ACCOUNTING_DIR)/units.rst units $(ACCOUNTING_DIR)/units.json \
	  $(ACCOUNTING_NETLIST)
	@cat $(ACCOUNTING_DIR)/units.rst

cell-growth:
	@mkdir -p $(ACCOUNTING_DIR)
	openroad -python -no_splash -exit scripts/cell_accounting.py --output $(ACCOUNTING_DIR)/growth.rst growth \
	  $(ACCOUNTING_NETLIST) $(ACCOUNTING_DATABASES)
	@cat $(ACCOUNTING_DIR)/growth.rst

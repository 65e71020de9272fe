DOCS_DIR := build/docs
DOCS_OPENROAD := openroad -exit -no_splash -threads 2

.PHONY: pin-table clock-latency

# pin table of the top
# The database is not a prerequisite, so that writing the table never starts a flow stage. Any stage from the power
# grid on serves, because the pins do not move after their own stage.
PIN_TABLE_ODB ?= build/kpc_engine/$(FINAL_STAGE_kpc_engine).odb

pin-table:
	@mkdir -p doc/generated
	openroad -python -no_splash -exit scripts/pin_table.py $(PIN_TABLE_ODB) doc/generated/pins.rst

# clock insertion delay of a level, one session for each corner
LATENCY_ODB ?= build/$(LEVEL)/$(FINAL_STAGE_$(LEVEL)).odb
LATENCY_SPEF ?= $(basename $(LATENCY_ODB)).spef

clock-latency:
	@mkdir -p $(DOCS_DIR)
	@for corner in SS TT FF; do \
	  log=$(DOCS_DIR)/clock_latency_$(LEVEL)_$$corner.log; \
	  LEVEL=$(LEVEL) CORNER=$$corner ODB=$(LATENCY_ODB) SPEF=$(LATENCY_SPEF) SDC="$($(LEVEL)_sdc)" \
	    $(DOCS_OPENROAD) scripts/clock_latency.tcl > $$log 2>&1 || { tail -n 3 $$log; exit 1; }; \
	  grep '^clock latency' $$log; \
	done

# clock pin slew at TT of a level's stage, with its SPEF where the stage has one and its global-route wires if not
# STAGE=07_global judges a tree before detailed routing.
STAGE ?= $(FINAL_STAGE_$(LEVEL))

.PHONY: clock-pin-slew
clock-pin-slew:
	@mkdir -p $(DOCS_DIR)
	LEVEL=$(LEVEL) OUT_DIR=build/$(LEVEL) FLOW_CONFIG=flow/$(LEVEL)/config.tcl SDC_FILES="$($(LEVEL)_sdc)" STAGE=$(STAGE) \
	  $(DOCS_OPENROAD) scripts/clock_pin_slew.tcl > $(DOCS_DIR)/clock_pin_slew_$(LEVEL)_$(STAGE).log 2>&1 \
	  || { tail -n 3 $(DOCS_DIR)/clock_pin_slew_$(LEVEL)_$(STAGE).log; exit 1; }
	@grep -A0 '^  \|FLW-0141' $(DOCS_DIR)/clock_pin_slew_$(LEVEL)_$(STAGE).log

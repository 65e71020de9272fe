# threshold mix, leakage and slack before and after Vt recovery, one session for each level, database and corner
# A database is named without its suffix, and its .odb and .spef are read. The sessions run one at a time, each of
# the top's taking up to 4 GB.
VT_LEAKAGE_DIR ?= build/reports/vt_leakage
VT_LEAKAGE_OPENROAD ?= openroad -exit -no_splash -threads 2
VT_LEAKAGE_RUN ?=
VT_BEFORE_kpc_tile ?= build/kpc_tile/07_route
VT_AFTER_kpc_tile ?= build/kpc_tile/$(FINAL_STAGE_kpc_tile)
VT_LOG_kpc_tile ?= build/kpc_tile/logs/08_final.log
VT_BEFORE_kpc_engine ?= build/kpc_engine/07_route
VT_AFTER_kpc_engine ?= build/kpc_engine/$(FINAL_STAGE_kpc_engine)
VT_LOG_kpc_engine ?= build/kpc_engine/logs/08_final.log

VT_LEAKAGE_SESSIONS := $(foreach level,kpc_tile kpc_engine,$(foreach state,before after,\
  $(foreach corner,TT SS FF,$(VT_LEAKAGE_DIR)/$(level).$(state).$(corner).txt)))
vt_part = $(word $(1),$(subst ., ,$(2)))
vt_database = $(VT_$(if $(filter before,$(2)),BEFORE,AFTER)_$(1))

.PHONY: vt-leakage vt-leakage-start vt-leakage-faults
.NOTPARALLEL: vt-leakage

# the tables of an earlier run go first, so that a failed session leaves none behind
vt-leakage: vt-leakage-start $(VT_LEAKAGE_SESSIONS)
	python3 scripts/vt_leakage.py --dir $(VT_LEAKAGE_DIR) --run "$(VT_LEAKAGE_RUN)" \
	  --log kpc_tile=$(VT_LOG_kpc_tile) --log kpc_engine=$(VT_LOG_kpc_engine) > $(VT_LEAKAGE_DIR)/vt_leakage.rst.part
	mv $(VT_LEAKAGE_DIR)/vt_leakage.rst.part $(VT_LEAKAGE_DIR)/vt_leakage.rst
	@echo "vt leakage: tables in $(VT_LEAKAGE_DIR)/vt_leakage.rst"

vt-leakage-start:
	@rm -f $(VT_LEAKAGE_DIR)/vt_leakage.rst

$(VT_LEAKAGE_DIR)/%.txt: FORCE
	@mkdir -p $(VT_LEAKAGE_DIR)
	@LEVEL=$(call vt_part,1,$*) STATE=$(call vt_part,2,$*) CORNER=$(call vt_part,3,$*) \
	  ODB=$(call vt_database,$(call vt_part,1,$*),$(call vt_part,2,$*)).odb \
	  SPEF=$(call vt_database,$(call vt_part,1,$*),$(call vt_part,2,$*)).spef \
	  SDC_FILES="$($(call vt_part,1,$*)_sdc)" OUT=$@ \
	  $(VT_LEAKAGE_OPENROAD) scripts/vt_leakage.tcl > $(VT_LEAKAGE_DIR)/$*.log 2>&1 \
	  || (tail -n 5 $(VT_LEAKAGE_DIR)/$*.log; exit 1)
	@grep '^vt leakage' $(VT_LEAKAGE_DIR)/$*.log

# the report on a missing database and on a log without the recovery's summary, each of which must fail
VT_FAULT_DIR := $(VT_LEAKAGE_DIR)/faults

vt-leakage-faults:
	@mkdir -p $(VT_FAULT_DIR)
	@if LEVEL=kpc_tile STATE=after CORNER=TT ODB=$(VT_FAULT_DIR)/missing.odb SPEF=$(VT_AFTER_kpc_tile).spef \
	  SDC_FILES="$(kpc_tile_sdc)" OUT=$(VT_FAULT_DIR)/missing.txt $(VT_LEAKAGE_OPENROAD) scripts/vt_leakage.tcl; \
	  then echo "vt leakage passed a missing database"; exit 1; else echo "vt leakage failed on a missing database as it must"; fi
	@test ! -e $(VT_FAULT_DIR)/missing.txt
	@grep -v 'FLW-0083' $(VT_LOG_kpc_tile) > $(VT_FAULT_DIR)/no_summary.log
	@if python3 scripts/vt_leakage.py --dir $(VT_LEAKAGE_DIR) --log kpc_tile=$(VT_FAULT_DIR)/no_summary.log \
	  --log kpc_engine=$(VT_LOG_kpc_engine) > /dev/null 2> $(VT_FAULT_DIR)/no_summary.txt; \
	  then echo "vt leakage passed a log without FLW-0083"; exit 1; fi
	@grep 'FLW-0083' $(VT_FAULT_DIR)/no_summary.txt && echo "vt leakage failed on a log without FLW-0083 as it must"

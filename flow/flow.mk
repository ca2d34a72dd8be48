FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_HASH = flow/stage_hash.sh

ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/saury_qkd/base

SYNTH_INPUTS = flow/config.mk flow/synth_keep.tcl flow/synth_report.tcl flow/common.tcl \
               constraints/func.sdc $(sort $(wildcard rtl/*.sv) $(VERILOG_FILES))
export FLOW_SETTINGS = $(VERILOG_FILES) $(SYNTH_SLANG_ARGS) $(FLOW_THREADS)
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.odb flow/common.tcl flow/floorplan.tcl flow/pad_ring.tcl \
                   flow/macros.tcl flow/scan_replace.tcl flow/pdn.tcl constraints/func.sdc
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.odb flow/common.tcl flow/place.tcl flow/picture.py \
               scripts/cell_area.tcl constraints/func.sdc

.PHONY: synth floorplan place place-global ci-flow check-floorplan congestion

# STAGES
# Each stage runs again only when the hash of its inputs has changed.
synth:
	@mkdir -p $(FLOW_BUILD)/results
	@if $(FLOW_HASH) check $(FLOW_BUILD)/synth $(SYNTH_INPUTS); then \
	  echo "synth: inputs unchanged"; \
	else \
	  rm -rf $(ORFS_WORK) && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(FLOW_THREADS) synth > $(FLOW_BUILD)/synth.log 2>&1 && \
	  cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/results/1_synth.v && \
	  $(FLOW_OPENROAD) flow/synth_report.tcl >> $(FLOW_BUILD)/synth.log 2>&1 && \
	  $(FLOW_HASH) write $(FLOW_BUILD)/synth $(SYNTH_INPUTS) && \
	  cat $(FLOW_BUILD)/synth_report.txt || \
	  { tail -40 $(FLOW_BUILD)/synth.log; exit 1; }; \
	fi

floorplan: synth
	@if $(FLOW_HASH) check $(FLOW_BUILD)/floorplan $(FLOORPLAN_INPUTS); then \
	  echo "floorplan: inputs unchanged"; \
	else \
	  FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 && \
	  $(FLOW_HASH) write $(FLOW_BUILD)/floorplan $(FLOORPLAN_INPUTS) || \
	  { tail -40 $(FLOW_BUILD)/floorplan.log; exit 1; }; \
	fi

place-global: floorplan
	@if $(FLOW_HASH) check $(FLOW_BUILD)/place_global $(PLACE_INPUTS); then \
	  echo "place-global: inputs unchanged"; \
	else \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_STOP=global $(FLOW_OPENROAD) flow/place.tcl > $(FLOW_BUILD)/place_global.log 2>&1 && \
	  $(FLOW_HASH) write $(FLOW_BUILD)/place_global $(PLACE_INPUTS) || \
	  { tail -40 $(FLOW_BUILD)/place_global.log; exit 1; }; \
	fi

place: floorplan
	@if $(FLOW_HASH) check $(FLOW_BUILD)/place $(PLACE_INPUTS); then \
	  echo "place: inputs unchanged"; \
	else \
	  FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/place.tcl > $(FLOW_BUILD)/place.log 2>&1 && \
	  $(FLOW_HASH) write $(FLOW_BUILD)/place $(PLACE_INPUTS) && \
	  $(FLOW_HASH) write $(FLOW_BUILD)/place_global $(PLACE_INPUTS) && \
	  head -3 $(FLOW_BUILD)/place_report.txt && head -1 $(FLOW_BUILD)/place_area.txt || \
	  { tail -40 $(FLOW_BUILD)/place.log; exit 1; }; \
	fi

$(FLOW_BUILD)/3_place.odb: place
	@ln -sf place.odb $@

# CHECKS
# Every check runs, and the target fails if any of them did.
ci-flow: place-global
	@status=0; \
	for mode in func shift; do \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_ODB=$(FLOW_BUILD)/place_global.odb CHECK_MODE=$$mode CHECK_UNPLACED=1 \
	    $(FLOW_OPENROAD) flow/checks.tcl > $(FLOW_BUILD)/checks_$$mode.log 2>&1 || status=1; \
	  grep -E "^(FAIL|checks)" $(FLOW_BUILD)/checks_$$mode.log; \
	done; \
	FLOORPLAN_ODB=$(FLOW_BUILD)/place_global.odb CHECK_UNPLACED=1 \
	  $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan_global.log 2>&1 || status=1; \
	grep -E "^(MISS|cells|check_floorplan)" $(FLOW_BUILD)/check_floorplan_global.log; \
	exit $$status

check-floorplan: place
	@status=0; \
	FLOW_BUILD=$(FLOW_BUILD) FLOW_ODB=$(FLOW_BUILD)/place.odb CHECK_MODE=func \
	  $(FLOW_OPENROAD) flow/checks.tcl > $(FLOW_BUILD)/checks_place.log 2>&1 || status=1; \
	grep -E "^(FAIL|checks)" $(FLOW_BUILD)/checks_place.log; \
	FLOORPLAN_ODB=$(FLOW_BUILD)/place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/check_floorplan.log 2>&1 || status=1; \
	grep -E "^(MISS|cells|check_floorplan)" $(FLOW_BUILD)/check_floorplan.log; \
	exit $$status

congestion: place
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/congestion.tcl > $(FLOW_BUILD)/congestion.log 2>&1 || \
	  { tail -40 $(FLOW_BUILD)/congestion.log; exit 1; }
	@grep -A12 "Final congestion report" $(FLOW_BUILD)/congestion.log

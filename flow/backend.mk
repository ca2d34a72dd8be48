KLAYOUT ?= klayout
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
BACKEND_SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

CTS_INPUTS = $(FLOW_BUILD)/place.odb flow/common.tcl flow/cts.tcl flow/clock_grid.tcl flow/scan_stitch.tcl \
             flow/spares.tcl flow/shift.tcl scripts/cell_area.tcl scripts/clock_tree_report.tcl \
             constraints/func.sdc constraints/shift.sdc
ROUTE_INPUTS = $(FLOW_BUILD)/cts.odb flow/common.tcl flow/route.tcl flow/antenna_repair.tcl scripts/cell_area.tcl \
               scripts/clock_tree_report.tcl constraints/func.sdc constraints/shift.sdc
ECO_INPUTS = $(FLOW_BUILD)/route.odb flow/common.tcl flow/eco.tcl flow/clock_grid.tcl flow/net_repair.tcl flow/antenna_repair.tcl \
             scripts/cell_area.tcl constraints/func.sdc constraints/shift.sdc
FINAL_INPUTS = $(FLOW_BUILD)/eco.odb flow/common.tcl flow/eco.tcl flow/clock_grid.tcl flow/antenna_repair.tcl flow/finish.tcl flow/shift.tcl \
               scripts/cell_area.tcl constraints/func.sdc constraints/shift.sdc
GDS_INPUTS = $(FLOW_BUILD)/final.def flow/seal_fill.py

# The streamed layout takes its cells from the same LEF and GDS files that
# the database was built from.
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
           $(KIT_DIR)/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
           $(foreach sram,$(BACKEND_SRAMS),$(KIT_DIR)/libs.ref/sg13g2_sram/lef/$(sram).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
            $(KIT_DIR)/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
            $(foreach sram,$(BACKEND_SRAMS),$(KIT_DIR)/libs.ref/sg13g2_sram/gds/$(sram).gds)
# The SRAM abstracts name bit-cell views that their GDS leaves empty.
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: cts route eco final gds

# CLOCK TABLES
# The clock report on a stage's database and estimates, for each mode at
# both corners, four runs side by side. Arguments: database, estimate
# (placement or global_route) and output prefix.
clock_tables = pids=""; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	  FLOW_HOME=$(FLOW_HOME) NUM_CORES=2 CLOCK_TREE_ODB=$(1) CLOCK_TREE_ESTIMATE=$(2) \
	    CLOCK_TREE_SDC=constraints/$${run%%:*}.sdc CLOCK_TREE_CORNER=$${run\#\#*:} \
	    openroad -exit -no_init -threads 2 scripts/clock_tree_report.tcl > $(3)_$${run%%:*}_$${run\#\#*:}.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E "^(clock [a-z_]+ (slow|fast):|  [a-z_]+ levels|ERROR)" $(3)_*.txt; \
	[ $$status -eq 0 ]

# STAGES
cts: place
	@if $(FLOW_HASH) check $(FLOW_BUILD)/cts $(CTS_INPUTS); then \
	  echo "cts: inputs unchanged"; \
	else \
	  FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_BUILD)/cts.log 2>&1 && \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_ODB=$(FLOW_BUILD)/cts.odb FLOW_REPAIR=1 \
	    $(FLOW_OPENROAD) flow/shift.tcl > $(FLOW_BUILD)/cts_shift.log 2>&1 && \
	  { $(call clock_tables,$(FLOW_BUILD)/cts.odb,placement,$(FLOW_BUILD)/cts_clock); } && \
	  $(FLOW_HASH) write $(FLOW_BUILD)/cts $(CTS_INPUTS) && \
	  head -3 $(FLOW_BUILD)/cts_report.txt $(FLOW_BUILD)/cts_shift.txt && head -1 $(FLOW_BUILD)/cts_area.txt || \
	  { tail -40 $(FLOW_BUILD)/cts.log $(FLOW_BUILD)/cts_shift.log; exit 1; }; \
	fi

route: cts
	@if $(FLOW_HASH) check $(FLOW_BUILD)/route $(ROUTE_INPUTS); then \
	  echo "route: inputs unchanged"; \
	else \
	  FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/route.tcl > $(FLOW_BUILD)/route.log 2>&1 && \
	  { $(call clock_tables,$(FLOW_BUILD)/route_global.odb,global_route,$(FLOW_BUILD)/route_global_clock); } && \
	  $(FLOW_HASH) write $(FLOW_BUILD)/route $(ROUTE_INPUTS) && \
	  cat $(FLOW_BUILD)/route_report.txt && head -qn1 $(FLOW_BUILD)/route_global_area.txt $(FLOW_BUILD)/route_area.txt || \
	  { tail -40 $(FLOW_BUILD)/route.log; exit 1; }; \
	fi

eco: route
	@if $(FLOW_HASH) check $(FLOW_BUILD)/eco $(ECO_INPUTS); then \
	  echo "eco: inputs unchanged"; \
	else \
	  FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 && \
	  $(FLOW_HASH) write $(FLOW_BUILD)/eco $(ECO_INPUTS) && \
	  grep -E "^(after|cells|longest|new cells|nets|antenna|router|run)" $(FLOW_BUILD)/eco_report.txt && head -1 $(FLOW_BUILD)/eco_area.txt || \
	  { tail -40 $(FLOW_BUILD)/eco.log; exit 1; }; \
	fi

final: eco
	@if $(FLOW_HASH) check $(FLOW_BUILD)/final $(FINAL_INPUTS); then \
	  echo "final: inputs unchanged"; \
	else \
	  FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/finish.tcl > $(FLOW_BUILD)/final.log 2>&1 && \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_ODB=$(FLOW_BUILD)/final.odb FLOW_EXTRACT=1 \
	    $(FLOW_OPENROAD) flow/shift.tcl > $(FLOW_BUILD)/final_shift.log 2>&1 && \
	  $(FLOW_HASH) write $(FLOW_BUILD)/final $(FINAL_INPUTS) && \
	  head -12 $(FLOW_BUILD)/final_report.txt && head -3 $(FLOW_BUILD)/final_shift.txt && head -1 $(FLOW_BUILD)/final_area.txt || \
	  { tail -40 $(FLOW_BUILD)/final.log $(FLOW_BUILD)/final_shift.log; exit 1; }; \
	fi

# The GDS has no database of its own, so its input hash is compared by hand.
gds: final
	@$(FLOW_HASH) write $(FLOW_BUILD)/gds_next $(GDS_INPUTS); \
	if [ -f $(FLOW_BUILD)/final.gds ] && cmp -s $(FLOW_BUILD)/gds_next.sha256 $(FLOW_BUILD)/gds.sha256; then \
	  echo "gds: inputs unchanged"; \
	else \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sg13g2.lyt --output $(FLOW_BUILD)/klayout.lyt \
	    --lef-files $(GDS_LEFS) --reference-dir $(abspath $(FLOW_BUILD)) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map > $(FLOW_BUILD)/gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=saury_qkd -rd in_def=$(FLOW_BUILD)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/merged.gds \
	    -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_BUILD)/gds.log 2>&1 && \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_DIR)/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz \
	    -rd input=$(FLOW_BUILD)/merged.gds -rd output=$(FLOW_BUILD)/final.gds \
	    -r flow/seal_fill.py >> $(FLOW_BUILD)/gds.log 2>&1 && \
	  mv $(FLOW_BUILD)/gds_next.sha256 $(FLOW_BUILD)/gds.sha256 && \
	  tail -12 $(FLOW_BUILD)/gds.log || \
	  { tail -40 $(FLOW_BUILD)/gds.log; exit 1; }; \
	fi

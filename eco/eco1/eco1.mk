ECO1_DIR = eco/eco1
ECO1_BUILD = build/eco1
ECO1_FLOW = $(ECO1_BUILD)/flow
ECO1_LAYOUT ?= $(ECO1_BUILD)/layout
ECO1_RTL = $(abspath $(ECO1_BUILD)/rtl)
# The package goes first, as in the frozen configuration.
ECO1_VERILOG = $(ECO1_RTL)/qkd_pkg.sv $(filter-out %/qkd_pkg.sv,$(sort $(patsubst rtl/%,$(ECO1_RTL)/%,$(wildcard rtl/*.sv))))

# Release 1.6's database, closure-13.
ECO1_START = build/flow/final.odb
ECO1_START_SHA256 = 898d700848a321021adc692f4a37ff543748b48dce35afd04ef2e68ff61625af

ECO1_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_DIR)/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(foreach sram,$(BACKEND_SRAMS),$(KIT_DIR)/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
ECO1_OPENROAD = FLOW_BUILD=$(ECO1_LAYOUT) FLOW_HOME=$(FLOW_HOME) $(FLOW_OPENROAD)
# Yosys proofs of the cone comparison at once. The verdicts do not depend on it.
ECO1_JOBS ?= $(FLOW_THREADS)

ECO1_START_INPUTS = $(ECO1_START) $(ECO1_DIR)/start.tcl $(ECO1_DIR)/common.tcl flow/common.tcl
ECO1_PATCH_INPUTS = $(ECO1_LAYOUT)/start.odb build/flow/results/1_synth.v $(ECO1_FLOW)/results/1_synth.v \
                    build/flow/scan_chains.txt $(ECO1_DIR)/flatten.tcl $(ECO1_DIR)/netlist.py $(ECO1_DIR)/cone_diff.py \
                    $(ECO1_DIR)/patch.tcl $(ECO1_DIR)/common.tcl flow/common.tcl
ECO1_PLACE_INPUTS = $(ECO1_LAYOUT)/patch.odb $(ECO1_DIR)/place.tcl $(ECO1_DIR)/common.tcl flow/common.tcl \
                    constraints/func.sdc
ECO1_ROUTE_INPUTS = $(ECO1_LAYOUT)/place.odb $(ECO1_DIR)/route.tcl $(ECO1_DIR)/common.tcl flow/common.tcl \
                    flow/antenna_repair.tcl flow/net_repair.tcl constraints/func.sdc
ECO1_FINAL_INPUTS = $(ECO1_LAYOUT)/route.odb flow/finish.tcl flow/shift.tcl flow/common.tcl scripts/cell_area.tcl \
                    constraints/func.sdc constraints/shift.sdc
ECO1_GDS_INPUTS = $(ECO1_LAYOUT)/final.def flow/seal_fill.py

.PHONY: eco1 eco1-sources eco1-synth eco1-start eco1-patch eco1-place eco1-route eco1-final eco1-gds

eco1: eco1-gds

# PATCHED SOURCES
# Fresh copies each time, so a patch that no longer applies fails here. An
# empty ECO1_RTL_PATCH copies the frozen RTL, to show the new runs failing.
ECO1_RTL_PATCH  ?= $(ECO1_DIR)/rtl.patch
ECO1_TEST_PATCH ?= $(ECO1_DIR)/test.patch

eco1-sources:
	@rm -rf $(ECO1_BUILD)/rtl $(ECO1_BUILD)/tb && mkdir -p $(ECO1_BUILD) && \
	cp -r rtl tb $(ECO1_BUILD)/ && \
	if [ -n "$(ECO1_RTL_PATCH)" ]; then \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO1_BUILD) < $(ECO1_RTL_PATCH) && \
	  echo "eco1-sources: $$(grep -c '^+++ ' $(ECO1_RTL_PATCH)) RTL files patched"; \
	else \
	  echo "eco1-sources: rtl/ copied without a patch"; \
	fi && \
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO1_BUILD) < $(ECO1_TEST_PATCH)

# SYNTHESIS
# The frozen synthesis settings on the patched copies.
eco1-synth: eco1-sources
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1_FLOW) VERILOG_FILES="$(ECO1_VERILOG)"

# LAYOUT STAGES
# The ECO starts from exactly one database, and each stage runs again only
# when the hash of its inputs has changed.
eco1-start:
	@mkdir -p $(ECO1_LAYOUT); \
	sum=$$(sha256sum < $(ECO1_START) | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO1_START_SHA256)" ]; then \
	  echo "eco1-start: $(ECO1_START) has sha256 $$sum, not release 1.6's $(ECO1_START_SHA256)"; exit 1; \
	fi; \
	if $(FLOW_HASH) check $(ECO1_LAYOUT)/start $(ECO1_START_INPUTS); then \
	  echo "eco1-start: inputs unchanged"; \
	else \
	  begin=$$(date +%s); \
	  cp $(ECO1_START) $(ECO1_LAYOUT)/start.odb && \
	  $(ECO1_OPENROAD) $(ECO1_DIR)/start.tcl > $(ECO1_LAYOUT)/start.log 2>&1 && \
	  $(FLOW_HASH) write $(ECO1_LAYOUT)/start $(ECO1_START_INPUTS) && \
	  echo "eco1-start: release 1.6's database, $$(( $$(date +%s) - begin )) s" || \
	  { tail -20 $(ECO1_LAYOUT)/start.log; exit 1; }; \
	fi

eco1-patch: eco1-start eco1-synth
	@if $(FLOW_HASH) check $(ECO1_LAYOUT)/patch $(ECO1_PATCH_INPUTS); then \
	  echo "eco1-patch: inputs unchanged"; \
	else \
	  begin=$$(date +%s); \
	  mkdir -p $(ECO1_LAYOUT)/compare && \
	  for side in base:build/flow new:$(ECO1_FLOW); do \
	    ECO_LIBERTY="$(ECO1_LIBERTY)" ECO_NETLIST=$${side#*:}/results/1_synth.v \
	      ECO_FLAT=$(ECO1_LAYOUT)/compare/$${side%%:*}_flat.v \
	      yosys -q -c $(ECO1_DIR)/flatten.tcl > $(ECO1_LAYOUT)/compare/$${side%%:*}_flat.log 2>&1 || exit 1; \
	  done && \
	  $(PYTHON) $(ECO1_DIR)/cone_diff.py --base $(ECO1_LAYOUT)/compare/base_flat.v \
	    --new $(ECO1_LAYOUT)/compare/new_flat.v --start $(ECO1_LAYOUT)/start.v \
	    --start-cells $(ECO1_LAYOUT)/start_cells.txt --chains build/flow/scan_chains.txt \
	    --liberty $(ECO1_LIBERTY) --work $(ECO1_LAYOUT)/compare --jobs $(ECO1_JOBS) \
	    --plan $(ECO1_LAYOUT)/patch_plan.tcl --chains-out $(ECO1_LAYOUT)/scan_chains.txt \
	    --report $(ECO1_LAYOUT)/patch_report.txt > $(ECO1_LAYOUT)/patch.log 2>&1 && \
	  $(ECO1_OPENROAD) $(ECO1_DIR)/patch.tcl >> $(ECO1_LAYOUT)/patch.log 2>&1 && \
	  $(FLOW_HASH) write $(ECO1_LAYOUT)/patch $(ECO1_PATCH_INPUTS) && \
	  grep -E "^(endpoints|registers|cells|moved|scan|nets)" $(ECO1_LAYOUT)/patch_report.txt && \
	  echo "eco1-patch: $$(( $$(date +%s) - begin )) s" || \
	  { tail -20 $(ECO1_LAYOUT)/patch.log; exit 1; }; \
	fi

eco1-place: eco1-patch
	@if $(FLOW_HASH) check $(ECO1_LAYOUT)/place $(ECO1_PLACE_INPUTS); then \
	  echo "eco1-place: inputs unchanged"; \
	else \
	  $(ECO1_OPENROAD) $(ECO1_DIR)/place.tcl > $(ECO1_LAYOUT)/place.log 2>&1 && \
	  $(FLOW_HASH) write $(ECO1_LAYOUT)/place $(ECO1_PLACE_INPUTS) && \
	  grep -v "^far:" $(ECO1_LAYOUT)/place_report.txt | head -12 || \
	  { tail -20 $(ECO1_LAYOUT)/place.log; exit 1; }; \
	fi

eco1-route: eco1-place
	@if $(FLOW_HASH) check $(ECO1_LAYOUT)/route $(ECO1_ROUTE_INPUTS); then \
	  echo "eco1-route: inputs unchanged"; \
	else \
	  ECO1_ROUTE_STEP=detail $(ECO1_OPENROAD) $(ECO1_DIR)/route.tcl > $(ECO1_LAYOUT)/route_detail.log 2>&1 && \
	  ECO1_ROUTE_STEP=finish $(ECO1_OPENROAD) $(ECO1_DIR)/route.tcl > $(ECO1_LAYOUT)/route.log 2>&1 && \
	  $(FLOW_HASH) write $(ECO1_LAYOUT)/route $(ECO1_ROUTE_INPUTS) && \
	  cat $(ECO1_LAYOUT)/route_report.txt || \
	  { tail -20 $(ECO1_LAYOUT)/route_detail.log $(ECO1_LAYOUT)/route.log; exit 1; }; \
	fi

# The base flow's own finishing script, on the ECO's routed database under
# the name that it reads.
eco1-final: eco1-route
	@if $(FLOW_HASH) check $(ECO1_LAYOUT)/final $(ECO1_FINAL_INPUTS); then \
	  echo "eco1-final: inputs unchanged"; \
	else \
	  begin=$$(date +%s); \
	  ln -sf route.odb $(ECO1_LAYOUT)/eco.odb && \
	  FLOW_BUILD=$(ECO1_LAYOUT) $(FLOW_OPENROAD) flow/finish.tcl > $(ECO1_LAYOUT)/final.log 2>&1 && \
	  FLOW_BUILD=$(ECO1_LAYOUT) FLOW_ODB=$(ECO1_LAYOUT)/final.odb FLOW_EXTRACT=1 \
	    $(FLOW_OPENROAD) flow/shift.tcl > $(ECO1_LAYOUT)/final_shift.log 2>&1 && \
	  $(FLOW_HASH) write $(ECO1_LAYOUT)/final $(ECO1_FINAL_INPUTS) && \
	  head -12 $(ECO1_LAYOUT)/final_report.txt && head -3 $(ECO1_LAYOUT)/final_shift.txt && \
	  echo "eco1-final: $$(( $$(date +%s) - begin )) s" || \
	  { tail -20 $(ECO1_LAYOUT)/final.log $(ECO1_LAYOUT)/final_shift.log; exit 1; }; \
	fi

# The GDS by the release recipe: the same LEF and GDS lists, the seal ring
# and the fill.
eco1-gds: eco1-final
	@$(FLOW_HASH) write $(ECO1_LAYOUT)/gds_next $(ECO1_GDS_INPUTS); \
	if [ -f $(ECO1_LAYOUT)/final.gds ] && cmp -s $(ECO1_LAYOUT)/gds_next.sha256 $(ECO1_LAYOUT)/gds.sha256; then \
	  echo "eco1-gds: inputs unchanged"; \
	else \
	  begin=$$(date +%s); \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sg13g2.lyt --output $(ECO1_LAYOUT)/klayout.lyt \
	    --lef-files $(GDS_LEFS) --reference-dir $(abspath $(ECO1_LAYOUT)) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map > $(ECO1_LAYOUT)/gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=saury_qkd -rd in_def=$(ECO1_LAYOUT)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(ECO1_LAYOUT)/merged.gds \
	    -rd tech_file=$(ECO1_LAYOUT)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(ECO1_LAYOUT)/gds.log 2>&1 && \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_DIR)/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz \
	    -rd input=$(ECO1_LAYOUT)/merged.gds -rd output=$(ECO1_LAYOUT)/final.gds \
	    -r flow/seal_fill.py >> $(ECO1_LAYOUT)/gds.log 2>&1 && \
	  mv $(ECO1_LAYOUT)/gds_next.sha256 $(ECO1_LAYOUT)/gds.sha256 && \
	  tail -12 $(ECO1_LAYOUT)/gds.log && \
	  echo "eco1-gds: $$(( $$(date +%s) - begin )) s" || \
	  { tail -40 $(ECO1_LAYOUT)/gds.log; exit 1; }; \
	fi

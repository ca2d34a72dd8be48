SIGNOFF_OUT = build/signoff/saury_qkd
OWN_BUILD = build/own_checks
OWN_OPENROAD = openroad -exit -no_init -threads 4
OWN_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=4

.PHONY: signoff own-checks

# SIGN-OFF
# Every step runs, and the target fails if any of them did. A run whose
# figures are to be kept passes SIGNOFF_ARGS=--record.
SIGNOFF_ARGS ?=

signoff: final gds
	@status=0; \
	echo "=== signoff run"; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "=== views"; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# OWN CHECKS
# What signoff does not measure, on the final files and the signoff run's
# currents, and the reset-domain crossings on the synthesized netlist and
# the RTL. Each log keeps the whole output, and the PASS and MISS lines
# are shown. The clock tree report shows its figures per clock for each
# mode at the slow and fast corners, and judges the clock budgets at the
# slow corner.
own-checks:
	@mkdir -p $(OWN_BUILD); \
	status=0; \
	echo "=== scan_flush"; \
	$(OWN_ENV) $(PYTHON) scripts/scan_flush.py --netlist $(FLOW_BUILD)/final.v \
	  --chains $(FLOW_BUILD)/scan_chains.txt --work $(OWN_BUILD)/scan_flush \
	  > $(OWN_BUILD)/scan_flush.log 2>&1 || status=1; \
	grep -E "^(PASS|MISS|scan_flush)" $(OWN_BUILD)/scan_flush.log; \
	echo "=== scan_key"; \
	$(OWN_ENV) $(PYTHON) scripts/scan_key.py --netlist $(FLOW_BUILD)/final.v \
	  --chains $(FLOW_BUILD)/scan_chains.txt --bench $(or $(PROBE_TB),tb)/saury_qkd_tb.sv \
	  --work $(OWN_BUILD)/scan_key > $(OWN_BUILD)/scan_key.log 2>&1 || status=1; \
	grep -E "^(PASS|MISS|note|scan_key)" $(OWN_BUILD)/scan_key.log; \
	echo "=== xcheck"; \
	$(OWN_ENV) XCHECK_WORK=$(OWN_BUILD)/xcheck scripts/xcheck.sh $(FLOW_BUILD)/final.v \
	  > $(OWN_BUILD)/xcheck.log 2>&1 || status=1; \
	grep -E "^(PASS|MISS|xcheck)" $(OWN_BUILD)/xcheck.log; \
	echo "=== layout_checks"; \
	$(OWN_ENV) LAYOUT_ODB=$(FLOW_BUILD)/final.odb LAYOUT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  $(OWN_OPENROAD) scripts/layout_checks.tcl > $(OWN_BUILD)/layout_checks.log 2>&1 || status=1; \
	grep -E "^(PASS|MISS|SKIP|note|figure|layout_checks)" $(OWN_BUILD)/layout_checks.log; \
	echo "=== current_density"; \
	$(OWN_ENV) $(PYTHON) scripts/current_density.py --ir $(SIGNOFF_OUT)/ir --odb $(FLOW_BUILD)/final.odb \
	  --work $(OWN_BUILD)/current_density > $(OWN_BUILD)/current_density.log 2>&1 || status=1; \
	grep -E "^(PASS|MISS|current_density)" $(OWN_BUILD)/current_density.log; \
	echo "=== check_floorplan"; \
	$(OWN_ENV) FLOORPLAN_ODB=$(FLOW_BUILD)/final.odb $(OWN_OPENROAD) scripts/check_floorplan.tcl \
	  > $(OWN_BUILD)/check_floorplan.log 2>&1 || status=1; \
	grep -E "^(MISS|cells|check_floorplan)" $(OWN_BUILD)/check_floorplan.log; \
	echo "=== reset_crossings"; \
	$(PYTHON) scripts/reset_crossings.py $(FLOW_BUILD)/results/1_synth.v --work $(OWN_BUILD)/reset_crossings \
	  > $(OWN_BUILD)/reset_crossings.log 2>&1 || status=1; \
	grep -E "^reset-crossings" $(OWN_BUILD)/reset_crossings.log; \
	echo "=== reset_bench"; \
	bash scripts/reset_bench.sh $(OWN_BUILD)/reset_bench $(RESET_ROUNDS) $(RESET_TESTS) \
	  > $(OWN_BUILD)/reset_bench.log 2>&1 || status=1; \
	grep -E "^reset-bench" $(OWN_BUILD)/reset_bench.log; \
	echo "=== clock_tree_report"; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(OWN_ENV) CLOCK_TREE_ODB=$(FLOW_BUILD)/final.odb CLOCK_TREE_SDC=constraints/$$mode.sdc \
	      CLOCK_TREE_CORNER=$$corner CLOCK_TREE_SPEF=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef | head -1) \
	      $(OWN_OPENROAD) scripts/clock_tree_report.tcl > $(OWN_BUILD)/clock_tree_$${mode}_$$corner.txt 2>&1 || status=1; \
	    grep -E "^(clock |CLOCK BUDGETS|ERROR)" $(OWN_BUILD)/clock_tree_$${mode}_$$corner.txt || status=1; \
	  done; \
	done; \
	echo "=== own checks $$([ $$status -eq 0 ] && echo passed || echo FAILED), logs in $(OWN_BUILD)"; \
	exit $$status

VIEWS_DIR = $(FLOW_BUILD)/views
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS)

.PHONY: views

# HAND-OFF VIEWS
# The layout views, each timing corner and the read-back checks run in
# sessions of their own, and the folder is emptied first so that no view
# survives from an older database. The pad pinout of the integration notes
# is compared with the final database last.
views: final gds
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) && \
	cp $(FLOW_BUILD)/final.gds $(VIEWS_DIR)/saury_qkd.gds && \
	for step in layout slow fast check netlist; do \
	  $(VIEWS_ENV) VIEWS_STEP=$$step $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_BUILD)/views_$$step.log 2>&1 || \
	  { tail -40 $(FLOW_BUILD)/views_$$step.log; exit 1; }; \
	done && \
	$(KLAYOUT) -zz -rd views=$(VIEWS_DIR) -r scripts/views_check.py > $(FLOW_BUILD)/views_gds.log 2>&1 || \
	  { tail -40 $(FLOW_BUILD)/views_gds.log; exit 1; }; \
	openroad -python -exit -no_init scripts/pinout_check.py --odb $(FLOW_BUILD)/final.odb \
	  --doc doc/integration.rst > $(FLOW_BUILD)/views_pinout.log 2>&1 || \
	  { grep -E "^(MISS|pinout_check)" $(FLOW_BUILD)/views_pinout.log; exit 1; }; \
	grep -E "^(pinout|views read back|netlist read back|gds read back)" $(FLOW_BUILD)/views_layout.log \
	  $(FLOW_BUILD)/views_check.log $(FLOW_BUILD)/views_netlist.log $(FLOW_BUILD)/views_gds.log \
	  $(FLOW_BUILD)/views_pinout.log && \
	ls -l $(VIEWS_DIR)

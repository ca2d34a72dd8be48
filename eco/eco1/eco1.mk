ECO1_DIR = eco/eco1
ECO1_BUILD = build/eco1
ECO1_FLOW = $(ECO1_BUILD)/flow
ECO1_RTL = $(abspath $(ECO1_BUILD)/rtl)
# The package goes first, as in the frozen configuration.
ECO1_VERILOG = $(ECO1_RTL)/qkd_pkg.sv $(filter-out %/qkd_pkg.sv,$(sort $(patsubst rtl/%,$(ECO1_RTL)/%,$(wildcard rtl/*.sv))))

.PHONY: eco1 eco1-sources eco1-synth eco1-gds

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


# LAYOUT
# The patched RTL is laid out by the base flow from synthesis to GDS, in a
# build folder of its own, so that every stage and its settings are release
# 1.6's. The pads, pin order and outline are compared with release 1.6's
# database by the [frozen] table of the ECO's configuration.
eco1-gds: eco1-sources
	@$(MAKE) --no-print-directory gds FLOW_BUILD=$(ECO1_FLOW) VERILOG_FILES="$(ECO1_VERILOG)"

eco1-picture: eco1-gds
	@$(MAKE) --no-print-directory picture FLOW_BUILD=$(ECO1_FLOW) VERILOG_FILES="$(ECO1_VERILOG)"

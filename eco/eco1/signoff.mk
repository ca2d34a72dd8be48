ECO1_CONFIG = signoff/saury_qkd_eco1.toml
ECO1_SIGNOFF_OUT = build/signoff/saury_qkd_eco1
ECO1_OWN_BUILD = build/eco1/own_checks

# The own checks and views of the base level run on the ECO's files, with
# the ECO's crossing table, design file and bench copies.
ECO1_OWN_ENV = RESET_CROSSINGS_TITLE="Reset-domain crossings after ECO 1" \
               PROBE_DESIGN=eco/eco1/design.json PROBE_RTL=build/eco1/rtl PROBE_TB=build/eco1/tb
ECO1_BASE_MAKE = $(MAKE) --no-print-directory LEVEL=base -o final -o gds FLOW_BUILD=$(ECO1_FLOW)

.PHONY: signoff signoff-base own-checks-eco1 views-eco1

# SIGN-OFF
# make signoff builds release 1.6's database, which the [frozen] table
# starts from, lays out the patched RTL, and judges the ECO's level. Every step runs, and the target fails if any of them did.
SIGNOFF_ARGS ?=

signoff: gds eco1
	@status=0; \
	echo "=== signoff run"; \
	signoff run $(ECO1_CONFIG) -j 8 $(SIGNOFF_ARGS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco1 || status=1; \
	echo "=== views"; \
	$(MAKE) --no-print-directory views-eco1 || status=1; \
	exit $$status

# The four-state check reads the ECO's design file from the environment, and
# the column runs follow the base level's checks.
own-checks-eco1: eco1-sources
	@status=0; \
	$(ECO1_OWN_ENV) $(ECO1_BASE_MAKE) own-checks SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) OWN_BUILD=$(ECO1_OWN_BUILD) \
	  RESET_TESTS="$(RESET_TESTS_ECO1)" || status=1; \
	echo "=== columns"; \
	mkdir -p $(ECO1_OWN_BUILD); \
	$(ECO1_OWN_ENV) $(MAKE) --no-print-directory columns COLUMNS_OUT=$(ECO1_OWN_BUILD)/hash_columns \
	  > $(ECO1_OWN_BUILD)/columns.log 2>&1 || status=1; \
	grep -E "^( +columns| +[0-9]+ |hash_columns)" $(ECO1_OWN_BUILD)/columns.log; \
	echo "=== own checks of ECO 1 $$([ $$status -eq 0 ] && echo passed || echo FAILED), logs in $(ECO1_OWN_BUILD)"; \
	exit $$status

views-eco1:
	@$(ECO1_BASE_MAKE) views

# Release 1.6's level alone, as its record.
signoff-base:
	@$(MAKE) --no-print-directory LEVEL=base signoff

CONFIG  := signoff/saury_qkd.toml
THREADS ?= 8
PYTHON  ?= python3

.PHONY: all test ci function function-eco1 early-eco1 cases check-cases model-test model formal early signoff clean reset-crossings reset-bench \
        reset-bench-eco1 scan-key

all: place

# FUNCTION
model-test:
	$(PYTHON) model/qkd_model.py --self-test

# Murphi models of the reconciliation exchange and pipeline, outside CI.
model:
	MODEL_BUILD=$(abspath build/model) bash model/murphi/run.sh

# Proofs of the mutants that no bench run kills, outside CI.
formal:
	bash formal/run.sh

cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The same checks of the ECO's level on the patched copies.
function-eco1: eco1-sources
	signoff run signoff/saury_qkd_eco1.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function_eco1

# RESET-DOMAIN CROSSINGS
# The netlist query fails on a crossing that the specification's table does not list.
reset-crossings: synth
	$(PYTHON) scripts/reset_crossings.py $(FLOW_BUILD)/results/1_synth.v --work build/reset_crossings

# The signoff testbench under a top that forces the crossing registers at each host and detector
# reset. It fails unless every run passes and every cover point is reached.
# The first two are the sign-off entries as they stand, forcing nothing, to count what they reach.
RESET_TESTS  ?= exchange_tag_after_send,host_reset_crossings:count:8 det_reset,det_reset_crossings:count:4 \
                host_reset_crossings:output host_reset_crossings:key host_reset_crossings:pointer \
                host_reset_crossings:input:120 det_reset_crossings:detector host_reset host_reset_replay \
                host_reset_block_end host_reset_queue_full
RESET_ROUNDS ?= 64

reset-bench:
	bash scripts/reset_bench.sh build/reset_bench $(RESET_ROUNDS) $(RESET_TESTS)

# KEY BYTES IN THE SCAN CHAINS
# The bench reads one key through the key port of the final netlist, then every chain is shifted
# out. It fails if a register holds a run of that key's bytes.
SCAN_KEY_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_KEY_CHAINS  ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_KEY_BENCH   ?= tb/saury_qkd_tb.sv
SCAN_KEY_WORK    ?= build/scan_key
SCAN_KEY_ENTRY   ?= 2

# Release 1.6 has no test entry edges, so its netlist is read with SCAN_KEY_ENTRY=0.
scan-key:
	$(PYTHON) scripts/scan_key.py --netlist $(SCAN_KEY_NETLIST) --chains $(SCAN_KEY_CHAINS) \
	  --bench $(SCAN_KEY_BENCH) --work $(SCAN_KEY_WORK) --entry $(SCAN_KEY_ENTRY)

# ECO 1
# The patches apply to copies of rtl/ and tb/ under build/eco1, and the
# patched RTL is laid out by the base flow in build/eco1/flow.
include eco/eco1/eco1.mk

# The probe on the patched copies, with the runs that force single flops at the crossings that
# the ECO changes, the run that fills recon's queue of sifted blocks, the run in which its pop
# meets a completed block and the test entry, whose reset outputs only the probe can read.
RESET_TESTS_ECO1 ?= $(RESET_TESTS) host_reset_crossings:decoder:240 host_reset_crossings:bus:120 \
                    host_reset_crossings:pointer_bits key_end_crossings:close:16 tag_hold,tag_hold_reset:none \
                    queue_pop_done:none:32 test_entry:none

# The probe leaves out the flops that only the patched RTL has when it is built on the frozen copy.
reset-bench-eco1: eco1-sources
	PROBE_DESIGN=eco/eco1/design.json PROBE_RTL=build/eco1/rtl PROBE_TB=build/eco1/tb \
	PROBE_DEFINES=$(if $(ECO1_RTL_PATCH),,-DFROZEN_RTL) \
	  bash scripts/reset_bench.sh build/reset_bench_eco1 $(RESET_ROUNDS) $(RESET_TESTS_ECO1)

# CONTINUOUS INTEGRATION
# Every step runs, and the summary line counts those that passed.
test: ci

ci:
	bash scripts/ci_steps.sh model-test check-cases function function-eco1 ci-flow reset-crossings early early-eco1

early: place-global
	signoff run $(CONFIG) -j $(THREADS) --early build/flow/place_global.odb --out build/signoff/early

# CI places only release 1.6, so the ECO's level is judged on its synthesized netlist.
early-eco1: eco1-synth
	signoff run signoff/saury_qkd_eco1.toml -j $(THREADS) --early $(ECO1_FLOW)/results/1_synth.v \
	  --out build/signoff/early_eco1

include flow/flow.mk

# The sustained run at each offered column count, against the scaled hash bound and the hash's
# pace. PROBE_DESIGN names another level's design file.
COLUMNS_OUT ?= build/hash_columns

columns:
	$(PYTHON) scripts/hash_columns.py --columns 96 128 --out $(COLUMNS_OUT)
include flow/backend.mk
include flow/views.mk

# make signoff judges the ECO's level, make signoff-base release 1.6's. The
# base level's own checks and views are reused on the ECO's files.
ifeq ($(LEVEL),base)
include flow/signoff.mk
else
include eco/eco1/signoff.mk
endif

# Picture of the final GDS with fill and seal ring, for runs/.
picture: gds
	klayout -zz -rd gds=$(FLOW_BUILD)/final.gds -rd png=$(FLOW_BUILD)/final.png -r scripts/gds_picture.py

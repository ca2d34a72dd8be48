CONFIG  := signoff/saury_qkd.toml
THREADS ?= 8
PYTHON  ?= python3

.PHONY: all test ci function cases check-cases model-test model formal early signoff clean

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

# CONTINUOUS INTEGRATION
# Every step runs, and the summary line counts those that passed.
test: ci

ci:
	bash scripts/ci_steps.sh model-test check-cases function ci-flow early

early: place-global
	signoff run $(CONFIG) -j $(THREADS) --early build/flow/place_global.odb --out build/signoff/early

include flow/flow.mk

# Hash cycles at both ends of the accepted column range, against the scaled bound.
columns:
	$(PYTHON) scripts/hash_columns.py --columns 96 128 160
include flow/backend.mk
include flow/views.mk
include flow/signoff.mk

# Picture of the final GDS with fill and seal ring, for runs/.
picture: gds
	klayout -zz -rd gds=$(FLOW_BUILD)/final.gds -rd png=$(FLOW_BUILD)/final.png -r scripts/gds_picture.py

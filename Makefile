# Rameswaram-PBS build

SIGNOFF_CONFIG := signoff/pbs.toml
PYTHON ?= python3

.PHONY: all cases lint bench mutants ci early signoff clean

all: cases lint

# Regenerate the test vectors from the reference model
cases:
	$(PYTHON) model/gen_vectors.py

# Lint the RTL
# The kit's clock gate has no model that Verilator reads, so lint takes a
# behavioural one. The package constants that the RTL does not use are left
# for the documents and the model.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Irtl \
		$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
		rtl/macro_models/*.sv scripts/lint/ICGx2_ASAP7_75t_L.sv --top-module pbs

# Bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Bench with mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/views.mk
include eco/clip_count/clip_count.mk
include derivative/3pass/pbs_3pass.mk
include eco/read_clear/read_clear.mk
include eco/root_gate/root_gate.mk

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# What CI runs on every landing
ci:
	bash scripts/ci_checks.sh

# The level from nothing to GDS, the sign-off command and the own checks
# It takes a few hours and runs outside CI.
signoff:
	bash scripts/signoff_level.sh

clean:
	rm -rf build/*

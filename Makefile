# ============================================================================
# Makefile
# Project targets: tests, flow, sign-off
# ============================================================================

NUM_CORES ?= 8
CONFIG    := signoff/gyula_scu.toml

.PHONY: ci model-test bench mutants synth place route final early checks signoff reset4 clean

# Landing checks, as CI runs them
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

model-test:
	BUILD_DIR=$(CURDIR)/build/model tests/model/run.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff-mutants

synth place route final:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES) WORK=$(CURDIR)/build/flow

early: place
	signoff run $(CONFIG) --early build/flow/results/asap7/gyula_scu/base/3_place.odb --out build/signoff-early

reset4:
	scripts/reset4.sh

# Whole sign-off from a clean checkout to GDS
signoff: final
	signoff run $(CONFIG) --out build/signoff-full
	ODB=build/flow/results/asap7/gyula_scu/base/6_final.odb openroad -no_init -exit scripts/check_fanout.tcl
	ODB=build/flow/results/asap7/gyula_scu/base/6_final.odb openroad -no_init -exit scripts/check_vt_mix.tcl
	scripts/reset4.sh

clean:
	rm -rf build/flow build/ci build/signoff-*

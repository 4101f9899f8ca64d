# ============================================================================
# Makefile
# Project targets: tests, flow, sign-off
# ============================================================================

NUM_CORES ?= 8
# Detailed routing's thread count (flow/Makefile); run 08 routed with 12.
ROUTE_CORES ?= 12
CONFIG    := signoff/gyula_scu.toml

.PHONY: ci model-test bench mutants synth place route final eco eco_final eco_vt early checks signoff reset4 clean

# Landing checks, as CI runs them
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

model-test:
	BUILD_DIR=$(CURDIR)/build/model tests/model/run.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff-mutants

synth place route final eco eco_final eco_vt:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES) WORK=$(CURDIR)/build/flow

early: place
	signoff run $(CONFIG) --early build/flow/results/asap7/gyula_scu/base/3_place.odb --out build/signoff-early

reset4:
	scripts/reset4.sh

# Whole sign-off from a clean checkout: the base flow to GDS, then the
# threshold-swap ECO on its routed database and the ECO's finish (variant
# ecovt), which is the layout judged here. The base variant's own finish is
# left out: its extraction alone feeds the ECO (flow/extract.tcl).
SIGNOFF_LAYOUT := ecovt
FINAL_ODB      := build/flow/results/asap7/gyula_scu/$(SIGNOFF_LAYOUT)/6_final.odb
STAGE_LOGS     := build/flow/logs/asap7/gyula_scu/base

# Every step runs, and the target fails at the end if any of them failed.
# The project's own checks run beside the sign-off, each on the judged
# layout, and report through build/own-checks.log; a missing result file
# counts as a failure.
OWN_LOG    := build/own-checks.log
OWN_FAILED := build/own-checks.failed

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a new layout's figures,
# against which the record check compares every later run. SIGNOFF_JOBS sets
# the sign-off's own parallel jobs; it changes no result.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_CORES)

signoff: eco_vt
	@failed=""; \
	VIEWS_LAYOUT=$(SIGNOFF_LAYOUT) VIEWS_FLOW=build/flow scripts/views.sh || failed="$$failed views"; \
	rm -f $(OWN_FAILED); \
	( own=""; \
	  ODB=$(FINAL_ODB) openroad -no_init -exit scripts/check_fanout.tcl || own="$$own fanout"; \
	  ODB=$(FINAL_ODB) openroad -no_init -exit scripts/check_vt_mix.tcl || own="$$own vt-mix"; \
	  CHECK_ODB=$(FINAL_ODB) CHECK_CONFIG=flow/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl || own="$$own floorplan"; \
	  ODB=$(FINAL_ODB) scripts/scan_shift.sh || own="$$own scan-shift"; \
	  scripts/reset4.sh || own="$$own reset4"; \
	  scripts/stage_hashes.sh build/flow/results/asap7/gyula_scu $(SIGNOFF_LAYOUT) || own="$$own stage-hashes"; \
	  echo "$$own" > $(OWN_FAILED) ) > $(OWN_LOG) 2>&1 & \
	own_pid=$$!; \
	signoff run $(CONFIG) -D layout=$(SIGNOFF_LAYOUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff-full || failed="$$failed signoff"; \
	wait $$own_pid; \
	cat $(OWN_LOG); \
	if [ -f $(OWN_FAILED) ]; then failed="$$failed$$(cat $(OWN_FAILED))"; else failed="$$failed own-checks"; fi; \
	echo "flow threads: NUM_CORES=$(NUM_CORES), ROUTE_CORES=$(ROUTE_CORES) (detailed routing); sign-off jobs $(SIGNOFF_JOBS)"; \
	scripts/stage_minutes.py $(STAGE_LOGS) || failed="$$failed stage-minutes"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean:
	rm -rf build/flow build/ci build/signoff-*

# Hand-off views in build/views, from the layout that the sign-off
# configuration names in its [vars]. views-commit also copies the checked
# abstract and timing models to views/, where they are committed.
VIEWS_LAYOUT ?= $(or $(shell sed -n 's/^layout *= *"\([^"]*\)".*/\1/p' $(CONFIG)),r08)
VIEWS_FLOW   ?= $(or $(shell sed -n 's/^flow *= *"\([^"]*\)".*/\1/p' $(CONFIG)),build/flow)

.PHONY: views views-commit
views:
	VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_FLOW=$(VIEWS_FLOW) scripts/views.sh

views-commit:
	VIEWS_COMMIT=1 VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_FLOW=$(VIEWS_FLOW) scripts/views.sh

# ==============================================================================
# Makefile
# Drives ORFS for gyula_scu
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
WORK         ?= $(PROJECT_ROOT)/build/flow
NUM_CORES    ?= 4
# Detailed routing holds 45 to 65 GB at this size whatever its thread count
# (run 06), so it may take more threads than the other stages; each count is
# pinned, since the router's result depends on it.
ROUTE_CORES  ?= $(NUM_CORES)

RESULTS = $(WORK)/results/asap7/gyula_scu/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Synthesis maps to LVT only. SLVT and RVT enter later, by slack.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts grt route final eco eco_final check clean

synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" place

cts: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" cts

grt: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" grt

route: grt
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(ROUTE_CORES) route

final: route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" finish

# Timing ECO on the routed database: a stage of its own in the eco variant,
# from the base variant's 5_route.odb, then the stock finish and GDS there.
ECO_RESULTS = $(WORK)/results/asap7/gyula_scu/eco

eco: route
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_in.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_in.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco run

eco_final: eco
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco do-finish
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco do-gds

check: place
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  openroad -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

clean:
	$(ORFS) clean_all

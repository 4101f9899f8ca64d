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

.PHONY: synth floorplan global_place place cts grt route final extract eco eco_final eco2 eco2_final eco_vt check clean

synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

# Through global placement and scan stitching, as CI runs it
global_place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" 3_3_place_gp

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
# from the base variant's routed database, then the stock finish and GDS
# there. It repairs on the base variant's extraction of its routed wires
# (6_final.spef) and routes again the nets that the main route left with
# violations. A second round (eco2) does the same from the eco variant.
VARIANTS = $(WORK)/results/asap7/gyula_scu
VARIANT_REPORTS = $(WORK)/reports/asap7/gyula_scu

# $(1): input variant, $(2): its route violation report, $(3): output variant.
# The stage runs a copy of its script, so that the file can be edited while
# it runs: in run 09's second try, after a one-line edit near the top of the
# file, a command further down that had run unchanged in the first try stopped
# on a parse error ('missing close-bracket'), which points to OpenROAD reading
# its run script as it goes.
define eco_round
	mkdir -p $(VARIANTS)/$(3)
	cp $(VARIANTS)/$(1)/5_route.odb $(VARIANTS)/$(3)/5_route_in.odb
	cp $(VARIANTS)/$(1)/5_route.sdc $(VARIANTS)/$(3)/5_route_in.sdc
	cp $(VARIANTS)/$(1)/6_final.spef $(VARIANTS)/$(3)/5_route_in.spef
	cp $(PROJECT_ROOT)/flow/eco_route.tcl $(VARIANTS)/$(3)/eco_route.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(3) NUM_CORES=$(ROUTE_CORES) \
	  ECO_DRC_REPORT=$(VARIANT_REPORTS)/$(1)/$(2) \
	  RUN_SCRIPT=$(VARIANTS)/$(3)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(VARIANTS)/$(3)/5_route.odb
endef

# $(1): input variant, $(2): output variant, $(3): the input's extraction.
# Threshold swaps only, so the input's wires and fill stand and nothing is
# routed.
define eco_vt_round
	mkdir -p $(VARIANTS)/$(2)
	cp $(VARIANTS)/$(1)/5_route.odb $(VARIANTS)/$(2)/5_route_in.odb
	cp $(VARIANTS)/$(1)/5_route.sdc $(VARIANTS)/$(2)/5_route_in.sdc
	cp $(3) $(VARIANTS)/$(2)/5_route_in.spef
	cp $(VARIANTS)/$(1)/1_2_yosys.v $(VARIANTS)/$(2)/1_2_yosys.v
	cp $(PROJECT_ROOT)/flow/eco_vt.tcl $(VARIANTS)/$(2)/eco_vt.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(2) \
	  RUN_SCRIPT=$(VARIANTS)/$(2)/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt run
	test -f $(VARIANTS)/$(2)/5_route.odb
endef

define eco_finish
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(1) do-finish
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(1) do-gds
endef

# The rounds are files, so that a later round does not repeat an earlier one;
# the base flow's stages are ORFS's own targets and run first.
$(VARIANTS)/eco/5_route.odb: $(VARIANTS)/base/6_final.odb
	$(call eco_round,base,5_route_drc.rpt,eco)

$(VARIANTS)/eco/6_final.gds: $(VARIANTS)/eco/5_route.odb
	$(call eco_finish,eco)

$(VARIANTS)/eco2/5_route.odb: $(VARIANTS)/eco/6_final.gds
	$(call eco_round,eco,eco_route_drc.rpt,eco2)

$(VARIANTS)/eco2/6_final.gds: $(VARIANTS)/eco2/5_route.odb
	$(call eco_finish,eco2)

# The base variant's extraction alone (flow/extract.tcl), in place of the
# stock finish, whose final database, GDS and reports the judged layout does
# not use.
BASE_SPEF = $(VARIANTS)/base/5_route.spef

$(BASE_SPEF): $(VARIANTS)/base/5_route.odb
	cp $(PROJECT_ROOT)/flow/extract.tcl $(VARIANTS)/base/extract.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=base \
	  RUN_SCRIPT=$(VARIANTS)/base/extract.tcl RUN_LOG_NAME_STEM=extract run
	test -s $@

extract: route
	$(MAKE) $(BASE_SPEF)

$(VARIANTS)/ecovt/5_route.odb: $(BASE_SPEF)
	$(call eco_vt_round,base,ecovt,$(BASE_SPEF))

$(VARIANTS)/ecovt/6_final.gds: $(VARIANTS)/ecovt/5_route.odb
	$(call eco_finish,ecovt)

eco_vt: extract
	$(MAKE) $(VARIANTS)/ecovt/6_final.gds

eco: final
	$(MAKE) $(VARIANTS)/eco/5_route.odb

eco_final: final
	$(MAKE) $(VARIANTS)/eco/6_final.gds

eco2: final
	$(MAKE) $(VARIANTS)/eco2/5_route.odb

eco2_final: final
	$(MAKE) $(VARIANTS)/eco2/6_final.gds

check: place
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  openroad -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

clean:
	$(ORFS) clean_all

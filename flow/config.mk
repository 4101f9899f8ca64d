# ==============================================================================
# config.mk
# ORFS settings for gyula_scu by flow stage
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export DESIGN_NAME     = gyula_scu
export DESIGN_NICKNAME = gyula_scu
export PLATFORM        = asap7
export SCU_ROOT        = $(PROJECT_ROOT)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT is the primary flavor, so flops, ties and clock buffers are LVT. RVT is
# loaded for the clock-gate cell and SLVT for repair by slack.
export ASAP7_USE_VT = LVT RVT SLVT

SRAM_MASTERS = fakeram_256x128 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/scu_pkg.sv \
                        $(filter-out %/scu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(FLOW_SCRIPTS)/gyula_scu.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 909

# The stock adder map (FAx1, HAxp5) is slow at this period, so adders are
# left to ABC. Modules keep their hierarchy until the end of synthesis so that
# the statistics count cells per unit.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The notched core is sized for 54% utilization. The second synthesis gave
# 17,692 um2 of cells (137,914 cells), the scan swap adds 1,505 um2 (20,649
# flops at 0.0729 um2) and the SRAMs 8,730 um2, so the core needs 51,717 um2.
# A notched core of (b - 2m)(b/2 - 2m) + (b/2 - 2m)(b/2) with m = 2.16 um
# reaches that at b = 268.38 um, a whole number of 0.54 um row pairs.
export SCU_BOX_UM    ?= 268.38
export SCU_MARGIN_UM  = 2.16
export DIE_AREA       = $(shell awk -v b=$(SCU_BOX_UM) 'BEGIN { h = b / 2; \
                          print 0, 0, b, 0, b, h, h, h, h, b, 0, b }')
export CORE_AREA      = $(shell awk -v b=$(SCU_BOX_UM) -v m=$(SCU_MARGIN_UM) \
                          'BEGIN { h = b / 2; print m, m, b-m, m, b-m, h-m, \
                          h-m, h-m, h-m, b-m, m, b-m }')
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/ties.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pins_clear.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export REMOVE_ABC_BUFFERS  = 1

# Rows stop short of every SRAM, further at the sides, where the pins are
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# Scan order of the core_clk chains: 'grouped' (each clock gate's flops
# together, from run 10) or 'placement' (one serpentine, runs 04 to 08); see
# scan_stitch.tcl.
export SCAN_ORDER ?= grouped
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/place_opt.tcl

# Every repair_design works to 80% of the slew and capacitance limits. Run 08
# left 5,419 slew pins at sign-off against 167 under its own estimate at global
# route, on nets whose extracted wire capacitance runs to 1.25 times that
# estimate (10 fF and over, run 08R), so a limit met by 20% holds after routing.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# core_clk's tree: 'stock' (the tree builder from the port) or 'designed'
# (flow/clock_tree.tcl: trunk to a hub at the notch, region taps, gates
# balanced after the tree builder).
export SCU_CLOCK_TREE        ?= stock

# Port budgets follow the built tree, so the stock repair is skipped and the
# post-tree hook reads the constraints again before it repairs.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Hold is repaired to 15 ps on the estimate. On run 08's layout (run 08H),
# sign-off's worst hold slack over its three corners lay up to 21.7 ps below
# the calibrated estimate's, 13.9 ps at the 0.1st percentile and 9.6 ps at the
# 1st, over the 20,655 endpoints that the estimate put between 0 and 40 ps.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Routing and final report
# ------------------------------------------------------------------------------
# Layer adjustments are read before each global route, since FASTROUTE_TCL is
# only sourced at the floorplan.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route.tcl
# A register far from its leaf buffer moves to a near leaf of its own gated
# subtree before the detailed route (clock pin slew at TT, run 17).
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/clock_far.tcl

# Layer capacitances fitted to run 08's extraction (run 08L); every stage that
# loads the design reads them, and the global-route estimate is the one that
# they change.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/eco.tcl

# Run 06's detailed route was down to 3 violations after its 20th iteration
# and then spent hours on the same stubborn tiles, so the router stops there
# and the ECO stage mends what is left. One round of antenna repair after it;
# further rounds each cost another pass of the router over the whole block.
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

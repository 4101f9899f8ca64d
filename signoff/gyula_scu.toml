# ==============================================================================
# gyula_scu.toml
# Sign-off configuration for the gyula_scu block
# ==============================================================================

include = "signoff/gyula_scu.limits.toml"
design  = "design.json"

# About 160,000 cells flat: every tool's time-out is stretched four times.
patience = 4

[files]
synth = "build/flow/results/asap7/gyula_scu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/gyula_scu/base/6_final.odb"
gds   = "build/flow/results/asap7/gyula_scu/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ring/req", "config_regs/ack"]
reason = "commit handshake request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["ring/hold_cfg", "ring/hold_tag"]
reason = "hold set, stable while the request is high and copied after the synchronized request"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# ==============================================================================
# gyula_scu.toml
# Sign-off configuration for the gyula_scu block
# ==============================================================================

include = "signoff/gyula_scu.limits.toml"
design  = "design.json"

# About 160,000 cells flat: every tool's time-out is stretched four times.
patience = 4

# The judged layout is the one make signoff builds: the base flow with the
# threshold-swap ECO on it (variant 'ecovt', run 12V). -D layout=NAME judges
# another variant and -D flow=DIR another flow work folder.
[vars]
flow   = "build/flow"
layout = "ecovt"

[files]
synth = "$flow/results/asap7/gyula_scu/$layout/1_2_yosys.v"
odb   = "$flow/results/asap7/gyula_scu/$layout/6_final.odb"
gds   = "$flow/results/asap7/gyula_scu/$layout/6_final.gds"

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
# Goals
# ------------------------------------------------------------------------------
# Release 1.1 brings the workload's power at TT under 100 mW at the same clock,
# outline and limits (release 1.0: 115.1 mW).
[[goal]]
figure = "power_mw"
max    = 100

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins into two-flop reset synchronizers: core_rst_n into the core's, ring_rst_n into the ring's and into the core's own view of the ring reset"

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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = [
  "rast_data[130]", "rast_data[131]", "rast_data[132]", "rast_data[133]",
  "rast_data[134]", "rast_data[135]", "rast_data[136]", "rast_data[137]",
  "rast_data[138]", "rast_data[139]", "rast_data[140]", "rast_data[141]",
  "rast_data[142]", "rast_data[143]", "rast_data[144]", "rast_data[145]",
  "rast_data[146]", "rast_data[147]", "rast_data[148]", "rast_data[149]",
  "rast_data[150]", "rast_data[151]", "rast_data[152]", "rast_data[153]",
  "rast_data[154]", "rast_data[155]", "rast_data[156]", "rast_data[157]",
  "rast_data[158]", "rast_data[159]",
]
reason = "bits 159:130 of every rasterizer beat are always 0 (Gyula-SCU Interface, section 6.1 Beats)"

[[allow]]
what   = "unread_input"
names  = [
  "idx_data[13]", "idx_data[14]", "idx_data[15]", "idx_data[16]",
  "idx_data[17]", "idx_data[18]", "idx_data[19]", "idx_data[20]",
  "idx_data[21]", "idx_data[22]", "idx_data[23]", "idx_data[24]",
  "idx_data[25]", "idx_data[26]", "idx_data[27]", "idx_data[28]",
  "idx_data[29]", "idx_data[30]", "idx_data[31]", "idx_data[32]",
  "idx_data[33]", "idx_data[34]", "idx_data[35]", "idx_data[36]",
  "idx_data[37]", "idx_data[38]", "idx_data[39]", "idx_data[40]",
  "idx_data[41]", "idx_data[42]", "idx_data[43]", "idx_data[44]",
  "idx_data[45]", "idx_data[46]", "idx_data[47]", "idx_data[48]",
  "idx_data[49]", "idx_data[50]", "idx_data[51]", "idx_data[52]",
  "idx_data[53]", "idx_data[54]", "idx_data[55]", "idx_data[56]",
  "idx_data[57]", "idx_data[58]", "idx_data[59]", "idx_data[60]",
  "idx_data[61]",
]
reason = "bits 61:13 of an index or header beat are ignored (Gyula-SCU Interface, section 5.1 Beats)"

# ------------------------------------------------------------------------------
# Registers that synthesis removed
# ------------------------------------------------------------------------------
# The register that the rtl check finds only in the RTL, on the netlist that
# synthesis makes of this RTL. Bit 0 of the assembler's slot_records has no
# reset and a constant next state (act_records is 1 or 3), so synthesis
# replaces it by that constant. It differs from the netlist only before its
# first load.
[[retimed]]
registers = ["assembler.slot_records[0]"]
reason = "constant register without reset, replaced by its constant in synthesis (no reset, constant next state)"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make views builds them from the judged layout; make views-commit copies the
# abstract and the timing models here.
[[rebuilt]]
committed = "views/gyula_scu.lef"
built     = "build/views/gyula_scu.lef"

[[rebuilt]]
committed = "views/gyula_scu_*.lib"
built     = "build/views/gyula_scu_*.lib"

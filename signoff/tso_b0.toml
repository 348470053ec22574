# ----------------------------------------------------------------------------
# tso_b0.toml
# Sign-off configuration of revision B0
# ----------------------------------------------------------------------------

include  = "signoff/tso.limits.toml"
design   = "design.json"
patience = 4

related_clocks = [["core_clk", "cfg_clk"]]

# B0 is compared with A0's final netlist, which already holds the scan
# chains, so equivalence covers them too.
[files]
synth = "build/tso/final.v"
odb   = "build/tso_b0/final.odb"
gds   = "build/tso_b0/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tso_b0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tso_b0_shift.sdc"]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk", "cfg_clk"]
uncertainty_ns = [0.010, 0.028]

# ----------------------------------------------------------------------------
# ECO against A0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/tso/final.odb"
keep   = ["logic", "pins", "outline", "clock_tree"]
reason = "B0 is a hold and transition ECO on the routed A0 database, with buffers added and cells resized only"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flops were swapped and stitched in A0's layout, whose final netlist is the reference here"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own synchroniser and, through one OR gate, through the synchroniser that judges a reset of both"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "the same reset pins in scan shift, where the synchronisers stay off the chains and keep their structure"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers OKAY (0) or SLVERR (2) only, so bit 0 of each response code is always 0"

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot", "axil_arprot"]
reason = "registers are 32-bit words, so the byte offset is ignored, and the block grants every access whatever its protection type"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

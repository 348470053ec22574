# ----------------------------------------------------------------------------
# tso.toml
# Sign-off configuration of revision A0
# ----------------------------------------------------------------------------

include  = "signoff/tso.limits.toml"
design   = "design.json"
patience = 4

related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/tso/synth.v"
odb   = "build/tso/final.odb"
gds   = "build/tso/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tso_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tso_shift.sdc"]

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
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan; scan_out is tied low in the RTL until then"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop synchroniser"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

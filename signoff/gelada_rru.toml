# ============================================================================
# gelada_rru.toml  Sign-off configuration of the flat block
# ============================================================================
include = "signoff/gelada_rru.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/gelada_rru.v"
def   = "build/flow/results/asap7/gelada_rru/base/6_final.def"
gds   = "build/flow/results/asap7/gelada_rru/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gelada_rru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gelada_rru_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "The core reset pin is asynchronous and enters a two-stage synchronizer (rru_reset_sync)."

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "The APB reset pin is asynchronous and enters a two-stage synchronizer (rru_reset_sync)."

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.request_pclk*", "u_cfg_sync.acknowledge*", "reset_cfg*"]
reason = "The configuration request enters clk, and its acknowledge and a copy of the core reset enter pclk, each through rru_sync2."

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.access_address*", "u_cfg_sync.access_write*", "u_cfg_sync.access_strobe*",
          "u_cfg_sync.read_data*", "u_cfg_sync.error*"]
reason = "The access fields are held in pclk from the rise of the request, and the response is held in clk while the acknowledge is high."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan chains are stitched in the layout. Until then scan_in drives nothing and scan_out is tied low."

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload_mix13"

# ============================================================================
# gelada_rru_respin1_1450.toml  Sign-off configuration of the grant-limit respin, 1.45 GHz speed grade
# ============================================================================
include = "signoff/gelada_rru_1450.limits.toml"
name    = "gelada_rru_respin1_1450"
design  = "build/respin/respin1/design_1450.json"

[files]
synth = "build/respin/respin1/synth/gelada_rru.v"
def   = "build/flow/results/asap7/gelada_rru/respin1/6_final.def"
gds   = "build/flow/results/asap7/gelada_rru/respin1/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/results/asap7/gelada_rru/base/6_final.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "The respin connects spare cells of the base by signal wiring on M1 to M7 alone; the grid above stays."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gelada_rru_func_1450.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gelada_rru_shift_1450.sdc"]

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
from   = ["u_cfg_sync.request_pclk*", "u_cfg_sync.acknowledge*", "reset_cfg*", "u_cfg.notice*", "u_apb.taken*",
          "u_apb.restart*", "u_cfg.restart_echo*"]
reason = "The configuration request, the taken flag of the reset notice and the restart after an APB reset enter clk, and the acknowledge, a copy of the core reset, the reset notice and the echo of the restart enter pclk, each through rru_sync2."

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.access_address*", "u_cfg_sync.access_write*", "u_cfg_sync.access_strobe*",
          "u_cfg_sync.read_data*", "u_cfg_sync.error*"]
reason = "The access fields are held in pclk from the rise of the request. The response is held in clk, through a core reset too, from the rise of the acknowledge until the next request, except the error bit at the acknowledge's fall, and pclk takes it after it sees that fall."

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_exc_tdata[51]", "m_exc_tdata[63]",
          "m_res_tdata[190]", "m_res_tdata[191]", "m_res_tdata[240]", "m_res_tdata[241]", "m_res_tdata[242]",
          "m_res_tdata[243]", "m_res_tdata[244]", "m_res_tdata[245]", "m_res_tdata[246]", "m_res_tdata[247]",
          "m_res_tdata[248]", "m_res_tdata[249]", "m_res_tdata[250]", "m_res_tdata[251]", "m_res_tdata[252]",
          "m_res_tdata[253]", "m_res_tdata[254]", "m_res_tdata[255]"]
reason = "Reserved bits of the result and exception words read zero, and bit 3 of the reason code is zero for every code of the base."

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]",
          "s_req_tdata[185]", "s_req_tdata[186]", "s_req_tdata[187]", "s_req_tdata[188]",
          "s_req_tdata[189]", "s_req_tdata[190]", "s_req_tdata[191]"]
reason = "Registers are word aligned, so the byte address bits are ignored, and the request word's reserved bits are not read."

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
# pclk held at its 10 ns period, and power taken over the traffic alone
workload = "test=workload_mix13 +pclk_ns=10"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

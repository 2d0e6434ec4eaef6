# ---------------------------------------------------------------------------
# willet_fec.toml : sign-off configuration of the flat block
# ---------------------------------------------------------------------------
include = "signoff/willet_fec.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/willet_fec/1_2_yosys.v"
odb   = "build/willet_fec/6_final.odb"
gds   = "build/willet_fec/6_final.gds"

# Seven-layer stack: the cut technology LEF first, then the kit's cells through the platform copy.
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef", "build/kit/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# ===========================================================================
# Macros
# ===========================================================================
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# Budgets for the ports and modes that the specification leaves open: the stream and register ports
# keep their functional budgets in shift, the scan ports take the stream budget in func, and the
# clocks, resets and scan enable have the same driver as every other input.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
input_ns  = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan script swaps every flop for a scan flop and stitches the chains after placement"

# ===========================================================================
# Crossings
# ===========================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset, asynchronous at the pin, enters the two flops of u_reset_sync before any use"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
reason = "register port reset, asynchronous at the pin, enters the two flops of u_reg_reset_sync before any use"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_level"]
reason = "request level of the four-phase register port, reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.acknowledge_level"]
reason = "acknowledge level of the four-phase register port, clk into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.held_write", "u_register_port.held_address", "u_register_port.held_data"]
reason = "write flag, address and data held in reg_clk while the request level is high, copied in clk once the synchronized level rises"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.core_rdata"]
reason = "read data held in clk while the acknowledge level is high, copied in reg_clk once the synchronized acknowledge rises"

# ===========================================================================
# Power
# ===========================================================================
[power]
mode = "func"
# Feed points: written by scripts/feed_points.tcl from the grid (make feed-points).
sources.VDD = [
    ["M7", 32.800, 12.160],
    ["M7", 32.800, 52.160],
    ["M7", 32.800, 92.160],
    ["M7", 32.800, 132.160],
    ["M7", 32.800, 172.160],
    ["M7", 32.800, 212.160],
    ["M7", 32.800, 252.160],
    ["M7", 72.800, 12.160],
    ["M7", 72.800, 52.160],
    ["M7", 72.800, 92.160],
    ["M7", 72.800, 132.160],
    ["M7", 72.800, 172.160],
    ["M7", 72.800, 212.160],
    ["M7", 72.800, 252.160],
    ["M7", 112.800, 12.160],
    ["M7", 112.800, 52.160],
    ["M7", 112.800, 92.160],
    ["M7", 112.800, 132.160],
    ["M7", 112.800, 172.160],
    ["M7", 112.800, 212.160],
    ["M7", 112.800, 252.160],
    ["M7", 152.800, 12.160],
    ["M7", 152.800, 52.160],
    ["M7", 152.800, 92.160],
    ["M7", 152.800, 132.160],
    ["M7", 152.800, 172.160],
    ["M7", 152.800, 212.160],
    ["M7", 152.800, 252.160],
    ["M7", 192.800, 12.160],
    ["M7", 192.800, 52.160],
    ["M7", 192.800, 92.160],
    ["M7", 192.800, 132.160],
    ["M7", 192.800, 172.160],
    ["M7", 192.800, 212.160],
    ["M7", 192.800, 252.160],
    ["M7", 232.800, 12.160],
    ["M7", 232.800, 52.160],
    ["M7", 232.800, 92.160],
    ["M7", 232.800, 132.160],
    ["M7", 232.800, 172.160],
    ["M7", 232.800, 212.160],
    ["M7", 232.800, 252.160],
    ["M7", 272.800, 12.160],
    ["M7", 272.800, 52.160],
    ["M7", 272.800, 92.160],
    ["M7", 272.800, 132.160],
    ["M7", 272.800, 172.160],
    ["M7", 272.800, 212.160],
    ["M7", 272.800, 252.160],
    ["M7", 312.800, 12.160],
    ["M7", 312.800, 52.160],
    ["M7", 312.800, 92.160],
    ["M7", 312.800, 132.160],
    ["M7", 312.800, 172.160],
    ["M7", 312.800, 212.160],
    ["M7", 312.800, 252.160],
]
sources.VSS = [
    ["M7", 12.800, 32.160],
    ["M7", 12.800, 72.160],
    ["M7", 12.800, 112.160],
    ["M7", 12.800, 152.160],
    ["M7", 12.800, 192.160],
    ["M7", 12.800, 232.160],
    ["M7", 52.800, 32.160],
    ["M7", 52.800, 72.160],
    ["M7", 52.800, 112.160],
    ["M7", 52.800, 152.160],
    ["M7", 52.800, 192.160],
    ["M7", 52.800, 232.160],
    ["M7", 92.800, 32.160],
    ["M7", 92.800, 72.160],
    ["M7", 92.800, 112.160],
    ["M7", 92.800, 152.160],
    ["M7", 92.800, 192.160],
    ["M7", 92.800, 232.160],
    ["M7", 132.800, 32.160],
    ["M7", 132.800, 72.160],
    ["M7", 132.800, 112.160],
    ["M7", 132.800, 152.160],
    ["M7", 132.800, 192.160],
    ["M7", 132.800, 232.160],
    ["M7", 172.800, 32.160],
    ["M7", 172.800, 72.160],
    ["M7", 172.800, 112.160],
    ["M7", 172.800, 152.160],
    ["M7", 172.800, 192.160],
    ["M7", 172.800, 232.160],
    ["M7", 212.800, 32.160],
    ["M7", 212.800, 72.160],
    ["M7", 212.800, 112.160],
    ["M7", 212.800, 152.160],
    ["M7", 212.800, 192.160],
    ["M7", 212.800, 232.160],
    ["M7", 252.800, 32.160],
    ["M7", 252.800, 72.160],
    ["M7", 252.800, 112.160],
    ["M7", 252.800, 152.160],
    ["M7", 252.800, 192.160],
    ["M7", 252.800, 232.160],
    ["M7", 292.800, 32.160],
    ["M7", 292.800, 72.160],
    ["M7", 292.800, 112.160],
    ["M7", 292.800, 152.160],
    ["M7", 292.800, 192.160],
    ["M7", 292.800, 232.160],
    ["M7", 332.800, 32.160],
    ["M7", 332.800, 72.160],
    ["M7", 332.800, 112.160],
    ["M7", 332.800, 152.160],
    ["M7", 332.800, 192.160],
    ["M7", 332.800, 232.160],
]
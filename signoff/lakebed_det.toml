# Lakebed-DET sign-off configuration

include = ["signoff/lakebed_det.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_eco.odb"
gds = "build/flow/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains on the placed database"

# Power
[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q", "u_reg_port.u_channel_reset_sync.stage1_q"]
modes = ["func"]
reason = "the channel reset pin enters a synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reset_sync.stage1_q", "u_regs.u_port_reset_sync.stage1_q"]
modes = ["func"]
reason = "the port reset pin enters a synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle", "u_regs.ack_toggle", "u_regs.handshake_reset"]
reason = "request and acknowledge toggles and the handshake reset flag, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_wdata", "u_reg_port.request_address", "u_reg_port.request_write"]
reason = "held from the accepting edge until the acknowledge returns, and read only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held from the acknowledge toggle until the next request, and captured only after the synchronized acknowledge"

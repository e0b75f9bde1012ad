# ============================================================================
# mrt.toml : sign-off configuration of the flat block mrt
# ============================================================================

include = "signoff/mrt.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/mrt/1_synth.v"
odb   = "build/mrt/6_final.odb"
gds   = "build/mrt/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/mrt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrt_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after floorplan"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"

# ---------------------------------------------------------------- ports that the limits leave to the project
# Scan ports in func: chains 0 to 6 keep the shift share of the core period (40%).
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Resets are bounded as crossings; only the driver is set.
[[timing.port]]
name   = ["rst_n", "presetn"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_L"

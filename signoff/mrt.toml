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

# ---------------------------------------------------------------- goals
# One bank with a merge in each round of 64 arrivals, against the 531 M/s of
# the requirement (design review L11). The run checks the bank's op rate itself.
[[goal]]
figure = "bench_one_bank_merges_mfps"
min    = 531.0

# ---------------------------------------------------------------- crossings
# The APB bridge is the only crossing (specification section 8.1). Levels
# pass two flops, and the words beside them are held while their level is
# high and taken only after the synchronized level rises. Synthesis merges
# regs.core_ready_reg into sprayer.feedback_stage.in_ready_reg, which holds the
# same value (init_done one cycle late, since the feedback stage's output is
# never stalled), so core_ready leaves the core from that flop (run R11).
[[crossing]]
scheme = "synchroniser"
from   = ["apb_bridge.request_reg", "regs.acknowledge_reg", "sprayer.feedback_stage.in_ready_reg"]
reason = "request, acknowledge and core_ready levels, two flops in the receiving domain; core_ready is the merged feedback-stage flop"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["core_reset_sync.asserted_meta_reg", "core_reset_sync.asserted_reg"]
reason = "core reset, asynchronous assertion and two-flop release"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["apb_reset_sync.asserted_meta_reg", "apb_reset_sync.asserted_reg"]
reason = "APB reset, asynchronous assertion and two-flop release"

[[crossing]]
scheme = "qualified"
from   = ["apb_bridge.request_write_reg", "apb_bridge.request_write_data[*]_reg", "apb_bridge.request_address[*]_reg"]
to     = ["regs.access_write_reg", "regs.access_write_data[*]_reg", "regs.access_address[*]_reg"]
reason = "request words held by the bridge while the request is high, loaded in clk after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["regs.response_error_reg", "regs.response_data[*]_reg"]
to     = ["apb_bridge.pslverr_reg", "apb_bridge.prdata[*]_reg"]
reason = "response words held by the core while the acknowledge is high, loaded in pclk after the synchronized acknowledge rises"

# ---------------------------------------------------------------- structure
# Inputs that the interface specification leaves unread (section 3.1: entropy
# bits 15:6, the retransmit flag and the reserved bits of rx_desc; section
# 3.4: the reserved bits of fb_data; section 6: paddr bits 1:0).
[[allow]]
what   = "unread_input"
names  = ["rx_desc[33]", "rx_desc[34]", "rx_desc[35]", "rx_desc[36]", "rx_desc[37]", "rx_desc[38]",
            "rx_desc[39]", "rx_desc[40]", "rx_desc[41]", "rx_desc[42]", "rx_desc[60]", "rx_desc[63]",
            "rx_desc[64]", "rx_desc[65]", "rx_desc[66]", "rx_desc[67]", "rx_desc[68]", "rx_desc[69]",
            "rx_desc[70]", "rx_desc[71]", "rx_desc[72]", "rx_desc[73]", "rx_desc[74]", "rx_desc[75]",
            "rx_desc[76]", "rx_desc[77]", "rx_desc[78]", "rx_desc[79]", "rx_desc[80]", "rx_desc[81]",
            "rx_desc[82]", "rx_desc[83]", "rx_desc[84]", "rx_desc[85]", "rx_desc[86]", "rx_desc[87]",
            "rx_desc[88]", "rx_desc[89]", "rx_desc[90]", "rx_desc[91]", "rx_desc[92]", "rx_desc[93]",
            "rx_desc[94]", "rx_desc[95]", "fb_data[9]", "fb_data[10]", "fb_data[11]", "fb_data[12]",
            "fb_data[13]", "fb_data[14]", "fb_data[15]", "fb_data[16]", "fb_data[17]", "fb_data[18]",
            "fb_data[19]", "fb_data[20]", "fb_data[21]", "fb_data[22]", "fb_data[23]", "fb_data[24]",
            "fb_data[25]", "fb_data[26]", "fb_data[27]", "fb_data[28]", "fb_data[29]", "fb_data[30]",
            "fb_data[31]", "paddr[0]", "paddr[1]"]
reason = "fields that the interface specification defines as ignored"

# Sequences stop at 32,766 (out_of_range from 32,767 on), so the window base
# and the cumulative field never reach bit 15.
[[allow]]
what   = "constant_output"
names  = ["ack_event[79]"]
reason = "bit 15 of the cumulative sequence, always 0 because sequences stay below 32,767"

# ============================================================================
# femc_port.toml : sign-off configuration of the port unit
# ============================================================================
include = "signoff/femc_port.limits.toml"
design  = "designs/femc_port.json"

[files]
synth = "build/femc_port/synth/synth.v"
def   = "build/femc_port/final/final.def"
gds   = "build/femc_port/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/femc_port.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/femc_port.sdc"]
vars = { MODE = "shift" }

# Register files of the banks, which the port unit's bench also runs
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Port budgets, derived from the top's in the constraints chapter, section 3.2
[[timing.port]]
name      = ["bank*", "ev_ecc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["net_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.200]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]
optional  = true

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["net_req0_flit[124]", "net_req0_flit[125]", "net_req0_flit[126]", "net_req0_flit[127]",
          "net_req1_flit[124]", "net_req1_flit[125]", "net_req1_flit[126]", "net_req1_flit[127]",
          "net_req2_flit[124]", "net_req2_flit[125]", "net_req2_flit[126]", "net_req2_flit[127]",
          "net_req3_flit[124]", "net_req3_flit[125]", "net_req3_flit[126]", "net_req3_flit[127]"]
reason = "request flit bits 127:124 are reserved and ignored (interface chapter, request flit format)"

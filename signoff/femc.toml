# ============================================================================
# femc.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/femc.limits.toml"
design  = "design.json"

[files]
synth = "build/femc/synth/synth.v"
def   = "build/femc/final/final.def"
gds   = "build/femc/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/femc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/femc.sdc"]
vars = { MODE = "shift" }

# Partitions
[[macro]]
name = "femc_bank"
lef  = "build/femc_bank/views/femc_bank.lef"
gds  = "build/femc_bank/final/final.gds"
lib  = { slow = "build/femc_bank/views/femc_bank_SS.lib", typical = "build/femc_bank/views/femc_bank_TT.lib", fast = "build/femc_bank/views/femc_bank_FF.lib" }

[[macro]]
name = "femc_port"
lef  = "build/femc_port/views/femc_port.lef"
gds  = "build/femc_port/final/final.gds"
lib  = { slow = "build/femc_port/views/femc_port_SS.lib", typical = "build/femc_port/views/femc_port_TT.lib", fast = "build/femc_port/views/femc_port_FF.lib" }

# Register files inside the banks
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

# Coverage
[[coverage.exclude]]
module = "femc_bridge_core"
text   = ["if (word == WORD_CTRL) begin"]
reason = "the fabric side sends a write across the bridge only for CTRL and holds the word and the write flag together, so a core-side write always names CTRL"

# ============================================================================
# femc_bank_replay.toml : sign-off of the replay-priority bank slice
# ============================================================================
include = "signoff/femc_bank.limits.toml"
design  = "designs/femc_bank_replay.json"

[files]
synth = "build/eco/femc_bank/synth/synth.v"
def   = "build/eco/femc_bank/final/final.def"
gds   = "build/eco/femc_bank/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/femc_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/femc_bank.sdc"]
vars = { MODE = "shift" }

# Register files
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/source/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/source/rtl/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Frozen against the base revision's routed slice
[frozen]
start  = "build/femc_bank/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Spare flops renamed to the loss counter and the tracker flag, at their
    # places and clock leaves
    "eco_spare_SDFHx1_ASAP7_75t_R_0",
    "eco_spare_SDFHx1_ASAP7_75t_R_1",
    "eco_spare_SDFHx1_ASAP7_75t_R_2",
    "eco_spare_SDFHx1_ASAP7_75t_R_3",
    "u_entry.replay_losses[0]$_DFFE_PP_",
    "u_entry.replay_losses[1]$_DFFE_PP_",
    "u_entry.replay_losses[2]$_DFFE_PP_",
    "u_entry.tracker_free_q$_DFF_P_",
    # The inverter on the input buffer's empty detect, whose place the
    # input hold takes
    "u_entry._2301_",
    # Tie cells of their D inputs
    "eco_spare_SDFHx1_ASAP7_75t_R_0_13986",
    "eco_spare_SDFHx1_ASAP7_75t_R_1_13984",
    "eco_spare_SDFHx1_ASAP7_75t_R_2_13985",
    "eco_spare_SDFHx1_ASAP7_75t_R_3_13987",
]
reason = "Four spare flops of the ECO cluster become the loss counter's flops and the tracker flag's flop under the names of the new synthesis, on the clock leaf and scan stage that they had, so the base names leave the placement and the clock tree and the new names join the tree. Their tie cells go with their D inputs, and the inverter that made input_valid gives way to the input hold, which drives its net."

# Port budgets, derived from the top's in the constraints chapter, section 3.2
[[timing.port]]
name      = ["req_*", "rsp_*", "ev_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["dram_*"]
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.460]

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

# Raw wake to replay in the barrier hot-spot run, every cycle from the flip
# to the waiter's entry into the pipeline
[[goal]]
figure = "bench_wake_to_replay_raw_cycles"
max    = 7

# Cells that the ECO adds or moves in the slice
[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 300

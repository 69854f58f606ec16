# ============================================================================
# femc_replay.toml : sign-off of the replay-priority top level
# ============================================================================
include = "signoff/femc.limits.toml"
design  = "designs/femc_replay.json"

# The top's own RTL is unchanged and its synthesis keeps the partitions as
# black boxes, so the base revision's netlist serves.
[files]
synth = "build/femc/synth/synth.v"
def   = "build/eco/femc/final/final.def"
gds   = "build/eco/femc/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/femc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/femc.sdc"]
vars = { MODE = "shift" }

# Partitions: the revised slice, and the port unit as in the base revision
[[macro]]
name   = "femc_bank"
lef    = "build/eco/femc_bank/views/femc_bank.lef"
gds    = "build/eco/femc_bank/final/final.gds"
lib    = { slow = "build/eco/femc_bank/views/femc_bank_SS.lib", typical = "build/eco/femc_bank/views/femc_bank_TT.lib", fast = "build/eco/femc_bank/views/femc_bank_FF.lib" }
report = "build/signoff/femc_bank_replay/report.json"

[[macro]]
name = "femc_port"
lef  = "build/femc_port/views/femc_port.lef"
gds  = "build/femc_port/final/final.gds"
lib  = { slow = "build/femc_port/views/femc_port_SS.lib", typical = "build/femc_port/views/femc_port_TT.lib", fast = "build/femc_port/views/femc_port_FF.lib" }

# Register files inside the banks
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/source/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/source/rtl/models/fakeregfile_64x64.sv"]

# Frozen against the base revision's routed top. The revised top's DEF is the
# base top's byte for byte, and the check refuses a start equal to the final
# layout, so it starts from the base netlist. make eco-check-top compares the
# two DEFs, which covers placement, pins, outline and wiring.
[frozen]
start  = "build/femc/final/final.v"
keep   = ["ports", "netlist", "clock_tree"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Fabric reset run, outside the design's twelve runs
[[extra_bench]]
top      = "femc_tb"
files    = ["build/eco/source/tb/femc_tb_pkg.sv", "build/eco/source/tb/femc_tb_router.sv",
            "build/eco/source/tb/femc_tb_dram.sv", "build/eco/source/tb/femc_tb_ahb.sv",
            "build/eco/source/tb/femc_tb.sv"]
inc      = ["build/eco/source/tb"]
plusargs = ["+test=fabric_reset"]

# Coverage
[[coverage.exclude]]
module = "femc_bridge_core"
text   = ["if (word == WORD_CTRL) begin"]
reason = "the fabric side sends a write across the bridge only for CTRL, and loads the word and the write flag together with the request and holds both, through a fabric reset too, until its next request, so a core-side write always names CTRL"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
          "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
          "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
          "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are decoded from ahb_haddr[11:2]; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; CTRL, the only writable register, has bits 2:0 (interface chapter, register block)"

# Clock-domain crossings (the bridge of the register block and the resets)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.bridge_request", "u_bridge_core.bridge_acknowledge"]
reason = "request and acknowledge of the register bridge, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset_sync.stage1"]
reason = "asynchronous fabric reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_bridge_core.core_ready"]
reason = "the core side's ready flag, low while the core domain is in reset, reaches the fabric side only through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.bridge_write_data", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_word"]
to     = ["u_bridge_core.write_data", "u_bridge_core.write", "u_bridge_core.word"]
reason = "loaded with the request's rise and not reset, so held through a fabric reset until the next request and stable while the request is high in either core synchronizer flop (assertion request_payload_held); the core side takes them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.bridge_read_data"]
to     = ["u_ahb_slave.ahb_hrdata"]
reason = "loaded with the acknowledge's rise and not reset, so held through a core reset until the core side executes the next request and stable while the acknowledge is high in either fabric synchronizer flop (assertion read_data_held); the fabric side takes it only under the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_bank*.scan_in", "u_port.scan_in"]
modes  = ["func"]
reason = "scan data into the partitions' chains; in func scan_en is 0 and the partitions' scan multiplexers ignore it, and in shift it is timed at the shift period"

# Raw wake to replay in the barrier hot-spot run, every cycle from the flip
# to the waiter's entry into the pipeline
[[goal]]
figure = "bench_wake_to_replay_raw_cycles"
max    = 7

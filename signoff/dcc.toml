# ----------------------------------------------------------------------
# dcc.toml
# Sign-off configuration of the DRAM-cache controller
# ----------------------------------------------------------------------

include = "signoff/dcc.limits.toml"
design  = "design.json"

# The constraint audit of each mode ran past its one-hour time-out on the
# routed design, so every time-out is tripled
patience = 3

[files]
synth = "build/synth/dcc.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]",
    "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]",
    "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
    "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
    "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
    "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "host_req_last", "host_req_addr[0]",
    "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]",
]
reason = "registers are word aligned and written whole, only CTRL and SNAP bits 1:0 are writable, htrans[0] only tells SEQ from NONSEQ, a line request ignores the byte offset, and the block counts the beats of a write instead of reading last"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_q", "u_regs.control_q", "u_regs.request_q"]
reason = "snapshot request and acknowledge of the four-phase handshake, and the CTRL bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_regs.u_core_reset_catch.stage1_q", "u_regs.u_core_reset_catch.stage2_q"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through two-stage synchronizers in clk_core and in hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.counter_held_q", "u_regs.log_held_q"]
to     = ["u_regs.snapshot_counter_q", "u_regs.snapshot_log_q"]
reason = "the snapshot is held in clk_core from the acknowledge until the request falls, and hclk loads it when the synchronized acknowledge rises. A clk_core reset pulse that ends before hclk has seen it, just after the acknowledge has reached hclk, breaks this in releases 1.1 and 1.2, and release 1.3 repairs it."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot_clear_q"]
to     = ["u_regs.counter_q", "u_regs.log_q"]
reason = "the clear bit is held in hclk with the request, and clk_core acts on it only when the synchronized request rises. A clk_core reset pulse that ends before hclk has seen it, just after the acknowledge has reached hclk, breaks this in releases 1.1 and 1.2, and release 1.3 repairs it."

# ----------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------

# The workload run again with an assertion on the MSHR unit's clock
# gate, which no port shows. It reaches inside the design, so it runs on
# the RTL alone and counts for coverage and mutants only.
[[extra_bench]]
top       = "dcc_mshr_gate_tb"
files     = [
    "rtl/macros/fakeram7_64x256.sv", "rtl/macros/fakeram7_128x64.sv", "rtl/macros/fakeram_256x64.sv",
    "tb/dcc_tb_pkg.sv", "tb/dcc_ref_model.sv", "tb/dcc_tb_host.sv", "tb/dcc_tb_dram.sv",
    "tb/dcc_tb_media.sv", "tb/dcc_tb_ahb.sv", "tb/dcc_tb.sv", "tb/dcc_gate_check_pkg.sv",
    "tb/dcc_mshr_gate_check.sv",
    "tb/dcc_mshr_gate_tb.sv",
]
plusargs  = ["+test=workload"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"

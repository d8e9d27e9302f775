# ==============================================================
#  l2c_slice.toml  Sign-off configuration of the L2C slice
# ==============================================================

include = "signoff/l2c_slice.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/l2c_slice/base/1_2_yosys.v"
# The layout after the repair and trim stages on the finished layout
# (flow/eco.mk, flow/trim.mk)
odb   = "build/orfs/results/asap7/l2c_slice/trim/6_final.odb"
gds   = "build/orfs/results/asap7/l2c_slice/trim/6_final.gds"

# --------------------------------------------------------------
#  Macros
# --------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# --------------------------------------------------------------
#  Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l2c_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2c_slice_shift.sdc"]

# --------------------------------------------------------------
#  Clock-domain crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "Both resets are asynchronous inputs. Each reaches only the asynchronous clear of the first flop of a reset synchroniser, whose output changes at edges of its own clock."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_regs.request", "u_ring.u_ring_reset.rst_n"]
reason = "The ring request toggle and the synchronised ring reset enter clk through the two-flop synchroniser of the ring crossing."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_cross.acknowledge", "u_ring.u_cross.loaded", "u_ring.u_cross.done", "u_reset_sync.rst_n"]
reason = "The acknowledge, loaded and injection-done toggles and the synchronised clk reset enter ring_clk through the two-flop synchroniser of the ring registers."

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_regs.request_read", "u_ring.u_regs.request_load", "u_ring.u_regs.request_arm",
          "u_ring.u_link.command_address", "u_ring.u_link.command_data",
          "u_ring.u_regs.scrub_enable", "u_ring.u_regs.correction_threshold", "u_ring.u_regs.inject_armed",
          "u_ring.u_regs.inject_target", "u_ring.u_regs.inject_two_bits", "u_ring.u_regs.inject_bit_first",
          "u_ring.u_regs.inject_bit_second", "u_ring.u_regs.inject_address"]
reason = "The ring holds a request's kind, address, data and the settings unchanged until it sees the acknowledge, and clk takes them only while the synchronised request differs from its acknowledge."

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_cross.result_refused", "u_ring.u_cross.result_data"]
reason = "The clk domain holds a read result from its acknowledge until the next request, and the ring takes it only once the synchronised acknowledge equals its request."

# --------------------------------------------------------------
#  Inserted logic and structure
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flip-flops and the eight chains are added in the flow after synthesis. In operation scan_en is 0, and the chains are then invisible to the function."

[[allow]]
what   = "constant_output"
names  = ["mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_addr[3]", "mem_req_addr[4]", "mem_req_addr[5]"]
reason = "A memory request carries a line address, so its six offset bits are always 0."

[[allow]]
what   = "unread_input"
names  = ["p0_req_addr[0]", "p0_req_addr[1]", "p0_req_addr[2]", "p0_req_addr[3]",
          "p1_req_addr[0]", "p1_req_addr[1]", "p1_req_addr[2]", "p1_req_addr[3]"]
reason = "A core request is one 16-byte beat, so the byte offset in address bits 3 to 0 is not read."

# --------------------------------------------------------------
#  Power and drop
# --------------------------------------------------------------

# The workload run of the testbench, at the signed-off period, gives the
# activity. The grid is fed at the chip's bumps only, not over every M9
# pin, since a feed along every strap would hide the drop.
[power]
workload = "test=workload"

# Source points of the bumps, written by scripts/bump_sources.py
# from flow/config.mk and flow/pdn.tcl. Each line is one strap under one pad.
[power.sources]
VDD = [
    ["M9", 12.636, 10.800], ["M9", 12.636, 14.800], ["M9", 12.636, 18.800], ["M9", 12.636, 22.800], ["M9", 12.636, 26.800],
    ["M9", 18.036, 10.800], ["M9", 18.036, 14.800], ["M9", 18.036, 18.800], ["M9", 18.036, 22.800], ["M9", 18.036, 26.800],
    ["M9", 23.436, 10.800], ["M9", 23.436, 14.800], ["M9", 23.436, 18.800], ["M9", 23.436, 22.800], ["M9", 23.436, 26.800],
    ["M9", 12.636, 60.800], ["M9", 12.636, 64.800], ["M9", 12.636, 68.800], ["M9", 12.636, 72.800], ["M9", 12.636, 76.800],
    ["M9", 18.036, 60.800], ["M9", 18.036, 64.800], ["M9", 18.036, 68.800], ["M9", 18.036, 72.800], ["M9", 18.036, 76.800],
    ["M9", 23.436, 60.800], ["M9", 23.436, 64.800], ["M9", 23.436, 68.800], ["M9", 23.436, 72.800], ["M9", 23.436, 76.800],
    ["M9", 12.636, 110.800], ["M9", 12.636, 114.800], ["M9", 12.636, 118.800], ["M9", 12.636, 122.800], ["M9", 12.636, 126.800],
    ["M9", 18.036, 110.800], ["M9", 18.036, 114.800], ["M9", 18.036, 118.800], ["M9", 18.036, 122.800], ["M9", 18.036, 126.800],
    ["M9", 23.436, 110.800], ["M9", 23.436, 114.800], ["M9", 23.436, 118.800], ["M9", 23.436, 122.800], ["M9", 23.436, 126.800],
    ["M9", 12.636, 160.800], ["M9", 12.636, 164.800], ["M9", 12.636, 168.800], ["M9", 12.636, 172.800], ["M9", 12.636, 176.800],
    ["M9", 18.036, 160.800], ["M9", 18.036, 164.800], ["M9", 18.036, 168.800], ["M9", 18.036, 172.800], ["M9", 18.036, 176.800],
    ["M9", 23.436, 160.800], ["M9", 23.436, 164.800], ["M9", 23.436, 168.800], ["M9", 23.436, 172.800], ["M9", 23.436, 176.800],
    ["M9", 12.636, 210.800], ["M9", 12.636, 214.800], ["M9", 12.636, 218.800], ["M9", 12.636, 222.800], ["M9", 12.636, 226.800],
    ["M9", 18.036, 210.800], ["M9", 18.036, 214.800], ["M9", 18.036, 218.800], ["M9", 18.036, 222.800], ["M9", 18.036, 226.800],
    ["M9", 23.436, 210.800], ["M9", 23.436, 214.800], ["M9", 23.436, 218.800], ["M9", 23.436, 222.800], ["M9", 23.436, 226.800],
    ["M9", 61.236, 10.800], ["M9", 61.236, 14.800], ["M9", 61.236, 18.800], ["M9", 61.236, 22.800], ["M9", 61.236, 26.800],
    ["M9", 66.636, 10.800], ["M9", 66.636, 14.800], ["M9", 66.636, 18.800], ["M9", 66.636, 22.800], ["M9", 66.636, 26.800],
    ["M9", 72.036, 10.800], ["M9", 72.036, 14.800], ["M9", 72.036, 18.800], ["M9", 72.036, 22.800], ["M9", 72.036, 26.800],
    ["M9", 61.236, 60.800], ["M9", 61.236, 64.800], ["M9", 61.236, 68.800], ["M9", 61.236, 72.800], ["M9", 61.236, 76.800],
    ["M9", 66.636, 60.800], ["M9", 66.636, 64.800], ["M9", 66.636, 68.800], ["M9", 66.636, 72.800], ["M9", 66.636, 76.800],
    ["M9", 72.036, 60.800], ["M9", 72.036, 64.800], ["M9", 72.036, 68.800], ["M9", 72.036, 72.800], ["M9", 72.036, 76.800],
    ["M9", 61.236, 110.800], ["M9", 61.236, 114.800], ["M9", 61.236, 118.800], ["M9", 61.236, 122.800], ["M9", 61.236, 126.800],
    ["M9", 66.636, 110.800], ["M9", 66.636, 114.800], ["M9", 66.636, 118.800], ["M9", 66.636, 122.800], ["M9", 66.636, 126.800],
    ["M9", 72.036, 110.800], ["M9", 72.036, 114.800], ["M9", 72.036, 118.800], ["M9", 72.036, 122.800], ["M9", 72.036, 126.800],
    ["M9", 61.236, 160.800], ["M9", 61.236, 164.800], ["M9", 61.236, 168.800], ["M9", 61.236, 172.800], ["M9", 61.236, 176.800],
    ["M9", 66.636, 160.800], ["M9", 66.636, 164.800], ["M9", 66.636, 168.800], ["M9", 66.636, 172.800], ["M9", 66.636, 176.800],
    ["M9", 72.036, 160.800], ["M9", 72.036, 164.800], ["M9", 72.036, 168.800], ["M9", 72.036, 172.800], ["M9", 72.036, 176.800],
    ["M9", 61.236, 210.800], ["M9", 61.236, 214.800], ["M9", 61.236, 218.800], ["M9", 61.236, 222.800], ["M9", 61.236, 226.800],
    ["M9", 66.636, 210.800], ["M9", 66.636, 214.800], ["M9", 66.636, 218.800], ["M9", 66.636, 222.800], ["M9", 66.636, 226.800],
    ["M9", 72.036, 210.800], ["M9", 72.036, 214.800], ["M9", 72.036, 218.800], ["M9", 72.036, 222.800], ["M9", 72.036, 226.800],
    ["M9", 109.836, 10.800], ["M9", 109.836, 14.800], ["M9", 109.836, 18.800], ["M9", 109.836, 22.800], ["M9", 109.836, 26.800],
    ["M9", 115.236, 10.800], ["M9", 115.236, 14.800], ["M9", 115.236, 18.800], ["M9", 115.236, 22.800], ["M9", 115.236, 26.800],
    ["M9", 120.636, 10.800], ["M9", 120.636, 14.800], ["M9", 120.636, 18.800], ["M9", 120.636, 22.800], ["M9", 120.636, 26.800],
    ["M9", 109.836, 60.800], ["M9", 109.836, 64.800], ["M9", 109.836, 68.800], ["M9", 109.836, 72.800], ["M9", 109.836, 76.800],
    ["M9", 115.236, 60.800], ["M9", 115.236, 64.800], ["M9", 115.236, 68.800], ["M9", 115.236, 72.800], ["M9", 115.236, 76.800],
    ["M9", 120.636, 60.800], ["M9", 120.636, 64.800], ["M9", 120.636, 68.800], ["M9", 120.636, 72.800], ["M9", 120.636, 76.800],
    ["M9", 109.836, 110.800], ["M9", 109.836, 114.800], ["M9", 109.836, 118.800], ["M9", 109.836, 122.800], ["M9", 109.836, 126.800],
    ["M9", 115.236, 110.800], ["M9", 115.236, 114.800], ["M9", 115.236, 118.800], ["M9", 115.236, 122.800], ["M9", 115.236, 126.800],
    ["M9", 120.636, 110.800], ["M9", 120.636, 114.800], ["M9", 120.636, 118.800], ["M9", 120.636, 122.800], ["M9", 120.636, 126.800],
    ["M9", 109.836, 160.800], ["M9", 109.836, 164.800], ["M9", 109.836, 168.800], ["M9", 109.836, 172.800], ["M9", 109.836, 176.800],
    ["M9", 115.236, 160.800], ["M9", 115.236, 164.800], ["M9", 115.236, 168.800], ["M9", 115.236, 172.800], ["M9", 115.236, 176.800],
    ["M9", 120.636, 160.800], ["M9", 120.636, 164.800], ["M9", 120.636, 168.800], ["M9", 120.636, 172.800], ["M9", 120.636, 176.800],
    ["M9", 109.836, 210.800], ["M9", 109.836, 214.800], ["M9", 109.836, 218.800], ["M9", 109.836, 222.800], ["M9", 109.836, 226.800],
    ["M9", 115.236, 210.800], ["M9", 115.236, 214.800], ["M9", 115.236, 218.800], ["M9", 115.236, 222.800], ["M9", 115.236, 226.800],
    ["M9", 120.636, 210.800], ["M9", 120.636, 214.800], ["M9", 120.636, 218.800], ["M9", 120.636, 222.800], ["M9", 120.636, 226.800],
    ["M9", 163.836, 10.800], ["M9", 163.836, 14.800], ["M9", 163.836, 18.800], ["M9", 163.836, 22.800], ["M9", 163.836, 26.800],
    ["M9", 169.236, 10.800], ["M9", 169.236, 14.800], ["M9", 169.236, 18.800], ["M9", 169.236, 22.800], ["M9", 169.236, 26.800],
    ["M9", 163.836, 60.800], ["M9", 163.836, 64.800], ["M9", 163.836, 68.800], ["M9", 163.836, 72.800], ["M9", 163.836, 76.800],
    ["M9", 169.236, 60.800], ["M9", 169.236, 64.800], ["M9", 169.236, 68.800], ["M9", 169.236, 72.800], ["M9", 169.236, 76.800],
    ["M9", 163.836, 110.800], ["M9", 163.836, 114.800], ["M9", 163.836, 118.800], ["M9", 163.836, 122.800], ["M9", 163.836, 126.800],
    ["M9", 169.236, 110.800], ["M9", 169.236, 114.800], ["M9", 169.236, 118.800], ["M9", 169.236, 122.800], ["M9", 169.236, 126.800],
    ["M9", 163.836, 160.800], ["M9", 163.836, 164.800], ["M9", 163.836, 168.800], ["M9", 163.836, 172.800], ["M9", 163.836, 176.800],
    ["M9", 169.236, 160.800], ["M9", 169.236, 164.800], ["M9", 169.236, 168.800], ["M9", 169.236, 172.800], ["M9", 169.236, 176.800],
    ["M9", 163.836, 210.800], ["M9", 163.836, 214.800], ["M9", 163.836, 218.800], ["M9", 163.836, 222.800], ["M9", 163.836, 226.800],
    ["M9", 169.236, 210.800], ["M9", 169.236, 214.800], ["M9", 169.236, 218.800], ["M9", 169.236, 222.800], ["M9", 169.236, 226.800],
    ["M9", 212.436, 10.800], ["M9", 212.436, 14.800], ["M9", 212.436, 18.800], ["M9", 212.436, 22.800], ["M9", 212.436, 26.800],
    ["M9", 217.836, 10.800], ["M9", 217.836, 14.800], ["M9", 217.836, 18.800], ["M9", 217.836, 22.800], ["M9", 217.836, 26.800],
    ["M9", 223.236, 10.800], ["M9", 223.236, 14.800], ["M9", 223.236, 18.800], ["M9", 223.236, 22.800], ["M9", 223.236, 26.800],
    ["M9", 212.436, 60.800], ["M9", 212.436, 64.800], ["M9", 212.436, 68.800], ["M9", 212.436, 72.800], ["M9", 212.436, 76.800],
    ["M9", 217.836, 60.800], ["M9", 217.836, 64.800], ["M9", 217.836, 68.800], ["M9", 217.836, 72.800], ["M9", 217.836, 76.800],
    ["M9", 223.236, 60.800], ["M9", 223.236, 64.800], ["M9", 223.236, 68.800], ["M9", 223.236, 72.800], ["M9", 223.236, 76.800],
    ["M9", 212.436, 110.800], ["M9", 212.436, 114.800], ["M9", 212.436, 118.800], ["M9", 212.436, 122.800], ["M9", 212.436, 126.800],
    ["M9", 217.836, 110.800], ["M9", 217.836, 114.800], ["M9", 217.836, 118.800], ["M9", 217.836, 122.800], ["M9", 217.836, 126.800],
    ["M9", 223.236, 110.800], ["M9", 223.236, 114.800], ["M9", 223.236, 118.800], ["M9", 223.236, 122.800], ["M9", 223.236, 126.800],
    ["M9", 212.436, 160.800], ["M9", 212.436, 164.800], ["M9", 212.436, 168.800], ["M9", 212.436, 172.800], ["M9", 212.436, 176.800],
    ["M9", 217.836, 160.800], ["M9", 217.836, 164.800], ["M9", 217.836, 168.800], ["M9", 217.836, 172.800], ["M9", 217.836, 176.800],
    ["M9", 223.236, 160.800], ["M9", 223.236, 164.800], ["M9", 223.236, 168.800], ["M9", 223.236, 172.800], ["M9", 223.236, 176.800],
    ["M9", 212.436, 210.800], ["M9", 212.436, 214.800], ["M9", 212.436, 218.800], ["M9", 212.436, 222.800], ["M9", 212.436, 226.800],
    ["M9", 217.836, 210.800], ["M9", 217.836, 214.800], ["M9", 217.836, 218.800], ["M9", 217.836, 222.800], ["M9", 217.836, 226.800],
    ["M9", 223.236, 210.800], ["M9", 223.236, 214.800], ["M9", 223.236, 218.800], ["M9", 223.236, 222.800], ["M9", 223.236, 226.800],
    ["M9", 261.036, 10.800], ["M9", 261.036, 14.800], ["M9", 261.036, 18.800], ["M9", 261.036, 22.800], ["M9", 261.036, 26.800],
    ["M9", 266.436, 10.800], ["M9", 266.436, 14.800], ["M9", 266.436, 18.800], ["M9", 266.436, 22.800], ["M9", 266.436, 26.800],
    ["M9", 271.836, 10.800], ["M9", 271.836, 14.800], ["M9", 271.836, 18.800], ["M9", 271.836, 22.800], ["M9", 271.836, 26.800],
    ["M9", 261.036, 60.800], ["M9", 261.036, 64.800], ["M9", 261.036, 68.800], ["M9", 261.036, 72.800], ["M9", 261.036, 76.800],
    ["M9", 266.436, 60.800], ["M9", 266.436, 64.800], ["M9", 266.436, 68.800], ["M9", 266.436, 72.800], ["M9", 266.436, 76.800],
    ["M9", 271.836, 60.800], ["M9", 271.836, 64.800], ["M9", 271.836, 68.800], ["M9", 271.836, 72.800], ["M9", 271.836, 76.800],
    ["M9", 261.036, 110.800], ["M9", 261.036, 114.800], ["M9", 261.036, 118.800], ["M9", 261.036, 122.800], ["M9", 261.036, 126.800],
    ["M9", 266.436, 110.800], ["M9", 266.436, 114.800], ["M9", 266.436, 118.800], ["M9", 266.436, 122.800], ["M9", 266.436, 126.800],
    ["M9", 271.836, 110.800], ["M9", 271.836, 114.800], ["M9", 271.836, 118.800], ["M9", 271.836, 122.800], ["M9", 271.836, 126.800],
    ["M9", 261.036, 160.800], ["M9", 261.036, 164.800], ["M9", 261.036, 168.800], ["M9", 261.036, 172.800], ["M9", 261.036, 176.800],
    ["M9", 266.436, 160.800], ["M9", 266.436, 164.800], ["M9", 266.436, 168.800], ["M9", 266.436, 172.800], ["M9", 266.436, 176.800],
    ["M9", 271.836, 160.800], ["M9", 271.836, 164.800], ["M9", 271.836, 168.800], ["M9", 271.836, 172.800], ["M9", 271.836, 176.800],
    ["M9", 261.036, 210.800], ["M9", 261.036, 214.800], ["M9", 261.036, 218.800], ["M9", 261.036, 222.800], ["M9", 261.036, 226.800],
    ["M9", 266.436, 210.800], ["M9", 266.436, 214.800], ["M9", 266.436, 218.800], ["M9", 266.436, 222.800], ["M9", 266.436, 226.800],
    ["M9", 271.836, 210.800], ["M9", 271.836, 214.800], ["M9", 271.836, 218.800], ["M9", 271.836, 222.800], ["M9", 271.836, 226.800],
]
VSS = [
    ["M9", 36.936, 35.800], ["M9", 36.936, 39.800], ["M9", 36.936, 43.800], ["M9", 36.936, 47.800], ["M9", 36.936, 51.800],
    ["M9", 42.336, 35.800], ["M9", 42.336, 39.800], ["M9", 42.336, 43.800], ["M9", 42.336, 47.800], ["M9", 42.336, 51.800],
    ["M9", 47.736, 35.800], ["M9", 47.736, 39.800], ["M9", 47.736, 43.800], ["M9", 47.736, 47.800], ["M9", 47.736, 51.800],
    ["M9", 36.936, 85.800], ["M9", 36.936, 89.800], ["M9", 36.936, 93.800], ["M9", 36.936, 97.800], ["M9", 36.936, 101.800],
    ["M9", 42.336, 85.800], ["M9", 42.336, 89.800], ["M9", 42.336, 93.800], ["M9", 42.336, 97.800], ["M9", 42.336, 101.800],
    ["M9", 47.736, 85.800], ["M9", 47.736, 89.800], ["M9", 47.736, 93.800], ["M9", 47.736, 97.800], ["M9", 47.736, 101.800],
    ["M9", 36.936, 135.800], ["M9", 36.936, 139.800], ["M9", 36.936, 143.800], ["M9", 36.936, 147.800], ["M9", 36.936, 151.800],
    ["M9", 42.336, 135.800], ["M9", 42.336, 139.800], ["M9", 42.336, 143.800], ["M9", 42.336, 147.800], ["M9", 42.336, 151.800],
    ["M9", 47.736, 135.800], ["M9", 47.736, 139.800], ["M9", 47.736, 143.800], ["M9", 47.736, 147.800], ["M9", 47.736, 151.800],
    ["M9", 36.936, 185.800], ["M9", 36.936, 189.800], ["M9", 36.936, 193.800], ["M9", 36.936, 197.800], ["M9", 36.936, 201.800],
    ["M9", 42.336, 185.800], ["M9", 42.336, 189.800], ["M9", 42.336, 193.800], ["M9", 42.336, 197.800], ["M9", 42.336, 201.800],
    ["M9", 47.736, 185.800], ["M9", 47.736, 189.800], ["M9", 47.736, 193.800], ["M9", 47.736, 197.800], ["M9", 47.736, 201.800],
    ["M9", 85.536, 35.800], ["M9", 85.536, 39.800], ["M9", 85.536, 43.800], ["M9", 85.536, 47.800], ["M9", 85.536, 51.800],
    ["M9", 90.936, 35.800], ["M9", 90.936, 39.800], ["M9", 90.936, 43.800], ["M9", 90.936, 47.800], ["M9", 90.936, 51.800],
    ["M9", 96.336, 35.800], ["M9", 96.336, 39.800], ["M9", 96.336, 43.800], ["M9", 96.336, 47.800], ["M9", 96.336, 51.800],
    ["M9", 85.536, 85.800], ["M9", 85.536, 89.800], ["M9", 85.536, 93.800], ["M9", 85.536, 97.800], ["M9", 85.536, 101.800],
    ["M9", 90.936, 85.800], ["M9", 90.936, 89.800], ["M9", 90.936, 93.800], ["M9", 90.936, 97.800], ["M9", 90.936, 101.800],
    ["M9", 96.336, 85.800], ["M9", 96.336, 89.800], ["M9", 96.336, 93.800], ["M9", 96.336, 97.800], ["M9", 96.336, 101.800],
    ["M9", 85.536, 135.800], ["M9", 85.536, 139.800], ["M9", 85.536, 143.800], ["M9", 85.536, 147.800], ["M9", 85.536, 151.800],
    ["M9", 90.936, 135.800], ["M9", 90.936, 139.800], ["M9", 90.936, 143.800], ["M9", 90.936, 147.800], ["M9", 90.936, 151.800],
    ["M9", 96.336, 135.800], ["M9", 96.336, 139.800], ["M9", 96.336, 143.800], ["M9", 96.336, 147.800], ["M9", 96.336, 151.800],
    ["M9", 85.536, 185.800], ["M9", 85.536, 189.800], ["M9", 85.536, 193.800], ["M9", 85.536, 197.800], ["M9", 85.536, 201.800],
    ["M9", 90.936, 185.800], ["M9", 90.936, 189.800], ["M9", 90.936, 193.800], ["M9", 90.936, 197.800], ["M9", 90.936, 201.800],
    ["M9", 96.336, 185.800], ["M9", 96.336, 189.800], ["M9", 96.336, 193.800], ["M9", 96.336, 197.800], ["M9", 96.336, 201.800],
    ["M9", 139.536, 35.800], ["M9", 139.536, 39.800], ["M9", 139.536, 43.800], ["M9", 139.536, 47.800], ["M9", 139.536, 51.800],
    ["M9", 144.936, 35.800], ["M9", 144.936, 39.800], ["M9", 144.936, 43.800], ["M9", 144.936, 47.800], ["M9", 144.936, 51.800],
    ["M9", 139.536, 85.800], ["M9", 139.536, 89.800], ["M9", 139.536, 93.800], ["M9", 139.536, 97.800], ["M9", 139.536, 101.800],
    ["M9", 144.936, 85.800], ["M9", 144.936, 89.800], ["M9", 144.936, 93.800], ["M9", 144.936, 97.800], ["M9", 144.936, 101.800],
    ["M9", 139.536, 135.800], ["M9", 139.536, 139.800], ["M9", 139.536, 143.800], ["M9", 139.536, 147.800], ["M9", 139.536, 151.800],
    ["M9", 144.936, 135.800], ["M9", 144.936, 139.800], ["M9", 144.936, 143.800], ["M9", 144.936, 147.800], ["M9", 144.936, 151.800],
    ["M9", 139.536, 185.800], ["M9", 139.536, 189.800], ["M9", 139.536, 193.800], ["M9", 139.536, 197.800], ["M9", 139.536, 201.800],
    ["M9", 144.936, 185.800], ["M9", 144.936, 189.800], ["M9", 144.936, 193.800], ["M9", 144.936, 197.800], ["M9", 144.936, 201.800],
    ["M9", 188.136, 35.800], ["M9", 188.136, 39.800], ["M9", 188.136, 43.800], ["M9", 188.136, 47.800], ["M9", 188.136, 51.800],
    ["M9", 193.536, 35.800], ["M9", 193.536, 39.800], ["M9", 193.536, 43.800], ["M9", 193.536, 47.800], ["M9", 193.536, 51.800],
    ["M9", 198.936, 35.800], ["M9", 198.936, 39.800], ["M9", 198.936, 43.800], ["M9", 198.936, 47.800], ["M9", 198.936, 51.800],
    ["M9", 188.136, 85.800], ["M9", 188.136, 89.800], ["M9", 188.136, 93.800], ["M9", 188.136, 97.800], ["M9", 188.136, 101.800],
    ["M9", 193.536, 85.800], ["M9", 193.536, 89.800], ["M9", 193.536, 93.800], ["M9", 193.536, 97.800], ["M9", 193.536, 101.800],
    ["M9", 198.936, 85.800], ["M9", 198.936, 89.800], ["M9", 198.936, 93.800], ["M9", 198.936, 97.800], ["M9", 198.936, 101.800],
    ["M9", 188.136, 135.800], ["M9", 188.136, 139.800], ["M9", 188.136, 143.800], ["M9", 188.136, 147.800], ["M9", 188.136, 151.800],
    ["M9", 193.536, 135.800], ["M9", 193.536, 139.800], ["M9", 193.536, 143.800], ["M9", 193.536, 147.800], ["M9", 193.536, 151.800],
    ["M9", 198.936, 135.800], ["M9", 198.936, 139.800], ["M9", 198.936, 143.800], ["M9", 198.936, 147.800], ["M9", 198.936, 151.800],
    ["M9", 188.136, 185.800], ["M9", 188.136, 189.800], ["M9", 188.136, 193.800], ["M9", 188.136, 197.800], ["M9", 188.136, 201.800],
    ["M9", 193.536, 185.800], ["M9", 193.536, 189.800], ["M9", 193.536, 193.800], ["M9", 193.536, 197.800], ["M9", 193.536, 201.800],
    ["M9", 198.936, 185.800], ["M9", 198.936, 189.800], ["M9", 198.936, 193.800], ["M9", 198.936, 197.800], ["M9", 198.936, 201.800],
    ["M9", 236.736, 35.800], ["M9", 236.736, 39.800], ["M9", 236.736, 43.800], ["M9", 236.736, 47.800], ["M9", 236.736, 51.800],
    ["M9", 242.136, 35.800], ["M9", 242.136, 39.800], ["M9", 242.136, 43.800], ["M9", 242.136, 47.800], ["M9", 242.136, 51.800],
    ["M9", 247.536, 35.800], ["M9", 247.536, 39.800], ["M9", 247.536, 43.800], ["M9", 247.536, 47.800], ["M9", 247.536, 51.800],
    ["M9", 236.736, 85.800], ["M9", 236.736, 89.800], ["M9", 236.736, 93.800], ["M9", 236.736, 97.800], ["M9", 236.736, 101.800],
    ["M9", 242.136, 85.800], ["M9", 242.136, 89.800], ["M9", 242.136, 93.800], ["M9", 242.136, 97.800], ["M9", 242.136, 101.800],
    ["M9", 247.536, 85.800], ["M9", 247.536, 89.800], ["M9", 247.536, 93.800], ["M9", 247.536, 97.800], ["M9", 247.536, 101.800],
    ["M9", 236.736, 135.800], ["M9", 236.736, 139.800], ["M9", 236.736, 143.800], ["M9", 236.736, 147.800], ["M9", 236.736, 151.800],
    ["M9", 242.136, 135.800], ["M9", 242.136, 139.800], ["M9", 242.136, 143.800], ["M9", 242.136, 147.800], ["M9", 242.136, 151.800],
    ["M9", 247.536, 135.800], ["M9", 247.536, 139.800], ["M9", 247.536, 143.800], ["M9", 247.536, 147.800], ["M9", 247.536, 151.800],
    ["M9", 236.736, 185.800], ["M9", 236.736, 189.800], ["M9", 236.736, 193.800], ["M9", 236.736, 197.800], ["M9", 236.736, 201.800],
    ["M9", 242.136, 185.800], ["M9", 242.136, 189.800], ["M9", 242.136, 193.800], ["M9", 242.136, 197.800], ["M9", 242.136, 201.800],
    ["M9", 247.536, 185.800], ["M9", 247.536, 189.800], ["M9", 247.536, 193.800], ["M9", 247.536, 197.800], ["M9", 247.536, 201.800],
    ["M9", 285.336, 35.800], ["M9", 285.336, 39.800], ["M9", 285.336, 43.800], ["M9", 285.336, 47.800], ["M9", 285.336, 51.800],
    ["M9", 290.736, 35.800], ["M9", 290.736, 39.800], ["M9", 290.736, 43.800], ["M9", 290.736, 47.800], ["M9", 290.736, 51.800],
    ["M9", 296.136, 35.800], ["M9", 296.136, 39.800], ["M9", 296.136, 43.800], ["M9", 296.136, 47.800], ["M9", 296.136, 51.800],
    ["M9", 285.336, 85.800], ["M9", 285.336, 89.800], ["M9", 285.336, 93.800], ["M9", 285.336, 97.800], ["M9", 285.336, 101.800],
    ["M9", 290.736, 85.800], ["M9", 290.736, 89.800], ["M9", 290.736, 93.800], ["M9", 290.736, 97.800], ["M9", 290.736, 101.800],
    ["M9", 296.136, 85.800], ["M9", 296.136, 89.800], ["M9", 296.136, 93.800], ["M9", 296.136, 97.800], ["M9", 296.136, 101.800],
    ["M9", 285.336, 135.800], ["M9", 285.336, 139.800], ["M9", 285.336, 143.800], ["M9", 285.336, 147.800], ["M9", 285.336, 151.800],
    ["M9", 290.736, 135.800], ["M9", 290.736, 139.800], ["M9", 290.736, 143.800], ["M9", 290.736, 147.800], ["M9", 290.736, 151.800],
    ["M9", 296.136, 135.800], ["M9", 296.136, 139.800], ["M9", 296.136, 143.800], ["M9", 296.136, 147.800], ["M9", 296.136, 151.800],
    ["M9", 285.336, 185.800], ["M9", 285.336, 189.800], ["M9", 285.336, 193.800], ["M9", 285.336, 197.800], ["M9", 285.336, 201.800],
    ["M9", 290.736, 185.800], ["M9", 290.736, 189.800], ["M9", 290.736, 193.800], ["M9", 290.736, 197.800], ["M9", 290.736, 201.800],
    ["M9", 296.136, 185.800], ["M9", 296.136, 189.800], ["M9", 296.136, 193.800], ["M9", 296.136, 197.800], ["M9", 296.136, 201.800],
]

# ==============================================================
#  l2c_slice.toml  Sign-off configuration of the L2C slice
# ==============================================================

include = "signoff/l2c_slice.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/l2c_slice/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/l2c_slice/base/6_final.odb"
gds   = "build/orfs/results/asap7/l2c_slice/base/6_final.gds"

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
reason = "Both resets are asynchronous inputs. Each reaches only the two-flop reset synchronisers, which assert at once and release on their own clock."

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
    ["M9", 7.668, 7.830], ["M9", 7.668, 11.830], ["M9", 7.668, 15.830], ["M9", 7.668, 19.830], ["M9", 7.668, 23.830],
    ["M9", 14.148, 7.830], ["M9", 14.148, 11.830], ["M9", 14.148, 15.830], ["M9", 14.148, 19.830], ["M9", 14.148, 23.830],
    ["M9", 20.628, 7.830], ["M9", 20.628, 11.830], ["M9", 20.628, 15.830], ["M9", 20.628, 19.830], ["M9", 20.628, 23.830],
    ["M9", 7.668, 57.830], ["M9", 7.668, 61.830], ["M9", 7.668, 65.830], ["M9", 7.668, 69.830], ["M9", 7.668, 73.830],
    ["M9", 14.148, 57.830], ["M9", 14.148, 61.830], ["M9", 14.148, 65.830], ["M9", 14.148, 69.830], ["M9", 14.148, 73.830],
    ["M9", 20.628, 57.830], ["M9", 20.628, 61.830], ["M9", 20.628, 65.830], ["M9", 20.628, 69.830], ["M9", 20.628, 73.830],
    ["M9", 7.668, 107.830], ["M9", 7.668, 111.830], ["M9", 7.668, 115.830], ["M9", 7.668, 119.830], ["M9", 7.668, 123.830],
    ["M9", 14.148, 107.830], ["M9", 14.148, 111.830], ["M9", 14.148, 115.830], ["M9", 14.148, 119.830], ["M9", 14.148, 123.830],
    ["M9", 20.628, 107.830], ["M9", 20.628, 111.830], ["M9", 20.628, 115.830], ["M9", 20.628, 119.830], ["M9", 20.628, 123.830],
    ["M9", 7.668, 157.830], ["M9", 7.668, 161.830], ["M9", 7.668, 165.830], ["M9", 7.668, 169.830], ["M9", 7.668, 173.830],
    ["M9", 14.148, 157.830], ["M9", 14.148, 161.830], ["M9", 14.148, 165.830], ["M9", 14.148, 169.830], ["M9", 14.148, 173.830],
    ["M9", 20.628, 157.830], ["M9", 20.628, 161.830], ["M9", 20.628, 165.830], ["M9", 20.628, 169.830], ["M9", 20.628, 173.830],
    ["M9", 7.668, 207.830], ["M9", 7.668, 211.830], ["M9", 7.668, 215.830], ["M9", 7.668, 219.830], ["M9", 7.668, 223.830],
    ["M9", 14.148, 207.830], ["M9", 14.148, 211.830], ["M9", 14.148, 215.830], ["M9", 14.148, 219.830], ["M9", 14.148, 223.830],
    ["M9", 20.628, 207.830], ["M9", 20.628, 211.830], ["M9", 20.628, 215.830], ["M9", 20.628, 219.830], ["M9", 20.628, 223.830],
    ["M9", 59.508, 7.830], ["M9", 59.508, 11.830], ["M9", 59.508, 15.830], ["M9", 59.508, 19.830], ["M9", 59.508, 23.830],
    ["M9", 65.988, 7.830], ["M9", 65.988, 11.830], ["M9", 65.988, 15.830], ["M9", 65.988, 19.830], ["M9", 65.988, 23.830],
    ["M9", 59.508, 57.830], ["M9", 59.508, 61.830], ["M9", 59.508, 65.830], ["M9", 59.508, 69.830], ["M9", 59.508, 73.830],
    ["M9", 65.988, 57.830], ["M9", 65.988, 61.830], ["M9", 65.988, 65.830], ["M9", 65.988, 69.830], ["M9", 65.988, 73.830],
    ["M9", 59.508, 107.830], ["M9", 59.508, 111.830], ["M9", 59.508, 115.830], ["M9", 59.508, 119.830], ["M9", 59.508, 123.830],
    ["M9", 65.988, 107.830], ["M9", 65.988, 111.830], ["M9", 65.988, 115.830], ["M9", 65.988, 119.830], ["M9", 65.988, 123.830],
    ["M9", 59.508, 157.830], ["M9", 59.508, 161.830], ["M9", 59.508, 165.830], ["M9", 59.508, 169.830], ["M9", 59.508, 173.830],
    ["M9", 65.988, 157.830], ["M9", 65.988, 161.830], ["M9", 65.988, 165.830], ["M9", 65.988, 169.830], ["M9", 65.988, 173.830],
    ["M9", 59.508, 207.830], ["M9", 59.508, 211.830], ["M9", 59.508, 215.830], ["M9", 59.508, 219.830], ["M9", 59.508, 223.830],
    ["M9", 65.988, 207.830], ["M9", 65.988, 211.830], ["M9", 65.988, 215.830], ["M9", 65.988, 219.830], ["M9", 65.988, 223.830],
    ["M9", 111.348, 7.830], ["M9", 111.348, 11.830], ["M9", 111.348, 15.830], ["M9", 111.348, 19.830], ["M9", 111.348, 23.830],
    ["M9", 117.828, 7.830], ["M9", 117.828, 11.830], ["M9", 117.828, 15.830], ["M9", 117.828, 19.830], ["M9", 117.828, 23.830],
    ["M9", 111.348, 57.830], ["M9", 111.348, 61.830], ["M9", 111.348, 65.830], ["M9", 111.348, 69.830], ["M9", 111.348, 73.830],
    ["M9", 117.828, 57.830], ["M9", 117.828, 61.830], ["M9", 117.828, 65.830], ["M9", 117.828, 69.830], ["M9", 117.828, 73.830],
    ["M9", 111.348, 107.830], ["M9", 111.348, 111.830], ["M9", 111.348, 115.830], ["M9", 111.348, 119.830], ["M9", 111.348, 123.830],
    ["M9", 117.828, 107.830], ["M9", 117.828, 111.830], ["M9", 117.828, 115.830], ["M9", 117.828, 119.830], ["M9", 117.828, 123.830],
    ["M9", 111.348, 157.830], ["M9", 111.348, 161.830], ["M9", 111.348, 165.830], ["M9", 111.348, 169.830], ["M9", 111.348, 173.830],
    ["M9", 117.828, 157.830], ["M9", 117.828, 161.830], ["M9", 117.828, 165.830], ["M9", 117.828, 169.830], ["M9", 117.828, 173.830],
    ["M9", 111.348, 207.830], ["M9", 111.348, 211.830], ["M9", 111.348, 215.830], ["M9", 111.348, 219.830], ["M9", 111.348, 223.830],
    ["M9", 117.828, 207.830], ["M9", 117.828, 211.830], ["M9", 117.828, 215.830], ["M9", 117.828, 219.830], ["M9", 117.828, 223.830],
    ["M9", 156.708, 7.830], ["M9", 156.708, 11.830], ["M9", 156.708, 15.830], ["M9", 156.708, 19.830], ["M9", 156.708, 23.830],
    ["M9", 163.188, 7.830], ["M9", 163.188, 11.830], ["M9", 163.188, 15.830], ["M9", 163.188, 19.830], ["M9", 163.188, 23.830],
    ["M9", 169.668, 7.830], ["M9", 169.668, 11.830], ["M9", 169.668, 15.830], ["M9", 169.668, 19.830], ["M9", 169.668, 23.830],
    ["M9", 156.708, 57.830], ["M9", 156.708, 61.830], ["M9", 156.708, 65.830], ["M9", 156.708, 69.830], ["M9", 156.708, 73.830],
    ["M9", 163.188, 57.830], ["M9", 163.188, 61.830], ["M9", 163.188, 65.830], ["M9", 163.188, 69.830], ["M9", 163.188, 73.830],
    ["M9", 169.668, 57.830], ["M9", 169.668, 61.830], ["M9", 169.668, 65.830], ["M9", 169.668, 69.830], ["M9", 169.668, 73.830],
    ["M9", 156.708, 107.830], ["M9", 156.708, 111.830], ["M9", 156.708, 115.830], ["M9", 156.708, 119.830], ["M9", 156.708, 123.830],
    ["M9", 163.188, 107.830], ["M9", 163.188, 111.830], ["M9", 163.188, 115.830], ["M9", 163.188, 119.830], ["M9", 163.188, 123.830],
    ["M9", 169.668, 107.830], ["M9", 169.668, 111.830], ["M9", 169.668, 115.830], ["M9", 169.668, 119.830], ["M9", 169.668, 123.830],
    ["M9", 156.708, 157.830], ["M9", 156.708, 161.830], ["M9", 156.708, 165.830], ["M9", 156.708, 169.830], ["M9", 156.708, 173.830],
    ["M9", 163.188, 157.830], ["M9", 163.188, 161.830], ["M9", 163.188, 165.830], ["M9", 163.188, 169.830], ["M9", 163.188, 173.830],
    ["M9", 169.668, 157.830], ["M9", 169.668, 161.830], ["M9", 169.668, 165.830], ["M9", 169.668, 169.830], ["M9", 169.668, 173.830],
    ["M9", 156.708, 207.830], ["M9", 156.708, 211.830], ["M9", 156.708, 215.830], ["M9", 156.708, 219.830], ["M9", 156.708, 223.830],
    ["M9", 163.188, 207.830], ["M9", 163.188, 211.830], ["M9", 163.188, 215.830], ["M9", 163.188, 219.830], ["M9", 163.188, 223.830],
    ["M9", 169.668, 207.830], ["M9", 169.668, 211.830], ["M9", 169.668, 215.830], ["M9", 169.668, 219.830], ["M9", 169.668, 223.830],
    ["M9", 208.548, 7.830], ["M9", 208.548, 11.830], ["M9", 208.548, 15.830], ["M9", 208.548, 19.830], ["M9", 208.548, 23.830],
    ["M9", 215.028, 7.830], ["M9", 215.028, 11.830], ["M9", 215.028, 15.830], ["M9", 215.028, 19.830], ["M9", 215.028, 23.830],
    ["M9", 208.548, 57.830], ["M9", 208.548, 61.830], ["M9", 208.548, 65.830], ["M9", 208.548, 69.830], ["M9", 208.548, 73.830],
    ["M9", 215.028, 57.830], ["M9", 215.028, 61.830], ["M9", 215.028, 65.830], ["M9", 215.028, 69.830], ["M9", 215.028, 73.830],
    ["M9", 208.548, 107.830], ["M9", 208.548, 111.830], ["M9", 208.548, 115.830], ["M9", 208.548, 119.830], ["M9", 208.548, 123.830],
    ["M9", 215.028, 107.830], ["M9", 215.028, 111.830], ["M9", 215.028, 115.830], ["M9", 215.028, 119.830], ["M9", 215.028, 123.830],
    ["M9", 208.548, 157.830], ["M9", 208.548, 161.830], ["M9", 208.548, 165.830], ["M9", 208.548, 169.830], ["M9", 208.548, 173.830],
    ["M9", 215.028, 157.830], ["M9", 215.028, 161.830], ["M9", 215.028, 165.830], ["M9", 215.028, 169.830], ["M9", 215.028, 173.830],
    ["M9", 208.548, 207.830], ["M9", 208.548, 211.830], ["M9", 208.548, 215.830], ["M9", 208.548, 219.830], ["M9", 208.548, 223.830],
    ["M9", 215.028, 207.830], ["M9", 215.028, 211.830], ["M9", 215.028, 215.830], ["M9", 215.028, 219.830], ["M9", 215.028, 223.830],
    ["M9", 260.388, 7.830], ["M9", 260.388, 11.830], ["M9", 260.388, 15.830], ["M9", 260.388, 19.830], ["M9", 260.388, 23.830],
    ["M9", 266.868, 7.830], ["M9", 266.868, 11.830], ["M9", 266.868, 15.830], ["M9", 266.868, 19.830], ["M9", 266.868, 23.830],
    ["M9", 260.388, 57.830], ["M9", 260.388, 61.830], ["M9", 260.388, 65.830], ["M9", 260.388, 69.830], ["M9", 260.388, 73.830],
    ["M9", 266.868, 57.830], ["M9", 266.868, 61.830], ["M9", 266.868, 65.830], ["M9", 266.868, 69.830], ["M9", 266.868, 73.830],
    ["M9", 260.388, 107.830], ["M9", 260.388, 111.830], ["M9", 260.388, 115.830], ["M9", 260.388, 119.830], ["M9", 260.388, 123.830],
    ["M9", 266.868, 107.830], ["M9", 266.868, 111.830], ["M9", 266.868, 115.830], ["M9", 266.868, 119.830], ["M9", 266.868, 123.830],
    ["M9", 260.388, 157.830], ["M9", 260.388, 161.830], ["M9", 260.388, 165.830], ["M9", 260.388, 169.830], ["M9", 260.388, 173.830],
    ["M9", 266.868, 157.830], ["M9", 266.868, 161.830], ["M9", 266.868, 165.830], ["M9", 266.868, 169.830], ["M9", 266.868, 173.830],
    ["M9", 260.388, 207.830], ["M9", 260.388, 211.830], ["M9", 260.388, 215.830], ["M9", 260.388, 219.830], ["M9", 260.388, 223.830],
    ["M9", 266.868, 207.830], ["M9", 266.868, 211.830], ["M9", 266.868, 215.830], ["M9", 266.868, 219.830], ["M9", 266.868, 223.830],
]
VSS = [
    ["M9", 30.348, 32.830], ["M9", 30.348, 36.830], ["M9", 30.348, 40.830], ["M9", 30.348, 44.830], ["M9", 30.348, 48.830],
    ["M9", 36.828, 32.830], ["M9", 36.828, 36.830], ["M9", 36.828, 40.830], ["M9", 36.828, 44.830], ["M9", 36.828, 48.830],
    ["M9", 43.308, 32.830], ["M9", 43.308, 36.830], ["M9", 43.308, 40.830], ["M9", 43.308, 44.830], ["M9", 43.308, 48.830],
    ["M9", 30.348, 82.830], ["M9", 30.348, 86.830], ["M9", 30.348, 90.830], ["M9", 30.348, 94.830], ["M9", 30.348, 98.830],
    ["M9", 36.828, 82.830], ["M9", 36.828, 86.830], ["M9", 36.828, 90.830], ["M9", 36.828, 94.830], ["M9", 36.828, 98.830],
    ["M9", 43.308, 82.830], ["M9", 43.308, 86.830], ["M9", 43.308, 90.830], ["M9", 43.308, 94.830], ["M9", 43.308, 98.830],
    ["M9", 30.348, 132.830], ["M9", 30.348, 136.830], ["M9", 30.348, 140.830], ["M9", 30.348, 144.830], ["M9", 30.348, 148.830],
    ["M9", 36.828, 132.830], ["M9", 36.828, 136.830], ["M9", 36.828, 140.830], ["M9", 36.828, 144.830], ["M9", 36.828, 148.830],
    ["M9", 43.308, 132.830], ["M9", 43.308, 136.830], ["M9", 43.308, 140.830], ["M9", 43.308, 144.830], ["M9", 43.308, 148.830],
    ["M9", 30.348, 182.830], ["M9", 30.348, 186.830], ["M9", 30.348, 190.830], ["M9", 30.348, 194.830], ["M9", 30.348, 198.830],
    ["M9", 36.828, 182.830], ["M9", 36.828, 186.830], ["M9", 36.828, 190.830], ["M9", 36.828, 194.830], ["M9", 36.828, 198.830],
    ["M9", 43.308, 182.830], ["M9", 43.308, 186.830], ["M9", 43.308, 190.830], ["M9", 43.308, 194.830], ["M9", 43.308, 198.830],
    ["M9", 82.188, 32.830], ["M9", 82.188, 36.830], ["M9", 82.188, 40.830], ["M9", 82.188, 44.830], ["M9", 82.188, 48.830],
    ["M9", 88.668, 32.830], ["M9", 88.668, 36.830], ["M9", 88.668, 40.830], ["M9", 88.668, 44.830], ["M9", 88.668, 48.830],
    ["M9", 95.148, 32.830], ["M9", 95.148, 36.830], ["M9", 95.148, 40.830], ["M9", 95.148, 44.830], ["M9", 95.148, 48.830],
    ["M9", 82.188, 82.830], ["M9", 82.188, 86.830], ["M9", 82.188, 90.830], ["M9", 82.188, 94.830], ["M9", 82.188, 98.830],
    ["M9", 88.668, 82.830], ["M9", 88.668, 86.830], ["M9", 88.668, 90.830], ["M9", 88.668, 94.830], ["M9", 88.668, 98.830],
    ["M9", 95.148, 82.830], ["M9", 95.148, 86.830], ["M9", 95.148, 90.830], ["M9", 95.148, 94.830], ["M9", 95.148, 98.830],
    ["M9", 82.188, 132.830], ["M9", 82.188, 136.830], ["M9", 82.188, 140.830], ["M9", 82.188, 144.830], ["M9", 82.188, 148.830],
    ["M9", 88.668, 132.830], ["M9", 88.668, 136.830], ["M9", 88.668, 140.830], ["M9", 88.668, 144.830], ["M9", 88.668, 148.830],
    ["M9", 95.148, 132.830], ["M9", 95.148, 136.830], ["M9", 95.148, 140.830], ["M9", 95.148, 144.830], ["M9", 95.148, 148.830],
    ["M9", 82.188, 182.830], ["M9", 82.188, 186.830], ["M9", 82.188, 190.830], ["M9", 82.188, 194.830], ["M9", 82.188, 198.830],
    ["M9", 88.668, 182.830], ["M9", 88.668, 186.830], ["M9", 88.668, 190.830], ["M9", 88.668, 194.830], ["M9", 88.668, 198.830],
    ["M9", 95.148, 182.830], ["M9", 95.148, 186.830], ["M9", 95.148, 190.830], ["M9", 95.148, 194.830], ["M9", 95.148, 198.830],
    ["M9", 134.028, 32.830], ["M9", 134.028, 36.830], ["M9", 134.028, 40.830], ["M9", 134.028, 44.830], ["M9", 134.028, 48.830],
    ["M9", 140.508, 32.830], ["M9", 140.508, 36.830], ["M9", 140.508, 40.830], ["M9", 140.508, 44.830], ["M9", 140.508, 48.830],
    ["M9", 134.028, 82.830], ["M9", 134.028, 86.830], ["M9", 134.028, 90.830], ["M9", 134.028, 94.830], ["M9", 134.028, 98.830],
    ["M9", 140.508, 82.830], ["M9", 140.508, 86.830], ["M9", 140.508, 90.830], ["M9", 140.508, 94.830], ["M9", 140.508, 98.830],
    ["M9", 134.028, 132.830], ["M9", 134.028, 136.830], ["M9", 134.028, 140.830], ["M9", 134.028, 144.830], ["M9", 134.028, 148.830],
    ["M9", 140.508, 132.830], ["M9", 140.508, 136.830], ["M9", 140.508, 140.830], ["M9", 140.508, 144.830], ["M9", 140.508, 148.830],
    ["M9", 134.028, 182.830], ["M9", 134.028, 186.830], ["M9", 134.028, 190.830], ["M9", 134.028, 194.830], ["M9", 134.028, 198.830],
    ["M9", 140.508, 182.830], ["M9", 140.508, 186.830], ["M9", 140.508, 190.830], ["M9", 140.508, 194.830], ["M9", 140.508, 198.830],
    ["M9", 185.868, 32.830], ["M9", 185.868, 36.830], ["M9", 185.868, 40.830], ["M9", 185.868, 44.830], ["M9", 185.868, 48.830],
    ["M9", 192.348, 32.830], ["M9", 192.348, 36.830], ["M9", 192.348, 40.830], ["M9", 192.348, 44.830], ["M9", 192.348, 48.830],
    ["M9", 185.868, 82.830], ["M9", 185.868, 86.830], ["M9", 185.868, 90.830], ["M9", 185.868, 94.830], ["M9", 185.868, 98.830],
    ["M9", 192.348, 82.830], ["M9", 192.348, 86.830], ["M9", 192.348, 90.830], ["M9", 192.348, 94.830], ["M9", 192.348, 98.830],
    ["M9", 185.868, 132.830], ["M9", 185.868, 136.830], ["M9", 185.868, 140.830], ["M9", 185.868, 144.830], ["M9", 185.868, 148.830],
    ["M9", 192.348, 132.830], ["M9", 192.348, 136.830], ["M9", 192.348, 140.830], ["M9", 192.348, 144.830], ["M9", 192.348, 148.830],
    ["M9", 185.868, 182.830], ["M9", 185.868, 186.830], ["M9", 185.868, 190.830], ["M9", 185.868, 194.830], ["M9", 185.868, 198.830],
    ["M9", 192.348, 182.830], ["M9", 192.348, 186.830], ["M9", 192.348, 190.830], ["M9", 192.348, 194.830], ["M9", 192.348, 198.830],
    ["M9", 231.228, 32.830], ["M9", 231.228, 36.830], ["M9", 231.228, 40.830], ["M9", 231.228, 44.830], ["M9", 231.228, 48.830],
    ["M9", 237.708, 32.830], ["M9", 237.708, 36.830], ["M9", 237.708, 40.830], ["M9", 237.708, 44.830], ["M9", 237.708, 48.830],
    ["M9", 244.188, 32.830], ["M9", 244.188, 36.830], ["M9", 244.188, 40.830], ["M9", 244.188, 44.830], ["M9", 244.188, 48.830],
    ["M9", 231.228, 82.830], ["M9", 231.228, 86.830], ["M9", 231.228, 90.830], ["M9", 231.228, 94.830], ["M9", 231.228, 98.830],
    ["M9", 237.708, 82.830], ["M9", 237.708, 86.830], ["M9", 237.708, 90.830], ["M9", 237.708, 94.830], ["M9", 237.708, 98.830],
    ["M9", 244.188, 82.830], ["M9", 244.188, 86.830], ["M9", 244.188, 90.830], ["M9", 244.188, 94.830], ["M9", 244.188, 98.830],
    ["M9", 231.228, 132.830], ["M9", 231.228, 136.830], ["M9", 231.228, 140.830], ["M9", 231.228, 144.830], ["M9", 231.228, 148.830],
    ["M9", 237.708, 132.830], ["M9", 237.708, 136.830], ["M9", 237.708, 140.830], ["M9", 237.708, 144.830], ["M9", 237.708, 148.830],
    ["M9", 244.188, 132.830], ["M9", 244.188, 136.830], ["M9", 244.188, 140.830], ["M9", 244.188, 144.830], ["M9", 244.188, 148.830],
    ["M9", 231.228, 182.830], ["M9", 231.228, 186.830], ["M9", 231.228, 190.830], ["M9", 231.228, 194.830], ["M9", 231.228, 198.830],
    ["M9", 237.708, 182.830], ["M9", 237.708, 186.830], ["M9", 237.708, 190.830], ["M9", 237.708, 194.830], ["M9", 237.708, 198.830],
    ["M9", 244.188, 182.830], ["M9", 244.188, 186.830], ["M9", 244.188, 190.830], ["M9", 244.188, 194.830], ["M9", 244.188, 198.830],
    ["M9", 283.068, 32.830], ["M9", 283.068, 36.830], ["M9", 283.068, 40.830], ["M9", 283.068, 44.830], ["M9", 283.068, 48.830],
    ["M9", 289.548, 32.830], ["M9", 289.548, 36.830], ["M9", 289.548, 40.830], ["M9", 289.548, 44.830], ["M9", 289.548, 48.830],
    ["M9", 283.068, 82.830], ["M9", 283.068, 86.830], ["M9", 283.068, 90.830], ["M9", 283.068, 94.830], ["M9", 283.068, 98.830],
    ["M9", 289.548, 82.830], ["M9", 289.548, 86.830], ["M9", 289.548, 90.830], ["M9", 289.548, 94.830], ["M9", 289.548, 98.830],
    ["M9", 283.068, 132.830], ["M9", 283.068, 136.830], ["M9", 283.068, 140.830], ["M9", 283.068, 144.830], ["M9", 283.068, 148.830],
    ["M9", 289.548, 132.830], ["M9", 289.548, 136.830], ["M9", 289.548, 140.830], ["M9", 289.548, 144.830], ["M9", 289.548, 148.830],
    ["M9", 283.068, 182.830], ["M9", 283.068, 186.830], ["M9", 283.068, 190.830], ["M9", 283.068, 194.830], ["M9", 283.068, 198.830],
    ["M9", 289.548, 182.830], ["M9", 289.548, 186.830], ["M9", 289.548, 190.830], ["M9", 289.548, 194.830], ["M9", 289.548, 198.830],
]

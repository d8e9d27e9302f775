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
    ["M9", 14.148, 10.800], ["M9", 14.148, 14.800], ["M9", 14.148, 18.800], ["M9", 14.148, 22.800], ["M9", 14.148, 26.800],
    ["M9", 20.628, 10.800], ["M9", 20.628, 14.800], ["M9", 20.628, 18.800], ["M9", 20.628, 22.800], ["M9", 20.628, 26.800],
    ["M9", 14.148, 60.800], ["M9", 14.148, 64.800], ["M9", 14.148, 68.800], ["M9", 14.148, 72.800], ["M9", 14.148, 76.800],
    ["M9", 20.628, 60.800], ["M9", 20.628, 64.800], ["M9", 20.628, 68.800], ["M9", 20.628, 72.800], ["M9", 20.628, 76.800],
    ["M9", 14.148, 110.800], ["M9", 14.148, 114.800], ["M9", 14.148, 118.800], ["M9", 14.148, 122.800], ["M9", 14.148, 126.800],
    ["M9", 20.628, 110.800], ["M9", 20.628, 114.800], ["M9", 20.628, 118.800], ["M9", 20.628, 122.800], ["M9", 20.628, 126.800],
    ["M9", 14.148, 160.800], ["M9", 14.148, 164.800], ["M9", 14.148, 168.800], ["M9", 14.148, 172.800], ["M9", 14.148, 176.800],
    ["M9", 20.628, 160.800], ["M9", 20.628, 164.800], ["M9", 20.628, 168.800], ["M9", 20.628, 172.800], ["M9", 20.628, 176.800],
    ["M9", 14.148, 210.800], ["M9", 14.148, 214.800], ["M9", 14.148, 218.800], ["M9", 14.148, 222.800], ["M9", 14.148, 226.800],
    ["M9", 20.628, 210.800], ["M9", 20.628, 214.800], ["M9", 20.628, 218.800], ["M9", 20.628, 222.800], ["M9", 20.628, 226.800],
    ["M9", 65.988, 10.800], ["M9", 65.988, 14.800], ["M9", 65.988, 18.800], ["M9", 65.988, 22.800], ["M9", 65.988, 26.800],
    ["M9", 72.468, 10.800], ["M9", 72.468, 14.800], ["M9", 72.468, 18.800], ["M9", 72.468, 22.800], ["M9", 72.468, 26.800],
    ["M9", 65.988, 60.800], ["M9", 65.988, 64.800], ["M9", 65.988, 68.800], ["M9", 65.988, 72.800], ["M9", 65.988, 76.800],
    ["M9", 72.468, 60.800], ["M9", 72.468, 64.800], ["M9", 72.468, 68.800], ["M9", 72.468, 72.800], ["M9", 72.468, 76.800],
    ["M9", 65.988, 110.800], ["M9", 65.988, 114.800], ["M9", 65.988, 118.800], ["M9", 65.988, 122.800], ["M9", 65.988, 126.800],
    ["M9", 72.468, 110.800], ["M9", 72.468, 114.800], ["M9", 72.468, 118.800], ["M9", 72.468, 122.800], ["M9", 72.468, 126.800],
    ["M9", 65.988, 160.800], ["M9", 65.988, 164.800], ["M9", 65.988, 168.800], ["M9", 65.988, 172.800], ["M9", 65.988, 176.800],
    ["M9", 72.468, 160.800], ["M9", 72.468, 164.800], ["M9", 72.468, 168.800], ["M9", 72.468, 172.800], ["M9", 72.468, 176.800],
    ["M9", 65.988, 210.800], ["M9", 65.988, 214.800], ["M9", 65.988, 218.800], ["M9", 65.988, 222.800], ["M9", 65.988, 226.800],
    ["M9", 72.468, 210.800], ["M9", 72.468, 214.800], ["M9", 72.468, 218.800], ["M9", 72.468, 222.800], ["M9", 72.468, 226.800],
    ["M9", 111.348, 10.800], ["M9", 111.348, 14.800], ["M9", 111.348, 18.800], ["M9", 111.348, 22.800], ["M9", 111.348, 26.800],
    ["M9", 117.828, 10.800], ["M9", 117.828, 14.800], ["M9", 117.828, 18.800], ["M9", 117.828, 22.800], ["M9", 117.828, 26.800],
    ["M9", 111.348, 60.800], ["M9", 111.348, 64.800], ["M9", 111.348, 68.800], ["M9", 111.348, 72.800], ["M9", 111.348, 76.800],
    ["M9", 117.828, 60.800], ["M9", 117.828, 64.800], ["M9", 117.828, 68.800], ["M9", 117.828, 72.800], ["M9", 117.828, 76.800],
    ["M9", 111.348, 110.800], ["M9", 111.348, 114.800], ["M9", 111.348, 118.800], ["M9", 111.348, 122.800], ["M9", 111.348, 126.800],
    ["M9", 117.828, 110.800], ["M9", 117.828, 114.800], ["M9", 117.828, 118.800], ["M9", 117.828, 122.800], ["M9", 117.828, 126.800],
    ["M9", 111.348, 160.800], ["M9", 111.348, 164.800], ["M9", 111.348, 168.800], ["M9", 111.348, 172.800], ["M9", 111.348, 176.800],
    ["M9", 117.828, 160.800], ["M9", 117.828, 164.800], ["M9", 117.828, 168.800], ["M9", 117.828, 172.800], ["M9", 117.828, 176.800],
    ["M9", 111.348, 210.800], ["M9", 111.348, 214.800], ["M9", 111.348, 218.800], ["M9", 111.348, 222.800], ["M9", 111.348, 226.800],
    ["M9", 117.828, 210.800], ["M9", 117.828, 214.800], ["M9", 117.828, 218.800], ["M9", 117.828, 222.800], ["M9", 117.828, 226.800],
    ["M9", 163.188, 10.800], ["M9", 163.188, 14.800], ["M9", 163.188, 18.800], ["M9", 163.188, 22.800], ["M9", 163.188, 26.800],
    ["M9", 169.668, 10.800], ["M9", 169.668, 14.800], ["M9", 169.668, 18.800], ["M9", 169.668, 22.800], ["M9", 169.668, 26.800],
    ["M9", 163.188, 60.800], ["M9", 163.188, 64.800], ["M9", 163.188, 68.800], ["M9", 163.188, 72.800], ["M9", 163.188, 76.800],
    ["M9", 169.668, 60.800], ["M9", 169.668, 64.800], ["M9", 169.668, 68.800], ["M9", 169.668, 72.800], ["M9", 169.668, 76.800],
    ["M9", 163.188, 110.800], ["M9", 163.188, 114.800], ["M9", 163.188, 118.800], ["M9", 163.188, 122.800], ["M9", 163.188, 126.800],
    ["M9", 169.668, 110.800], ["M9", 169.668, 114.800], ["M9", 169.668, 118.800], ["M9", 169.668, 122.800], ["M9", 169.668, 126.800],
    ["M9", 163.188, 160.800], ["M9", 163.188, 164.800], ["M9", 163.188, 168.800], ["M9", 163.188, 172.800], ["M9", 163.188, 176.800],
    ["M9", 169.668, 160.800], ["M9", 169.668, 164.800], ["M9", 169.668, 168.800], ["M9", 169.668, 172.800], ["M9", 169.668, 176.800],
    ["M9", 163.188, 210.800], ["M9", 163.188, 214.800], ["M9", 163.188, 218.800], ["M9", 163.188, 222.800], ["M9", 163.188, 226.800],
    ["M9", 169.668, 210.800], ["M9", 169.668, 214.800], ["M9", 169.668, 218.800], ["M9", 169.668, 222.800], ["M9", 169.668, 226.800],
    ["M9", 215.028, 10.800], ["M9", 215.028, 14.800], ["M9", 215.028, 18.800], ["M9", 215.028, 22.800], ["M9", 215.028, 26.800],
    ["M9", 221.508, 10.800], ["M9", 221.508, 14.800], ["M9", 221.508, 18.800], ["M9", 221.508, 22.800], ["M9", 221.508, 26.800],
    ["M9", 215.028, 60.800], ["M9", 215.028, 64.800], ["M9", 215.028, 68.800], ["M9", 215.028, 72.800], ["M9", 215.028, 76.800],
    ["M9", 221.508, 60.800], ["M9", 221.508, 64.800], ["M9", 221.508, 68.800], ["M9", 221.508, 72.800], ["M9", 221.508, 76.800],
    ["M9", 215.028, 110.800], ["M9", 215.028, 114.800], ["M9", 215.028, 118.800], ["M9", 215.028, 122.800], ["M9", 215.028, 126.800],
    ["M9", 221.508, 110.800], ["M9", 221.508, 114.800], ["M9", 221.508, 118.800], ["M9", 221.508, 122.800], ["M9", 221.508, 126.800],
    ["M9", 215.028, 160.800], ["M9", 215.028, 164.800], ["M9", 215.028, 168.800], ["M9", 215.028, 172.800], ["M9", 215.028, 176.800],
    ["M9", 221.508, 160.800], ["M9", 221.508, 164.800], ["M9", 221.508, 168.800], ["M9", 221.508, 172.800], ["M9", 221.508, 176.800],
    ["M9", 215.028, 210.800], ["M9", 215.028, 214.800], ["M9", 215.028, 218.800], ["M9", 215.028, 222.800], ["M9", 215.028, 226.800],
    ["M9", 221.508, 210.800], ["M9", 221.508, 214.800], ["M9", 221.508, 218.800], ["M9", 221.508, 222.800], ["M9", 221.508, 226.800],
    ["M9", 260.388, 10.800], ["M9", 260.388, 14.800], ["M9", 260.388, 18.800], ["M9", 260.388, 22.800], ["M9", 260.388, 26.800],
    ["M9", 266.868, 10.800], ["M9", 266.868, 14.800], ["M9", 266.868, 18.800], ["M9", 266.868, 22.800], ["M9", 266.868, 26.800],
    ["M9", 273.348, 10.800], ["M9", 273.348, 14.800], ["M9", 273.348, 18.800], ["M9", 273.348, 22.800], ["M9", 273.348, 26.800],
    ["M9", 260.388, 60.800], ["M9", 260.388, 64.800], ["M9", 260.388, 68.800], ["M9", 260.388, 72.800], ["M9", 260.388, 76.800],
    ["M9", 266.868, 60.800], ["M9", 266.868, 64.800], ["M9", 266.868, 68.800], ["M9", 266.868, 72.800], ["M9", 266.868, 76.800],
    ["M9", 273.348, 60.800], ["M9", 273.348, 64.800], ["M9", 273.348, 68.800], ["M9", 273.348, 72.800], ["M9", 273.348, 76.800],
    ["M9", 260.388, 110.800], ["M9", 260.388, 114.800], ["M9", 260.388, 118.800], ["M9", 260.388, 122.800], ["M9", 260.388, 126.800],
    ["M9", 266.868, 110.800], ["M9", 266.868, 114.800], ["M9", 266.868, 118.800], ["M9", 266.868, 122.800], ["M9", 266.868, 126.800],
    ["M9", 273.348, 110.800], ["M9", 273.348, 114.800], ["M9", 273.348, 118.800], ["M9", 273.348, 122.800], ["M9", 273.348, 126.800],
    ["M9", 260.388, 160.800], ["M9", 260.388, 164.800], ["M9", 260.388, 168.800], ["M9", 260.388, 172.800], ["M9", 260.388, 176.800],
    ["M9", 266.868, 160.800], ["M9", 266.868, 164.800], ["M9", 266.868, 168.800], ["M9", 266.868, 172.800], ["M9", 266.868, 176.800],
    ["M9", 273.348, 160.800], ["M9", 273.348, 164.800], ["M9", 273.348, 168.800], ["M9", 273.348, 172.800], ["M9", 273.348, 176.800],
    ["M9", 260.388, 210.800], ["M9", 260.388, 214.800], ["M9", 260.388, 218.800], ["M9", 260.388, 222.800], ["M9", 260.388, 226.800],
    ["M9", 266.868, 210.800], ["M9", 266.868, 214.800], ["M9", 266.868, 218.800], ["M9", 266.868, 222.800], ["M9", 266.868, 226.800],
    ["M9", 273.348, 210.800], ["M9", 273.348, 214.800], ["M9", 273.348, 218.800], ["M9", 273.348, 222.800], ["M9", 273.348, 226.800],
]
VSS = [
    ["M9", 36.828, 35.800], ["M9", 36.828, 39.800], ["M9", 36.828, 43.800], ["M9", 36.828, 47.800], ["M9", 36.828, 51.800],
    ["M9", 43.308, 35.800], ["M9", 43.308, 39.800], ["M9", 43.308, 43.800], ["M9", 43.308, 47.800], ["M9", 43.308, 51.800],
    ["M9", 36.828, 85.800], ["M9", 36.828, 89.800], ["M9", 36.828, 93.800], ["M9", 36.828, 97.800], ["M9", 36.828, 101.800],
    ["M9", 43.308, 85.800], ["M9", 43.308, 89.800], ["M9", 43.308, 93.800], ["M9", 43.308, 97.800], ["M9", 43.308, 101.800],
    ["M9", 36.828, 135.800], ["M9", 36.828, 139.800], ["M9", 36.828, 143.800], ["M9", 36.828, 147.800], ["M9", 36.828, 151.800],
    ["M9", 43.308, 135.800], ["M9", 43.308, 139.800], ["M9", 43.308, 143.800], ["M9", 43.308, 147.800], ["M9", 43.308, 151.800],
    ["M9", 36.828, 185.800], ["M9", 36.828, 189.800], ["M9", 36.828, 193.800], ["M9", 36.828, 197.800], ["M9", 36.828, 201.800],
    ["M9", 43.308, 185.800], ["M9", 43.308, 189.800], ["M9", 43.308, 193.800], ["M9", 43.308, 197.800], ["M9", 43.308, 201.800],
    ["M9", 88.668, 35.800], ["M9", 88.668, 39.800], ["M9", 88.668, 43.800], ["M9", 88.668, 47.800], ["M9", 88.668, 51.800],
    ["M9", 95.148, 35.800], ["M9", 95.148, 39.800], ["M9", 95.148, 43.800], ["M9", 95.148, 47.800], ["M9", 95.148, 51.800],
    ["M9", 88.668, 85.800], ["M9", 88.668, 89.800], ["M9", 88.668, 93.800], ["M9", 88.668, 97.800], ["M9", 88.668, 101.800],
    ["M9", 95.148, 85.800], ["M9", 95.148, 89.800], ["M9", 95.148, 93.800], ["M9", 95.148, 97.800], ["M9", 95.148, 101.800],
    ["M9", 88.668, 135.800], ["M9", 88.668, 139.800], ["M9", 88.668, 143.800], ["M9", 88.668, 147.800], ["M9", 88.668, 151.800],
    ["M9", 95.148, 135.800], ["M9", 95.148, 139.800], ["M9", 95.148, 143.800], ["M9", 95.148, 147.800], ["M9", 95.148, 151.800],
    ["M9", 88.668, 185.800], ["M9", 88.668, 189.800], ["M9", 88.668, 193.800], ["M9", 88.668, 197.800], ["M9", 88.668, 201.800],
    ["M9", 95.148, 185.800], ["M9", 95.148, 189.800], ["M9", 95.148, 193.800], ["M9", 95.148, 197.800], ["M9", 95.148, 201.800],
    ["M9", 140.508, 35.800], ["M9", 140.508, 39.800], ["M9", 140.508, 43.800], ["M9", 140.508, 47.800], ["M9", 140.508, 51.800],
    ["M9", 146.988, 35.800], ["M9", 146.988, 39.800], ["M9", 146.988, 43.800], ["M9", 146.988, 47.800], ["M9", 146.988, 51.800],
    ["M9", 140.508, 85.800], ["M9", 140.508, 89.800], ["M9", 140.508, 93.800], ["M9", 140.508, 97.800], ["M9", 140.508, 101.800],
    ["M9", 146.988, 85.800], ["M9", 146.988, 89.800], ["M9", 146.988, 93.800], ["M9", 146.988, 97.800], ["M9", 146.988, 101.800],
    ["M9", 140.508, 135.800], ["M9", 140.508, 139.800], ["M9", 140.508, 143.800], ["M9", 140.508, 147.800], ["M9", 140.508, 151.800],
    ["M9", 146.988, 135.800], ["M9", 146.988, 139.800], ["M9", 146.988, 143.800], ["M9", 146.988, 147.800], ["M9", 146.988, 151.800],
    ["M9", 140.508, 185.800], ["M9", 140.508, 189.800], ["M9", 140.508, 193.800], ["M9", 140.508, 197.800], ["M9", 140.508, 201.800],
    ["M9", 146.988, 185.800], ["M9", 146.988, 189.800], ["M9", 146.988, 193.800], ["M9", 146.988, 197.800], ["M9", 146.988, 201.800],
    ["M9", 185.868, 35.800], ["M9", 185.868, 39.800], ["M9", 185.868, 43.800], ["M9", 185.868, 47.800], ["M9", 185.868, 51.800],
    ["M9", 192.348, 35.800], ["M9", 192.348, 39.800], ["M9", 192.348, 43.800], ["M9", 192.348, 47.800], ["M9", 192.348, 51.800],
    ["M9", 198.828, 35.800], ["M9", 198.828, 39.800], ["M9", 198.828, 43.800], ["M9", 198.828, 47.800], ["M9", 198.828, 51.800],
    ["M9", 185.868, 85.800], ["M9", 185.868, 89.800], ["M9", 185.868, 93.800], ["M9", 185.868, 97.800], ["M9", 185.868, 101.800],
    ["M9", 192.348, 85.800], ["M9", 192.348, 89.800], ["M9", 192.348, 93.800], ["M9", 192.348, 97.800], ["M9", 192.348, 101.800],
    ["M9", 198.828, 85.800], ["M9", 198.828, 89.800], ["M9", 198.828, 93.800], ["M9", 198.828, 97.800], ["M9", 198.828, 101.800],
    ["M9", 185.868, 135.800], ["M9", 185.868, 139.800], ["M9", 185.868, 143.800], ["M9", 185.868, 147.800], ["M9", 185.868, 151.800],
    ["M9", 192.348, 135.800], ["M9", 192.348, 139.800], ["M9", 192.348, 143.800], ["M9", 192.348, 147.800], ["M9", 192.348, 151.800],
    ["M9", 198.828, 135.800], ["M9", 198.828, 139.800], ["M9", 198.828, 143.800], ["M9", 198.828, 147.800], ["M9", 198.828, 151.800],
    ["M9", 185.868, 185.800], ["M9", 185.868, 189.800], ["M9", 185.868, 193.800], ["M9", 185.868, 197.800], ["M9", 185.868, 201.800],
    ["M9", 192.348, 185.800], ["M9", 192.348, 189.800], ["M9", 192.348, 193.800], ["M9", 192.348, 197.800], ["M9", 192.348, 201.800],
    ["M9", 198.828, 185.800], ["M9", 198.828, 189.800], ["M9", 198.828, 193.800], ["M9", 198.828, 197.800], ["M9", 198.828, 201.800],
    ["M9", 237.708, 35.800], ["M9", 237.708, 39.800], ["M9", 237.708, 43.800], ["M9", 237.708, 47.800], ["M9", 237.708, 51.800],
    ["M9", 244.188, 35.800], ["M9", 244.188, 39.800], ["M9", 244.188, 43.800], ["M9", 244.188, 47.800], ["M9", 244.188, 51.800],
    ["M9", 237.708, 85.800], ["M9", 237.708, 89.800], ["M9", 237.708, 93.800], ["M9", 237.708, 97.800], ["M9", 237.708, 101.800],
    ["M9", 244.188, 85.800], ["M9", 244.188, 89.800], ["M9", 244.188, 93.800], ["M9", 244.188, 97.800], ["M9", 244.188, 101.800],
    ["M9", 237.708, 135.800], ["M9", 237.708, 139.800], ["M9", 237.708, 143.800], ["M9", 237.708, 147.800], ["M9", 237.708, 151.800],
    ["M9", 244.188, 135.800], ["M9", 244.188, 139.800], ["M9", 244.188, 143.800], ["M9", 244.188, 147.800], ["M9", 244.188, 151.800],
    ["M9", 237.708, 185.800], ["M9", 237.708, 189.800], ["M9", 237.708, 193.800], ["M9", 237.708, 197.800], ["M9", 237.708, 201.800],
    ["M9", 244.188, 185.800], ["M9", 244.188, 189.800], ["M9", 244.188, 193.800], ["M9", 244.188, 197.800], ["M9", 244.188, 201.800],
    ["M9", 289.548, 35.800], ["M9", 289.548, 39.800], ["M9", 289.548, 43.800], ["M9", 289.548, 47.800], ["M9", 289.548, 51.800],
    ["M9", 296.028, 35.800], ["M9", 296.028, 39.800], ["M9", 296.028, 43.800], ["M9", 296.028, 47.800], ["M9", 296.028, 51.800],
    ["M9", 289.548, 85.800], ["M9", 289.548, 89.800], ["M9", 289.548, 93.800], ["M9", 289.548, 97.800], ["M9", 289.548, 101.800],
    ["M9", 296.028, 85.800], ["M9", 296.028, 89.800], ["M9", 296.028, 93.800], ["M9", 296.028, 97.800], ["M9", 296.028, 101.800],
    ["M9", 289.548, 135.800], ["M9", 289.548, 139.800], ["M9", 289.548, 143.800], ["M9", 289.548, 147.800], ["M9", 289.548, 151.800],
    ["M9", 296.028, 135.800], ["M9", 296.028, 139.800], ["M9", 296.028, 143.800], ["M9", 296.028, 147.800], ["M9", 296.028, 151.800],
    ["M9", 289.548, 185.800], ["M9", 289.548, 189.800], ["M9", 289.548, 193.800], ["M9", 289.548, 197.800], ["M9", 289.548, 201.800],
    ["M9", 296.028, 185.800], ["M9", 296.028, 189.800], ["M9", 296.028, 193.800], ["M9", 296.028, 197.800], ["M9", 296.028, 201.800],
]

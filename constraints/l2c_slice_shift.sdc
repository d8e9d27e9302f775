# ==============================================================
#  l2c_slice_shift.sdc  Scan-shift constraints of the L2C slice
# ==============================================================

# Times in ps, loads in fF

# --------------------------------------------------------------
#  Clocks
# --------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------
#  Test enables
# --------------------------------------------------------------

# Shift selects the scan inputs of every flip-flop and opens every
# clock gate, so both enables are held high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------
#  Drivers, loads and derates
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram Liberty has a typical view only, so its arcs get 10%.
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# --------------------------------------------------------------
#  clk: core, memory and fault ports, scan chains 0 to 6
# --------------------------------------------------------------

set core_inputs  [get_ports -filter "direction == input"  {p0_* p1_* mem_*}]
set core_outputs [get_ports -filter "direction == output" {p0_* p1_* mem_* fault_*}]
lappend core_inputs  {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock -max 2500 $core_inputs
set_input_delay  {*}$core_clock -min    0 $core_inputs
set_output_delay {*}$core_clock -max 2500 $core_outputs
set_output_delay {*}$core_clock -min    0 $core_outputs

# --------------------------------------------------------------
#  ring_clk: ring ports, scan chain 7
# --------------------------------------------------------------

set ring_inputs  [get_ports -filter "direction == input"  {ring_in_* ring_out_* scan_in[7]}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_* scan_out[7]}]

set_input_delay  {*}$ring_clock -max 2500 $ring_inputs
set_input_delay  {*}$ring_clock -min    0 $ring_inputs
set_output_delay {*}$ring_clock -max 2500 $ring_outputs
set_output_delay {*}$ring_clock -min    0 $ring_outputs

# --------------------------------------------------------------
#  Asynchronous resets
# --------------------------------------------------------------

# Both resets reach only the clear of their synchronisers' first flops,
# as in function mode. The bound of one function-mode clk cycle is kept,
# and removal is not checked, because the release is resynchronised.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# --------------------------------------------------------------
#  Crossings between clk and ring_clk
# --------------------------------------------------------------

# No chain crosses between the domains, so the tester may shift them
# at any phase. The function-mode crossings keep their bound of one
# clk period, and hold between the clocks has no meaning.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Same bound and reason in the other direction
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

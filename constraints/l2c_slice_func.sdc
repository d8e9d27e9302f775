# ==============================================================
#  l2c_slice_func.sdc  Function-mode constraints of the L2C slice
# ==============================================================

# Times in ps, loads in fF

# --------------------------------------------------------------
#  Clocks
# --------------------------------------------------------------

create_clock -name clk      -period 1250 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 40 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------
#  Test enables
# --------------------------------------------------------------

# Sign-off holds both test enables low, as in operation. The flow
# leaves them free, so that shift paths and clock-gate test inputs
# are repaired with the function paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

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
#  clk: core ports
# --------------------------------------------------------------

set core_inputs  [get_ports -filter "direction == input"  {p0_* p1_*}]
set core_outputs [get_ports -filter "direction == output" {p0_* p1_*}]

set_input_delay  {*}$core_clock -max 500 $core_inputs
set_input_delay  {*}$core_clock -min   0 $core_inputs
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min   0 $core_outputs

# --------------------------------------------------------------
#  clk: memory port
# --------------------------------------------------------------

set memory_inputs  [get_ports -filter "direction == input"  mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]

set_input_delay  {*}$core_clock -max 625 $memory_inputs
set_input_delay  {*}$core_clock -min   0 $memory_inputs
set_output_delay {*}$core_clock -max 625 $memory_outputs
set_output_delay {*}$core_clock -min   0 $memory_outputs

# --------------------------------------------------------------
#  clk: fault outputs
# --------------------------------------------------------------

set_output_delay {*}$core_clock -max 560 [get_ports fault_*]
set_output_delay {*}$core_clock -min   0 [get_ports fault_*]

# --------------------------------------------------------------
#  clk: test enables and scan chains 0 to 6
# --------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock -max 500 $core_scan_inputs
set_input_delay  {*}$core_clock -min   0 $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min   0 $core_scan_outputs

# --------------------------------------------------------------
#  ring_clk: ring ports
# --------------------------------------------------------------

set ring_inputs  [get_ports -filter "direction == input"  {ring_in_* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]

set_input_delay  {*}$ring_clock -max 2000 $ring_inputs
set_input_delay  {*}$ring_clock -min    0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min    0 $ring_outputs

# --------------------------------------------------------------
#  ring_clk: scan chain 7
# --------------------------------------------------------------

set_input_delay  {*}$ring_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_clock -min    0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min    0 [get_ports {scan_out[7]}]

# --------------------------------------------------------------
#  Asynchronous resets
# --------------------------------------------------------------

# Both resets reach only the asynchronous clear of the first flop of
# their synchronisers, whose outputs change at edges of their own clocks.
# The bound brings an assertion to every synchroniser within one clk
# cycle. Removal is not checked, because the release is resynchronised.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# --------------------------------------------------------------
#  Crossings between clk and ring_clk
# --------------------------------------------------------------

# The ring holds a request and its settings unchanged, and clk takes
# them only after the request toggle has passed a two-flop
# synchroniser, two clk cycles or more later. One clk period keeps
# every held bit ahead of the toggle. The clocks are asynchronous, so
# hold between them has no meaning.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# A read result is held in clk registers from its acknowledge on, and
# the ring takes it only after the acknowledge toggle has passed a
# two-flop synchroniser, two ring_clk cycles or more later. The same
# bound of one clk period applies, and hold is cut for the same reason.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ==============================================================
#  checker_drop_reset_trace.ys  Trace to a fault_lockstep difference, Yosys
# ==============================================================

# Run from the work folder that holds gate.sv; RTL is the repository's rtl
# folder. It succeeds only if the two checkers drive fault_lockstep apart
# within ten cycles of a start of zeros and a reset.

read_slang --top l2c_tag_checker --top l2c_tag_checker_mutant --ignore-assertions RTL/l2c_ecc_pkg.sv RTL/l2c_pkg.sv RTL/l2c_ecc_tag_decode.sv RTL/l2c_ecc_tag_encode.sv RTL/l2c_tag_pipe.sv RTL/l2c_tag_checker.sv gate.sv
proc
flatten -noscopeinfo l2c_tag_checker l2c_tag_checker_mutant
memory_collect
memory_map
opt -nodffe -nosdff

miter -equiv -flatten -make_outputs l2c_tag_checker l2c_tag_checker_mutant miter
hierarchy -top miter
sat -set-init-zero -seq 10 -set-at 1 in_rst_n 0 -prove trigger 0 -show-outputs -falsify miter

# ==============================================================
#  scrubber_decode.ys  Scrubber against its decode mutant, Yosys
# ==============================================================

# Run from the work folder that holds gate.sv, blacklist.txt and
# clock_gate_latch.v; RTL is the repository's rtl folder.

read_verilog -sv clock_gate_latch.v
read_slang --top l2c_scrubber --top l2c_scrubber_mutant --ignore-assertions RTL/l2c_ecc_pkg.sv RTL/l2c_pkg.sv RTL/l2c_clock_gate.sv RTL/l2c_ecc_data_encode.sv RTL/l2c_ecc_data_decode.sv RTL/l2c_scrubber.sv gate.sv
proc
flatten -noscopeinfo l2c_scrubber l2c_scrubber_mutant
opt_clean

# Gated registers become enables of clk, so every register steps once a cycle
formalff -declockgate
select -assert-none t:*ff* %ci1:+[CLK] w:* %i w:clk %d
opt_clean
design -save model

# Base case: the copies agree just after reset. The reset clears every
# register but data_q and code_q, so those are left free and alike in both.
expose -input l2c_scrubber/w:data_q l2c_scrubber/w:code_q l2c_scrubber_mutant/w:data_q l2c_scrubber_mutant/w:code_q
opt_clean
equiv_make -make_assert -blacklist blacklist.txt l2c_scrubber l2c_scrubber_mutant start
sat -set-init-zero -seq 1 -prove-asserts -verify start

# Induction: agreeing in one cycle, they agree in the next. Every port and
# register is matched; the mutated decoder's own signals are not.
design -load model
equiv_make -blacklist blacklist.txt l2c_scrubber l2c_scrubber_mutant equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 1
equiv_status -assert

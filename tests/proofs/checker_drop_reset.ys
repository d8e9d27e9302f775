# ==============================================================
#  checker_drop_reset.ys  Tag checker against its drop reset mutant, Yosys
# ==============================================================

# Run from the work folder that holds gate.sv, observers.sv and
# blacklist.txt; RTL is the repository's rtl folder. The tag checker has no
# macro and no clock gate.

read_slang --top l2c_tag_checker --top l2c_tag_checker_mutant --ignore-assertions RTL/l2c_ecc_pkg.sv RTL/l2c_pkg.sv RTL/l2c_ecc_tag_decode.sv RTL/l2c_ecc_tag_encode.sv RTL/l2c_tag_pipe.sv RTL/l2c_tag_checker.sv gate.sv observers.sv
proc
flatten -noscopeinfo l2c_tag_checker l2c_tag_checker_mutant

# Arrays mapped word by word. A full memory pass would widen the two stages
# of each input delay into one register and hide the second stage's name.
memory_collect
memory_map
opt -nodffe -nosdff

# Every register on clk
select -assert-none t:*ff* %ci1:+[CLK] w:* %i w:clk %d

# Only ports, registers and observers are matched
select -set registers t:*ff* %co1:+[Q] w:* %i
rename -hide w:* @registers %d x:* %d w:*_shown %d
opt_clean

# Base case: from a start of zeros, rst_n is low at the first edge and free
# after it. One cycle from zeros would never load the mutated reset value, so
# three are checked. They cover the drop flag at 1 and the copy's outcome
# loaded from it, with the reset held or released. Later resets are left to
# the induction, in which rst_n is free.
equiv_make -make_assert -blacklist blacklist.txt l2c_tag_checker l2c_tag_checker_mutant start
sat -set-init-zero -seq 3 -set-at 1 rst_n 0 -prove-asserts -verify start

# Induction: agreeing in one cycle, they agree in the next, with rst_n free
equiv_make -blacklist blacklist.txt l2c_tag_checker l2c_tag_checker_mutant equiv
hierarchy -top equiv

# Shared logic is merged forward only. A backward merge would ask for equal
# inputs wherever outputs agree, which the drop flag does not give.
equiv_struct -icells -fwd -fwonly $add -fwonly $and -fwonly $bmux -fwonly $bwmux -fwonly $demux -fwonly $dff -fwonly $dffe -fwonly $sdff -fwonly $sdffe -fwonly $sdffce -fwonly $adff -fwonly $adffe -fwonly $aldff -fwonly $ff -fwonly $eq -fwonly $ne -fwonly $ge -fwonly $gt -fwonly $le -fwonly $lt -fwonly $logic_and -fwonly $logic_not -fwonly $logic_or -fwonly $mux -fwonly $pmux -fwonly $not -fwonly $or -fwonly $xor -fwonly $xnor -fwonly $reduce_and -fwonly $reduce_or -fwonly $reduce_xor -fwonly $reduce_xnor -fwonly $reduce_bool -fwonly $shiftx -fwonly $shift -fwonly $shl -fwonly $shr -fwonly $sshl -fwonly $sshr -fwonly $sub -fwonly $mul -fwonly $neg -fwonly $pos

# Observers are left to the induction, since a proof here would detach their
# mutated side from the assumptions
select -set observers w:*_shown %ci1 t:$equiv %i
equiv_simple -seq 1 t:$equiv @observers %d
equiv_induct -seq 1
equiv_status -assert

# ==============================================================
#  maintenance_tag_bit.ys  Slice against its queued tag bit mutant, Yosys
# ==============================================================

# Run from the work folder that holds gate.sv, observers.sv, blacklist.txt and
# clock_gate_latch.v; RTL and MODELS are the repository's rtl and tb/models
# folders.

# The whole slice is compared. The mutated queue's head port differs, and so
# do the lookup registers of the arbiter, both tag pipelines and the datapath,
# so no smaller module has ports that agree.

read_verilog -sv clock_gate_latch.v
read_verilog -sv -lib MODELS/fakeram7_128x64.sv MODELS/fakeram7_256x256.sv MODELS/fakeram7_256x32.sv
read_slang --top l2c_slice --top l2c_slice_mutant --ignore-assertions RTL/l2c_ecc_pkg.sv RTL/l2c_pkg.sv RTL/l2c_arbiter.sv RTL/l2c_bank.sv RTL/l2c_clock_gate.sv RTL/l2c_core_port.sv RTL/l2c_datapath.sv RTL/l2c_ecc_data_decode.sv RTL/l2c_ecc_data_encode.sv RTL/l2c_ecc_tag_decode.sv RTL/l2c_ecc_tag_encode.sv RTL/l2c_error_log.sv RTL/l2c_injector.sv RTL/l2c_maintenance.sv RTL/l2c_mem_port.sv RTL/l2c_refill.sv RTL/l2c_reset_sync.sv RTL/l2c_ring.sv RTL/l2c_ring_cross.sv RTL/l2c_ring_link.sv RTL/l2c_ring_regs.sv RTL/l2c_scrubber.sv RTL/l2c_selftest.sv RTL/l2c_slice.sv RTL/l2c_sweep.sv RTL/l2c_sync.sv RTL/l2c_tag_checker.sv RTL/l2c_tag_pipe.sv RTL/l2c_writeback.sv RTL/mem/l2c_ram_check.sv RTL/mem/l2c_ram_data.sv RTL/mem/l2c_ram_tag.sv gate.sv observers.sv
proc
flatten -noscopeinfo l2c_slice l2c_slice_mutant
memory -nomap
memory_map
opt -nodffe -nosdff

# Gated registers become enables of clk, so every register of clk steps once a cycle
formalff -declockgate
select -assert-none t:*ff* %ci1:+[CLK] w:* %i w:clk w:ring_clk %u %d
async2sync

# Macros and ring_clk registers cut out. Both copies read the same macro data
# and ring state, and every macro pin and ring register input is compared.
expose -evert l2c_slice/t:fakeram* l2c_slice_mutant/t:fakeram*
expose -evert-dff l2c_slice/w:ring_clk %co1:+[CLK] l2c_slice/t:*ff* %i
expose -evert-dff l2c_slice_mutant/w:ring_clk %co1:+[CLK] l2c_slice_mutant/t:*ff* %i
opt_clean

# Only ports, registers and observers are matched. The raw tag bit of each
# register that may hold it is kept apart.
splitnets w:u_maintenance.entry_q w:u_maintenance.execute_lookup_q w:u_maintenance.tag_lookup_q w:u_arbiter.lookup w:u_tag_main.result_lookup_q w:u_tag_checker.lookup_q w:u_tag_checker.u_tag_copy.result_lookup_q w:u_datapath.read_stage_q w:u_datapath.execute_stage_q w:u_error_log.data_log_address_q w:u_error_log.tag_log_address_q
select -set registers t:*ff* %co1:+[Q] w:* %i
rename -hide w:* @registers %d x:* %d w:*_shown %d w:*.sources_unread %d

# Base case: the copies agree from a start of zeros
equiv_make -make_assert -blacklist blacklist.txt l2c_slice l2c_slice_mutant start
sat -set-init-zero -seq 1 -prove-asserts -verify start

# Induction: agreeing in one cycle, they agree in the next
equiv_make -blacklist blacklist.txt l2c_slice l2c_slice_mutant equiv
hierarchy -top equiv

# Shared logic is merged forward only. A backward merge would ask for equal
# inputs wherever outputs agree, which the tag bit does not give.
equiv_struct -icells -fwd -fwonly $add -fwonly $and -fwonly $bmux -fwonly $bwmux -fwonly $demux -fwonly $dff -fwonly $dffe -fwonly $sdff -fwonly $sdffe -fwonly $sdffce -fwonly $adff -fwonly $adffe -fwonly $aldff -fwonly $ff -fwonly $eq -fwonly $ne -fwonly $ge -fwonly $gt -fwonly $le -fwonly $lt -fwonly $logic_and -fwonly $logic_not -fwonly $logic_or -fwonly $mux -fwonly $pmux -fwonly $not -fwonly $or -fwonly $xor -fwonly $xnor -fwonly $reduce_and -fwonly $reduce_or -fwonly $reduce_xor -fwonly $reduce_xnor -fwonly $reduce_bool -fwonly $shiftx -fwonly $shift -fwonly $shl -fwonly $shr -fwonly $sshl -fwonly $sshr -fwonly $sub -fwonly $mul -fwonly $neg -fwonly $pos

# Observers are left to the induction, since a proof here would detach their
# mutated side from the assumptions
select -set observers w:*_shown w:*.sources_unread %u %ci1 t:$equiv %i
equiv_simple -seq 1 t:$equiv @observers %d
equiv_induct -seq 1
equiv_status -assert

# ==============================================================
#  final_names.tcl  Net names apart from instance names
# ==============================================================

# insert_buffer numbers a new buffer and its new net each on its own, so a
# net can take the name of another buffer. The database allows it, but a
# Verilog netlist cannot hold a net and an instance of one name, and the
# sign-off's reading of F8's netlist stopped on clock_gate_delay21506. Such
# nets are renamed before the final database and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
utl::info FLW 50 "$renamed nets renamed apart from instances of the same name."

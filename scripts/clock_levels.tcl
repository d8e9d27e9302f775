# ==============================================================
#  clock_levels.tcl  Clock arrival at each level of the clk tree
# ==============================================================
#
# For each driver of the clk tree that flow/cts.tcl builds (trunk, tap,
# top, upper, middle and leaf buffers, clock-gate copies), one line: level,
# name, late rising arrival at its input and output, earliest and latest
# arrival at its loads (ps), the number of loads and its location (um).
#   env CT=SS DB=4_cts.odb OUT=levels.txt [SPEF=SS.spef] \
#     openroad -no_init -exit scripts/clock_levels.tcl
# Without SPEF the wires are estimated from the placement, as at the tree
# stage. scripts/clock_levels.py summarises the lines by level.
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set corner_tag $::env(CT)
foreach vt {LVT RVT SLVT} {
  foreach file [list asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz] { read_liberty $lib_dir/$file }
}
set dj [read [open $root/design.json]]
regexp {"macros":\s*\[([^\]]*)\]} $dj -> ml
foreach m [regexp -all -inline {[A-Za-z0-9_]+} $ml] { read_liberty $lib_dir/$m.lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $root/constraints/l2c_slice_func.sdc
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
source $root/flow/parasitics.tcl
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
proc arr {p} { set a [get_property [get_pins $p] arrival_max_rise]; return $a }
set out [open $::env(OUT) w]
foreach inst [get_cells -hier *] {
  set n [get_full_name $inst]
  set ref [get_property $inst ref_name]
  if {[regexp {^(clk_top|clk_upper|clk_middle|clk_leaf)_\d+_buf$} $n -> lvl] || [regexp {^(clk_tap|clk_trunk_\d)_buf} $n -> lvl]} {
    set a [arr $n/A]; set y [arr $n/Y]
    set net [get_nets -of_objects [get_pins $n/Y]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set la {}
    foreach l $loads { lappend la [get_property $l arrival_max_rise] }
    set la [lsort -real $la]
    set dbi [[ord::get_db_block] findInst $n]
    if {$dbi eq "NULL"} {set x 0; set y0 0} else {lassign [$dbi getLocation] x y0}
    puts $out [format "%s %s %.1f %.1f %.1f %.1f %d %.1f %.1f" $lvl $n $a $y [lindex $la 0] [lindex $la end] [llength $la] [expr $x/1000.0] [expr $y0/1000.0]]
  } elseif {[string match ICG* $ref]} {
    if {[catch {set a [arr $n/CLK]; set y [arr $n/GCLK]}]} continue
    set dbi [[ord::get_db_block] findInst $n]
    if {$dbi eq "NULL"} {set x 0; set y0 0} else {lassign [$dbi getLocation] x y0}
    set net [get_nets -of_objects [get_pins $n/GCLK]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set la {}
    foreach l $loads { lappend la [get_property $l arrival_max_rise] }
    set la [lsort -real $la]
    puts $out [format "gate %s %.1f %.1f %.1f %.1f %d %.1f %.1f" $n $a $y [lindex $la 0] [lindex $la end] [llength $la] [expr $x/1000.0] [expr $y0/1000.0]]
  }
}
close $out

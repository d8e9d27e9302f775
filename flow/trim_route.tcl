# ==============================================================
#  trim_route.tcl  Trim stage, part 1: wires beside the clock trunk
# ==============================================================

# Reads the repair stage's database and routes again, in detail, the nets
# that lie closer than the LEF's 72 nm to a wide trunk wire on M6 or M7
# (flow/trunk_spacing.tcl) and the nets listed in flow/trim_nets.txt. While
# they route, the track beside each wide trunk shape near them is blocked
# (flow/trunk_keepout.tcl). Cells do not move, so the fill stays.

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir trunk_spacing.tcl]
source [file join $flow_dir trunk_keepout.tcl]

set results $::env(RESULTS_DIR)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $results/7_eco.odb
set block [ord::get_db_block]

# --------------------------------------------------------------
#  Nets to route again
# --------------------------------------------------------------

lassign [trunk_spacing::near_wires $block] near_count near_nets
set names $near_nets
set listed [open [file join $flow_dir trim_nets.txt]]
foreach line [split [read $listed] "\n"] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  if {[$block findNet $line] eq "NULL"} {
    utl::error FLW 833 "flow/trim_nets.txt names $line, which is not a net of the database."
  }
  lappend names $line
}
close $listed
# The nets of pins that the router found without an access point in an
# earlier attempt (below) are routed afresh. The router names a pin with
# the database's escaped brackets.
if {[file exists $results/8_trim_no_access.txt]} {
  set source_file [open $results/8_trim_no_access.txt]
  foreach pin [split [string trim [read $source_file]] "\n"] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 838 "DRT-1231 named $pin, which is not in the database."
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL"} { lappend names [$net getName] }
  }
  close $source_file
}
set names [lsort -unique $names]

set around {}
foreach name $names {
  set net [$block findNet $name]
  set boxes [trunk_spacing::net_boxes $net {M1 M2 M3 M4 M5 M6 M7}]
  if {[llength $boxes] == 0} {
    utl::error FLW 834 "Net $name has no wiring to route again."
  }
  set xl [lindex $boxes 0 1]; set yl [lindex $boxes 0 2]
  set xh [lindex $boxes 0 3]; set yh [lindex $boxes 0 4]
  foreach box $boxes {
    set xl [expr {min($xl, [lindex $box 1])}]; set yl [expr {min($yl, [lindex $box 2])}]
    set xh [expr {max($xh, [lindex $box 3])}]; set yh [expr {max($yh, [lindex $box 4])}]
  }
  lappend around [list $xl $yl $xh $yh]
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 835 "[llength $names] nets routed again ($near_count shapes of [llength $near_nets] nets beside the trunk, and flow/trim_nets.txt): [join $names {, }]."

# --------------------------------------------------------------
#  Detailed routing
# --------------------------------------------------------------

# The trunk nets' wiring, to tell whether the route moved it
proc trunk_wiring {block} {
  set wiring {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    dict set wiring [$net getName] [lsort [trunk_spacing::net_boxes $net {M1 M2 M3 M4 M5 M6 M7 M8 M9}]]
  }
  return $wiring
}
set trunk_before [trunk_wiring $block]

set keepout [trunk_keepout::create $block $around]

set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_arguments -droute_end_iter 30
lappend route_arguments -verbose 1 -drc_report_iter_step 5
lappend route_arguments -output_drc $::env(REPORTS_DIR)/8_trim_route_drc.rpt

# On a routed block, detailed routing can stop with DRT-1231 (a pin without
# an access point), as in the repair stage (flow/eco_route.tcl). The pins
# are written down, and the stage runs this script again in a new process
# (flow/trim.mk), which routes their nets afresh.
utl::teeStringBegin
set failed [catch {log_cmd detailed_route {*}$route_arguments} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $stuck] == 0} {
    error $message
  }
  set marker [open $results/8_trim_no_access.txt a]
  foreach {line pin} $stuck {
    puts $marker $pin
  }
  close $marker
  error "Detailed routing stopped on [expr {[llength $stuck] / 2}] pins without access; their nets are routed afresh in the next attempt."
}

trunk_keepout::remove $keepout

set trunk_after [trunk_wiring $block]
set moved {}
dict for {name boxes} $trunk_before {
  if {[dict get $trunk_after $name] ne $boxes} { lappend moved $name }
}
if {[llength $moved]} {
  utl::warn FLW 837 "The route changed the wiring of [llength $moved] trunk nets: [join $moved {, }]."
} else {
  utl::info FLW 837 "The route left the wiring of all [dict size $trunk_before] trunk nets as it was."
}

lassign [trunk_spacing::near_wires $block] near_after
if {$near_after > 0} {
  utl::warn FLW 836 "The route left $near_after wire shapes within 72 nm of a trunk wire."
}
check_antennas -report_file $::env(REPORTS_DIR)/8_trim_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

log_cmd write_db $results/8_trim_routed.odb

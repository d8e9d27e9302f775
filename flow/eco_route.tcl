# ==============================================================
#  eco_route.tcl  Detailed routing and extraction of the repair stage
# ==============================================================

# Reads the database that eco.tcl repaired and globally routed, routes the
# changed nets in detail, fills, writes the results and times the new
# extraction at every corner against the slacks before the stage.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
source [file join [file dirname [info script]] trunk_spacing.tcl]
source [file join [file dirname [info script]] trunk_keepout.tcl]

set results $::env(RESULTS_DIR)

# Worst slack at each corner and the count of each kind of miss
proc report_figures {state} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 801 [format "%s, %s: worst setup %s ps, worst hold %s ps." $state $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
  # The fanout count is left out: sta::max_fanout_violation_count crashes
  # with two corners loaded
  utl::info FLW 802 [format "%s: %d setup and %d hold endpoints, %d slew and %d load pins over the limit." \
    $state [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Slack of every endpoint within 20 ps of failing, one line each: kind,
# corner, endpoint, slack in ps
proc endpoint_slacks {file_name} {
  set out [open $file_name w]
  foreach corner $::env(CORNERS) {
    foreach {kind delay} {setup max hold min} {
      foreach path [find_timing_paths -path_delay $delay -scenes $corner \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 20] {
        puts $out [format "%s %s %s %.2f" $kind $corner [get_full_name [$path pin]] \
                     [sta::time_sta_ui [$path slack]]]
      }
    }
  }
  close $out
}

# Endpoints that end the stage failing and worse than they began, as
# "kind corner endpoint before after"; an endpoint missing from the first
# file had at least 20 ps of slack before
proc endpoints_made_worse {before_file after_file} {
  set before {}
  set source_file [open $before_file]
  foreach line [split [read $source_file] "\n"] {
    if {[llength $line] == 4} { dict set before [lrange $line 0 2] [lindex $line 3] }
  }
  close $source_file
  set worse {}
  set source_file [open $after_file]
  foreach line [split [read $source_file] "\n"] {
    if {[llength $line] != 4} continue
    set key [lrange $line 0 2]
    set after [lindex $line 3]
    set earlier [expr {[dict exists $before $key] ? [dict get $before $key] : 20.0}]
    if {$after < 0 && $after < $earlier - 0.5} { lappend worse [list {*}$key $earlier $after] }
  }
  close $source_file
  return [lsort -real -index 4 $worse]
}

# Signal nets, clock nets left out, with a wire on the layers that meets
# one of the boxes {xl yl xh yh} in um
proc nets_in_boxes {block boxes {layers {M1 M2 M3 M4}}} {
  set dbu [$block getDbUnitsPerMicron]
  set windows [lmap box $boxes {lmap v $box {expr {round($v * $dbu)}}}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
        || [$net getNonDefaultRule] ne "NULL"} continue
    foreach box [trunk_spacing::net_boxes $net $layers] {
      lassign $box - oxl oyl oxh oyh
      foreach window $windows {
        lassign $window xl yl xh yh
        if {$oxh >= $xl && $oxl <= $xh && $oyh >= $yl && $oyl <= $yh} {
          dict set found [$net getName] 1
          break
        }
      }
      if {[dict exists $found [$net getName]]} break
    }
  }
  return [dict keys $found]
}

# The nets around a pin that had no access point: its own net and the
# signal nets with a wire on M1 to M3 within 0.5 um of its cell. The router
# names a pin with the database's escaped brackets.
proc nets_around_pin {block pin} {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "DRT-1231 named $pin, which is not in the database."
  }
  set names {}
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {$net ne "NULL"} { lappend names [$net getName] }
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  lappend names {*}[nets_in_boxes $block [list [list \
    [expr {[$box xMin] / double($dbu) - 0.5}] [expr {[$box yMin] / double($dbu) - 0.5}] \
    [expr {[$box xMax] / double($dbu) + 0.5}] [expr {[$box yMax] / double($dbu) + 0.5}]]] {M1 M2 M3}]
  return [lsort -unique $names]
}

# Wiring removed from nets, which then route from their guides
proc remove_wiring {block names reason} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 808 "Wiring of [llength $names] nets removed ($reason): [join $names {, }]."
}

# --------------------------------------------------------------
#  Repaired design
# --------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $results/7_eco_placed.odb
set block [ord::get_db_block]

# Pins without an access point in an earlier attempt: the nets around
# them are routed afresh
if {[file exists $results/7_eco_no_access.txt]} {
  set source_file [open $results/7_eco_no_access.txt]
  foreach pin [lsort -unique [split [string trim [read $source_file]] "\n"]] {
    remove_wiring $block [nets_around_pin $block $pin] "around $pin, without an access point before"
  }
  close $source_file
}

# --------------------------------------------------------------
#  Detailed routing
# --------------------------------------------------------------

# Other wires beside the wide trunk wires, before the route (flow/trunk_spacing.tcl)
set near_before [lindex [trunk_spacing::near_wires $block] 0]

# Detailed routing takes the flow's own arguments
set route_arguments {}
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# The flow's own limit of 30 rounds (flow/detail_route.tcl)
lappend route_arguments -droute_end_iter 30
lappend route_arguments -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_arguments $::env(DETAILED_ROUTE_ARGS)
}
lappend route_arguments -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt

# On a routed block, detailed routing can stop with DRT-1231 (a pin without
# an access point) on a net that the repair did not touch, and the same
# input stops it again. The wiring of the nets around each such pin is
# removed and the route is made again, up to three times in this process.
# The pins are also written down: if the stage still fails, it runs this
# script again in a new process (flow/eco.mk), which clears around them
# before its first route. The clean-up rounds below route through the same
# procedure.
proc route_in_detail {route_arguments results} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_arguments} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} return
    set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {[llength $stuck] == 0} {
      error $message
    }
    set marker [open $results/7_eco_no_access.txt a]
    foreach {line pin} $stuck {
      puts $marker $pin
    }
    close $marker
    if {$try == 3} {
      error "Detailed routing stopped on pins without access in $try routes; the next attempt clears around them."
    }
    foreach {line pin} $stuck {
      remove_wiring $block [nets_around_pin $block $pin] "around $pin, without an access point"
    }
  }
}
# The cells of each net without wiring, as {xl yl xh yh} in database units
proc unrouted_areas {block} {
  set areas {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] < 2} continue
    lassign [lindex $boxes 0] xl yl xh yh
    foreach box $boxes {
      lassign $box bxl byl bxh byh
      set xl [expr {min($xl, $bxl)}]; set yl [expr {min($yl, $byl)}]
      set xh [expr {max($xh, $bxh)}]; set yh [expr {max($yh, $byh)}]
    }
    lappend areas [list $xl $yl $xh $yh]
  }
  return $areas
}

# The track beside each wide trunk shape near the nets that route afresh
# is blocked while they route (flow/trunk_keepout.tcl). The strips must
# stand before the first route of the process: in run F33 the strips that
# the clean-up rounds laid after it did not keep the router off that track,
# which laid _27745_ through one in both rounds.
set keepout [trunk_keepout::create $block [unrouted_areas $block]]
route_in_detail $route_arguments $results

# Antennas as in the flow's routing step
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {incr round} {
    log_cmd detailed_route {*}$route_arguments
  }
}
trunk_keepout::remove $keepout
# --------------------------------------------------------------
#  Clean-up rounds
# --------------------------------------------------------------

# Two kinds of fault can stand after the route:
#   - wires of other nets closer than the LEF's 72 nm to a wide trunk wire
#     on M6 or M7 (flow/trunk_spacing.tcl), which the router's own check
#     does not report while it routes, on nets that it routed or moved;
#   - the markers of the router's report, such as a signal wire against the
#     M3 bar of a supply stack (flow/pdn.tcl) that the router's last rounds
#     could not clear.
# Each round removes the wiring of the nets beside the trunk, of the signal
# nets of each marker and of the other signal nets with a wire on M1 to M4
# within the window of a marker, and routes them again in detail from
# their guides. The rounds lay keep-out strips beside the trunk shapes
# within 20 um of them as well, although in run F33 such strips, laid after
# the process's first route, did not keep the router off the trunk's
# track. The clock nets are left to the tree, unless a marker names them.
# A fault that outlives the last round is reported below and left to the
# sign-off.
set cleanup_rounds 2
set cleanup_window 0.6

# Markers of a report of the router, each as {type layer xl yl xh yh nets}
# with the box in um and the names of the nets that it names
proc route_markers {file_name} {
  set markers {}
  if {![file exists $file_name]} {
    error "The router's report $file_name is missing."
  }
  set source_file [open $file_name]
  set text [read $source_file]
  close $source_file
  set blocks [lrange [regexp -all -inline -indices {violation type:} $text] 0 end]
  set starts [lmap item $blocks {lindex $item 0}]
  lappend starts [string length $text]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set chunk [string range $text [lindex $starts $i] [expr {[lindex $starts $i+1] - 1}]]
    if {![regexp {violation type: ([^\n]+)} $chunk -> type]} {
      error "Unread marker in $file_name: $chunk"
    }
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
            $chunk -> xl yl xh yh layer]} {
      error "Unread marker in $file_name: $chunk"
    }
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $chunk] { lappend nets $name }
    lappend markers [list [string trim $type] $layer $xl $yl $xh $yh [lsort -unique $nets]]
  }
  return $markers
}

set drc_report $::env(REPORTS_DIR)/7_eco_route_drc.rpt
for {set round 1} {$round <= $cleanup_rounds} {incr round} {
  lassign [trunk_spacing::near_wires $block] near_count near_nets
  set markers [route_markers $drc_report]
  utl::info FLW 823 "Clean-up round $round: $near_count shapes of [llength $near_nets] nets beside the trunk, [llength $markers] markers of the router."
  if {$near_count == 0 && [llength $markers] == 0} break
  set names $near_nets
  set windows {}
  foreach marker $markers {
    lassign $marker type layer xl yl xh yh nets
    utl::info FLW 824 "Marker $type on $layer at ($xl, $yl) - ($xh, $yh) um: [join $nets {, }]."
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::warn FLW 827 "The router's marker names $name, which is not a net of the database."
        continue
      }
      if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
      lappend names $name
    }
    lappend windows [list [expr {$xl - $cleanup_window}] [expr {$yl - $cleanup_window}] \
                       [expr {$xh + $cleanup_window}] [expr {$yh + $cleanup_window}]]
  }
  if {[llength $windows]} {
    lappend names {*}[nets_in_boxes $block $windows]
  }
  set names [lsort -unique $names]
  set around {}
  foreach name $names {
    set net [$block findNet $name]
    set boxes [trunk_spacing::net_boxes $net {M1 M2 M3 M4 M5 M6 M7}]
    if {[llength $boxes]} {
      lassign [lindex $boxes 0] - xl yl xh yh
      foreach box $boxes {
        lassign $box - bxl byl bxh byh
        set xl [expr {min($xl, $bxl)}]; set yl [expr {min($yl, $byl)}]
        set xh [expr {max($xh, $bxh)}]; set yh [expr {max($yh, $byh)}]
      }
      lappend around [list $xl $yl $xh $yh]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 825 "Clean-up round $round: [llength $names] nets routed again: [join $names {, }]."
  set keepout [trunk_keepout::create $block $around]
  route_in_detail $route_arguments $results
  trunk_keepout::remove $keepout
}
if {$round > $cleanup_rounds} {
  lassign [trunk_spacing::near_wires $block] near_count near_nets
  set markers [route_markers $drc_report]
  utl::warn FLW 826 "After $cleanup_rounds clean-up rounds: $near_count shapes of [llength $near_nets] nets beside the trunk, [llength $markers] markers of the router."
}

# The same count after the route: the rerouted nets stay below M6
# (flow/eco.tcl), so any wire found here is one that the router moved
set near_after [lindex [trunk_spacing::near_wires $block] 0]
if {$near_after > $near_before} {
  utl::warn FLW 822 "The route left [expr {$near_after - $near_before}] more wire shapes within 72 nm of a trunk wire than it found."
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

# --------------------------------------------------------------
#  Fill
# --------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# --------------------------------------------------------------
#  Results
# --------------------------------------------------------------

log_cmd write_db $results/7_eco.odb

deleteRoutingObstructions
log_cmd write_def $results/7_eco.def
log_cmd write_verilog -remove_cells [find_physical_only_masters] $results/7_eco.v

# --------------------------------------------------------------
#  Extraction
# --------------------------------------------------------------

# The flow's own extraction, as in its final report
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $results/7_eco.spef
file delete $::env(DESIGN_NAME).totCap

set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $results/7_eco.spef
}
# Port delays count from the mean clock arrival, found on the extraction
source $::env(ECO_SDC)
report_figures "After ECO, 7_eco.spef"
endpoint_slacks $::env(REPORTS_DIR)/7_eco_slack_after.txt
set worse [endpoints_made_worse $::env(REPORTS_DIR)/7_eco_slack_before.txt $::env(REPORTS_DIR)/7_eco_slack_after.txt]
foreach item [lrange $worse 0 19] {
  utl::info FLW 807 [format "Worse and failing: %s %s %s, %.2f ps before, %.2f ps after." {*}$item]
}
utl::info FLW 806 "[llength $worse] endpoints end the stage failing and worse than they began."

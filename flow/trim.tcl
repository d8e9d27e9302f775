# ==============================================================
#  trim.tcl  Trim stage, part 2: threshold-voltage swaps on the extraction
# ==============================================================

# Reads the repair stage's database (7_eco.odb) and its extraction
# (7_eco.spef) and times them at the slow, typical and fast corners as the
# sign-off does. It then
# changes cells only to another threshold-voltage flavour of the same cell,
# which keeps the cell's outline and pins, so that no wire changes and the
# extraction stays exact:
#   1. setup at the slow corner: cells on failing paths to the fastest
#      flavour (SL), where their pins keep hold slack;
#   2. signal slew: drivers of nets over the slew limit to SL;
#   3. clock skew: leaf clock drivers whose registers lead the rest by more
#      than the skew bar to a slower flavour (L, then R);
#      clock slew: drivers of clock pins over the typical corner's bar back
#      to SL;
#   4. hold: cells on failing hold paths to the slowest flavour (R), where
#      their pins keep setup slack and their nets keep the slew limit.
# Every swap is kept only where the timer, on the extraction, finds it
# does what it was for and breaks nothing that the step guards.

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)

# Worst slack at each corner and the count of each kind of miss
proc report_figures {state} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 801 [format "%s, %s: worst setup %s ps, worst hold %s ps." $state $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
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
# "kind corner endpoint before after"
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

# --------------------------------------------------------------
#  Flavours
# --------------------------------------------------------------

# The flavours from fastest to slowest
set ::flavours {SL L R}

proc flavour {inst} {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} { return $vt }
  return ""
}

proc flavour_master {inst vt} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "_ASAP7_75t_$vt" name
  return [[ord::get_db] findMaster $name]
}

# A swap, with the flavour before, written to the swap log
proc swap {inst vt reason} {
  set master [flavour_master $inst $vt]
  if {$master eq "NULL"} { return 0 }
  set before [[$inst getMaster] getName]
  $inst swapMaster $master
  puts $::swap_log [format "%-10s %s %s -> %s" $reason [$inst getName] $before [$master getName]]
  return 1
}

proc unswap {inst master_name} {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  puts $::swap_log [format "%-10s %s back to %s" undo [$inst getName] $master_name]
}

# Worst slack of a cell's pins, in ps, of the kind (max or min). The cell
# is the timer's.
proc cell_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The timer's cells of a path's data part, without ports, macros, clock
# gates and the cells of the clock network (a pin that a clock reaches as
# a clock: the launch clock's buffers are on a path too, and in run F25
# the trim stage's hold step slowed five clock buffers, which left
# setup at SS at -7.0 ps). Registers are left out when the cells are to be made
# faster: a faster register would also shorten the scan shift paths from
# it, which this session does not time. The cells, not the path: the
# timer's path objects do not outlive a change of the netlist.
proc path_cells {path_end with_registers} {
  set cells {}
  set seen {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    if {[llength [get_property $pin clocks]] > 0} continue
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    if {!$with_registers && [$master isSequential]} continue
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend cells $cell
  }
  return $cells
}

# Pins over the slew limit at any corner, with their slews in ps
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $slew} { dict set pins $pin $slew }
    }
  }
  return $pins
}

# Slew of a pin at the typical corner, in ps
proc typical_slew {pin} {
  set worst 0
  set scenes [list [sta::find_scene typical]]
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# --------------------------------------------------------------
#  Routed design and its extraction
# --------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $results/7_eco.odb
set block [ord::get_db_block]

# The repair stage's extraction of this very wiring (flow/eco_route.tcl).
# The database is not extracted again here: the extraction reorders the
# wires that it reads, and run F27, which extracted here and wrote the
# database after it, wrote every net's wiring in another order, with which
# the sign-off found eight places where the database and the GDS disagree.
file copy -force $results/7_eco.spef $results/8_trim.spef

set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $results/8_trim.spef
}
# Port delays count from the mean clock arrival, found on the extraction
# (flow/eco.tcl)
source $::env(ECO_SDC)
report_figures "Before trim, 8_trim.spef"

set ::swap_log [open $::env(REPORTS_DIR)/8_trim_swaps.txt w]

# --------------------------------------------------------------
#  1. Setup
# --------------------------------------------------------------

# Each endpoint below the margin at the slow corner: the cells of its worst
# path go to SL one by one, most hold slack first, while the cell's pins
# keep the hold bar at every corner and the endpoint gains.
set setup_margin 5.0
set setup_hold_bar 10.0
set setup_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set work {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend work [list [$path_end pin] [path_cells $path_end 0]]
  }
  if {[llength $work] == 0} break
  set changed 0
  foreach item $work {
    lassign $item pin cells
    set candidates {}
    foreach cell $cells {
      if {[flavour [sta::sta_to_db_inst $cell]] in {"" SL}} continue
      lappend candidates [list $cell [cell_slack $cell min]]
    }
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      set slack [get_property $pin slack_max]
      if {$slack >= $setup_margin} break
      set cell [lindex $candidate 0]
      set inst [sta::sta_to_db_inst $cell]
      if {[cell_slack $cell min] < $setup_hold_bar} continue
      set old [[$inst getMaster] getName]
      swap $inst SL setup
      if {[get_property $pin slack_max] < $slack + 0.5 || [cell_slack $cell min] < $setup_hold_bar} {
        unswap $inst $old
      } else {
        incr setup_swaps
        set changed 1
      }
    }
  }
  if {!$changed} break
}
utl::info FLW 840 "Setup: $setup_swaps cells to SL."
report_figures "After the setup swaps"

# --------------------------------------------------------------
#  2. Signal slew
# --------------------------------------------------------------

# The driver of each net over the limit goes to SL, where the cell's pins
# keep the hold bar at every corner (or keep what they had, if less).
set slew_hold_bar 5.0
set slew_swaps 0
set slew_left {}
dict for {pin_name slew} [slew_violators] {
  set pin [get_pins $pin_name]
  if {[llength [get_property $pin clocks]] > 0} continue
  # A swap for another pin of the same net may have mended it
  if {![dict exists [slew_violators] $pin_name]} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver eq "" || [$driver is_top_level_port]} {
    dict set slew_left $pin_name "driven by a port"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  if {[flavour $inst] in {"" SL}} {
    dict set slew_left $pin_name "driver [$inst getName] already SL"
    continue
  }
  if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    dict set slew_left $pin_name "driver [$inst getName] is a register"
    continue
  }
  set hold_before [cell_slack $cell min]
  set count_before [sta::max_slew_violation_count]
  set old [[$inst getMaster] getName]
  swap $inst SL slew
  if {[sta::max_slew_violation_count] >= $count_before
      || [cell_slack $cell min] < min($hold_before, $slew_hold_bar)} {
    unswap $inst $old
    dict set slew_left $pin_name "SL driver [$inst getName] did not serve"
  } else {
    incr slew_swaps
  }
}
utl::info FLW 841 "Slew: $slew_swaps drivers to SL; [sta::max_slew_violation_count] pins over the limit."
report_figures "After the slew swaps"

# --------------------------------------------------------------
#  3. Clock skew
# --------------------------------------------------------------

# The registers of clk are grouped by the driver of their clock net. A
# group whose earliest register, late at the slow corner, leads the latest
# register of the design by more than the skew bar has its driver moved to
# a slower flavour, L and then R, where the group stays below the latest
# register less 2 ps, its clock pins keep the typical corner's clock-slew
# bar, and its registers' pins keep their setup and hold slack or the
# margins.
set skew_bar 88.0
set clock_slew_bar 56.0
set skew_margin 5.0
set groups {}
set latest 0
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  dict lappend groups [get_full_name $driver] [get_full_name $pin]
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
proc group_arrivals {pins} {
  set arrivals [lmap name $pins {get_property [get_pins $name] arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc group_guard {pins} {
  set figures {}
  foreach name $pins {
    set cell [get_cells -of_objects [get_pins $name]]
    lappend figures [list [cell_slack $cell max] [cell_slack $cell min] [typical_slew [get_pins $name]]]
  }
  return $figures
}
proc guard_kept {before after margin slew_bar} {
  foreach old $before new $after {
    lassign $old setup_old hold_old
    lassign $new setup_new hold_new slew_new
    if {$setup_new < min($setup_old, $margin) || $hold_new < min($hold_old, $margin)
        || $slew_new > $slew_bar} { return 0 }
  }
  return 1
}
set skew_swaps 0
dict for {driver_name pins} $groups {
  lassign [group_arrivals $pins] early late
  if {$early >= $latest - $skew_bar} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver_name]]]
  if {[flavour $inst] ne "SL"} continue
  set before [group_guard $pins]
  set original [[$inst getMaster] getName]
  set kept ""
  foreach vt {L R} {
    if {![swap $inst $vt skew]} break
    lassign [group_arrivals $pins] new_early new_late
    if {$new_late > $latest - 2.0 || ![guard_kept $before [group_guard $pins] $skew_margin $clock_slew_bar]} {
      break
    }
    set kept [list $vt $new_early $new_late]
    if {$new_early >= $latest - $skew_bar} break
  }
  if {$kept eq ""} {
    unswap $inst $original
    continue
  }
  if {[flavour $inst] ne [lindex $kept 0]} { swap $inst [lindex $kept 0] skew }
  incr skew_swaps
  utl::info FLW 842 [format "Clock driver %s to %s: its registers from %.1f-%.1f to %.1f-%.1f ps." \
    [$inst getName] [lindex $kept 0] $early $late [lindex $kept 1] [lindex $kept 2]]
}
set arrivals {}
dict for {driver_name pins} $groups { lappend arrivals {*}[group_arrivals $pins] }
utl::info FLW 843 [format "Clock skew: %d drivers slower; registers of clk from %.1f to %.1f ps at the slow corner." \
  $skew_swaps [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_figures "After the clock swaps"

# --------------------------------------------------------------
#  Clock slew
# --------------------------------------------------------------

# Clock pins of registers and macros over the typical corner's bar, each as
# {pin slew_ps driver_pin}. The slew over all corners, which the slow corner
# gives, picks the pins to look at.
proc clock_slews_over {bar} {
  set over {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] <= $bar} continue
    set slew [typical_slew $pin]
    if {$slew <= $bar} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    lappend over [list [get_full_name $pin] $slew [expr {$driver eq "" ? "" : [get_full_name $driver]}]]
  }
  return $over
}

# A clock pin over the bar at the typical corner, which the sign-off judges
# at 60 ps, has its driver moved back to SL, the fastest flavour, where that
# lowers the count of such pins. The repair stage mended the clock slew
# before its route, and nothing after it looks again, so a leaf net that the
# route lengthened is found here.
set clock_slew_final_bar 58.0
set clock_slew_swaps 0
set clock_slew_left {}
set clock_over [clock_slews_over $clock_slew_final_bar]
utl::info FLW 846 "Clock slew: [llength $clock_over] clock pins over $clock_slew_final_bar ps at the typical corner."
set drivers {}
foreach item $clock_over {
  lassign $item pin_name slew driver_name
  dict lappend drivers $driver_name [list $pin_name $slew]
}
dict for {driver_name pins} $drivers {
  if {$driver_name eq "" || [[get_pins $driver_name] is_top_level_port]} {
    dict set clock_slew_left $driver_name "driven by a port"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver_name]]]
  if {[flavour $inst] in {"" SL}} {
    dict set clock_slew_left $driver_name "driver [$inst getName] ([[$inst getMaster] getName]) already SL"
    continue
  }
  set count_before [llength $clock_over]
  set old [[$inst getMaster] getName]
  swap $inst SL clock_slew
  set clock_after [clock_slews_over $clock_slew_final_bar]
  if {[llength $clock_after] >= $count_before} {
    unswap $inst $old
    dict set clock_slew_left $driver_name "SL driver [$inst getName] did not serve"
  } else {
    set clock_over $clock_after
    incr clock_slew_swaps
  }
}
set clock_over [clock_slews_over $clock_slew_final_bar]
utl::info FLW 847 "Clock slew: $clock_slew_swaps drivers back to SL; [llength $clock_over] clock pins over $clock_slew_final_bar ps at the typical corner."
foreach item [lrange [lsort -real -decreasing -index 1 $clock_over] 0 19] {
  lassign $item pin_name slew driver_name
  set reason [expr {[dict exists $clock_slew_left $driver_name] ? [dict get $clock_slew_left $driver_name] : ""}]
  utl::warn FLW 848 [format "Clock slew left at %s: %.1f ps at the typical corner, driven by %s%s." \
    $pin_name $slew $driver_name [expr {$reason eq "" ? "" : ", $reason"}]]
}
report_figures "After the clock slew swaps"

# --------------------------------------------------------------
#  4. Hold
# --------------------------------------------------------------

# Each endpoint below the margin at any corner: the cells of its worst hold
# path go to R one by one, most setup slack first, while the cell's pins
# keep the setup bar at the slow corner and no net goes over the slew limit.
set hold_margin 3.0
set hold_setup_bar 20.0
set hold_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set work {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend work [list [$path_end pin] [path_cells $path_end 1]]
  }
  if {[llength $work] == 0} break
  set changed 0
  foreach item $work {
    lassign $item pin cells
    set candidates {}
    foreach cell $cells {
      if {[flavour [sta::sta_to_db_inst $cell]] in {"" R}} continue
      lappend candidates [list $cell [cell_slack $cell max]]
    }
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      set slack [get_property $pin slack_min]
      if {$slack >= $hold_margin} break
      set cell [lindex $candidate 0]
      set inst [sta::sta_to_db_inst $cell]
      if {[cell_slack $cell max] < $hold_setup_bar} continue
      set old [[$inst getMaster] getName]
      set slews [sta::max_slew_violation_count]
      swap $inst R hold
      if {[get_property $pin slack_min] < $slack + 0.5 || [cell_slack $cell max] < $hold_setup_bar
          || [sta::max_slew_violation_count] > $slews} {
        unswap $inst $old
      } else {
        incr hold_swaps
        set changed 1
      }
    }
  }
  if {!$changed} break
}
utl::info FLW 844 "Hold: $hold_swaps cells to R."
close $::swap_log

# --------------------------------------------------------------
#  Results
# --------------------------------------------------------------

report_figures "After trim, 8_trim.spef"
dict for {pin_name reason} $slew_left {
  utl::info FLW 845 "Slew left at $pin_name: $reason."
}
endpoint_slacks $::env(REPORTS_DIR)/8_trim_slack_after.txt
set worse [endpoints_made_worse $::env(REPORTS_DIR)/7_eco_slack_after.txt $::env(REPORTS_DIR)/8_trim_slack_after.txt]
foreach item [lrange $worse 0 19] {
  utl::info FLW 807 [format "Worse and failing: %s %s %s, %.2f ps before, %.2f ps after." {*}$item]
}
utl::info FLW 806 "[llength $worse] endpoints end the stage failing and worse than they began."

log_cmd write_db $results/8_trim.odb
log_cmd write_verilog -remove_cells [find_physical_only_masters] $results/8_trim.v
file copy -force $results/7_eco.sdc $results/8_trim.sdc

# ==============================================================
#  eco.tcl  Repair of the last misses on the routed layout
# ==============================================================

# The stage reads the finished database and its extraction, which is the
# sign-off's own (the same rules and via resistances; run F17's two SPEF
# files differ only in their date and divider), into the slow, typical and
# fast corners. It mends the clock slew at the typical corner, delays the
# clock of tag macros that miss setup at their inputs, swaps threshold
# voltages for setup at the slow corner and mends hold at every corner. It moves only new and
# resized cells, routes again only the nets whose pins changed and the
# nets of the router's last faults, extracts again and compares every
# endpoint's slack with its slack before the stage.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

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

# A master's name without its threshold-voltage flavour. The flavours of a
# cell share outline and pins, so a swap between them keeps the routing.
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

# Pins of every signal net, each with the footprint, location and
# orientation of its instance
proc net_pins {block} {
  set pins_of {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
                      {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set pins_of [$net getName] [lsort $pins]
  }
  return $pins_of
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

# Clock pins of registers and macros whose slew at the typical corner is
# over the bar, each with its slew in ps. The slew over all corners, which
# the slow corner gives, picks the pins to look at.
proc clock_slews_over {bar} {
  set scenes [list [sta::find_scene typical]]
  set over {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] <= $bar} continue
    set worst 0
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
      }
    }
    if {$worst > $bar} { lappend over [list [get_full_name $pin] $worst] }
  }
  return $over
}

# --------------------------------------------------------------
#  Routed design
# --------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $results/6_final.odb
set block [ord::get_db_block]

# Port delays count from the built tree
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The flow's extraction uses the sign-off's rules and via resistances, and
# is read into every corner.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $results/6_final.spef
}
# Port delays count from the mean clock arrival at the registers, which the
# SDC finds when it is read. Read before the extraction, it found it on
# unannotated wires: on run F17 this session then read hold at FF 5.5 ps
# better than the sign-off (-21.8 against -27.3 ps); read again after it
# with every input 12 ps earlier, the same paths read -39.5 ps, that is
# -27.5 ps without the 12. So the SDC is read again here.
source $::env(ECO_SDC)
# The constraints as the flow gives them go with the repaired database
write_sdc -no_timestamp $results/7_eco.sdc
report_figures "Before ECO, 6_final.spef"
endpoint_slacks $::env(REPORTS_DIR)/7_eco_slack_before.txt

# Input ports. The mean clock arrival that their delays count from moves
# with the repair: on run E4 the sign-off took another register as its
# reference, and the mem_req_ready paths lost 2.9 ps and the port 1 inputs
# missed hold at FF by 1.0 ps (p1_req_wstrb[7]). The repair therefore
# times every input 10 ps later for setup and 8 ps earlier for hold, on
# top of the margins below: the SDC is read again with set_input_delay
# moving each -max value up and each -min value down. The figures before
# and after the stage use the plain SDC.
set ::input_setup_margin 10
set ::input_hold_margin 8
rename set_input_delay eco_plain_set_input_delay
proc set_input_delay {args} {
  foreach {flag sign margin} [list -max 1 $::input_setup_margin -min -1 $::input_hold_margin] {
    set at [lsearch -exact $args $flag]
    if {$at >= 0 && [string is double -strict [lindex $args $at+1]]} {
      lset args $at+1 [expr {[lindex $args $at+1] + $sign * $margin}]
    }
  }
  uplevel 1 [list eco_plain_set_input_delay {*}$args]
}
source $::env(ECO_SDC)
rename set_input_delay {}
rename eco_plain_set_input_delay set_input_delay
report_figures "Repair constraints (inputs 10 ps later for setup, 8 ps earlier for hold)"

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [footprint [$inst getMaster]]
}

# --------------------------------------------------------------
#  Incremental routing session
# --------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

log_cmd remove_fillers
set pins_before [net_pins $block]
log_cmd global_route -start_incremental

# --------------------------------------------------------------
#  Repair
# --------------------------------------------------------------

# Repair runs on the extracted parasitics. Without a source of estimates the
# resizer times every net that it changes without wire (EST-0027), so the
# changed nets are estimated from placement, and every other net keeps its
# extraction.
est::set_parasitics_src placement

# The points {x y} in the given number of groups by place (k-means from
# centres spread along x, 20 rounds); returns each point's group
proc pin_groups {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    lappend centres [lindex $sorted [expr {int(($group + 0.5) * [llength $points] / $count)}]]
  }
  set assignment {}
  for {set round 0} {$round < 20} {incr round} {
    set assignment {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lappend assignment $best
    }
    for {set group 0} {$group < $count} {incr group} {
      set sx 0
      set sy 0
      set n 0
      foreach point $points member $assignment {
        if {$member != $group} continue
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
        incr n
      }
      if {$n} { lset centres $group [list [expr {$sx / $n}] [expr {$sy / $n}]] }
    }
  }
  return $assignment
}

# Clock slew at the typical corner. A clock driver whose pins are over the
# bar less 2 ps is made stronger; where it is already the strongest of its
# kind, copies of it take the pins over 10 ps below the bar, split by place
# into one group for every 8 pins or part of 8, each copy at its group's
# centre, so that their wires are short and their arrival stays near the
# rest.
set clock_slew_bar 58.0
set clock_fixes 0
set by_driver {}
foreach item [clock_slews_over $clock_slew_bar] {
  lassign $item pin_name slew
  set pin [get_pins $pin_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  dict lappend by_driver [get_full_name $driver] $pin_name
  utl::info FLW 810 [format "Clock pin %s: %.1f ps at the typical corner, driven by %s." \
    $pin_name $slew [get_full_name $driver]]
}
dict for {driver_name pin_names} $by_driver {
  # The database escapes the brackets of names, so cells and pins are
  # taken from the timer's objects
  set driver [get_pins $driver_name]
  if {[$driver is_top_level_port]} {
    utl::warn FLW 814 "Clock slew at $pin_names comes from the port $driver_name: left."
    continue
  }
  set output [sta::sta_to_db_pin $driver]
  set inst [$output getInst]
  set net [$output getNet]
  set master [$inst getMaster]
  # A stronger cell of the same kind and threshold voltage: ICGx8DC for
  # ICGx5, BUFx24 for BUFx16f, by the name's kind and its flavour suffix
  set stronger {}
  if {[regexp {^([A-Z0-9]+)x[0-9p]+[A-Za-z]*_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} {
    set area [expr {[$master getWidth] * [$master getHeight]}]
    foreach library [[ord::get_db] getLibs] {
      foreach other [$library getMasters] {
        if {[regexp "^${kind}x\[0-9p\]+\[A-Za-z\]*_${flavour}\$" [$other getName]]
            && [$other getWidth] * [$other getHeight] > $area} {
          lappend stronger [list [$other getName] [expr {[$other getWidth] * [$other getHeight]}]]
        }
      }
    }
  }
  if {[llength $stronger]} {
    set choice [lindex [lsort -integer -index 1 $stronger] 0 0]
    $inst swapMaster [[ord::get_db] findMaster $choice]
    utl::info FLW 811 "Clock driver [$inst getName] made stronger, [$master getName] to $choice."
  } else {
    # The copies take every pin of the net within 10 ps of the bar. The
    # pins are split by place (pin_groups) into one group for every 8 pins
    # or part of 8, so a group can hold more than 8 (run F32: 6, 5, 7 and
    # 10 of 28), each with a copy of its own at the group's centre. In the
    # sign-off of a build of commit 8a2108f, where a single copy of
    # ICGx8DC took 28 such pins spread over 18 by 25 um, one of them
    # (u_refill.buffer_q[436]) read 98.0 ps at TT against 60 ps, and 24
    # clock pins were over the limit.
    set moved {}
    set points {}
    foreach item [clock_slews_over [expr {$clock_slew_bar - 10.0}]] {
      set iterm [sta::sta_to_db_pin [get_pins [lindex $item 0]]]
      if {[$iterm getNet] eq $net} {
        lappend moved $iterm
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set groups [expr {int(ceil([llength $moved] / 8.0))}]
    set assignment [pin_groups $points $groups]
    for {set group 0} {$group < $groups} {incr group} {
      set members {}
      for {set i 0} {$i < [llength $moved]} {incr i} {
        if {[lindex $assignment $i] == $group} { lappend members $i }
      }
      if {[llength $members] == 0} continue
      set copy [odb::dbInst_create $block $master "[$inst getName]_eco_copy$group"]
      set copy_net [odb::dbNet_create $block "[$net getName]_eco_copy$group"]
      $copy_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {$other eq $net} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
        } else {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $other
        }
      }
      set x 0
      set y 0
      foreach i $members {
        set iterm [lindex $moved $i]
        $iterm disconnect
        $iterm connect $copy_net
        lassign [lindex $points $i] px py
        incr x $px
        incr y $py
      }
      $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $copy setPlacementStatus PLACED
      utl::info FLW 812 "Clock driver [$inst getName] is the strongest of its kind: copy $group drives [llength $members] of its pins."
    }
  }
  incr clock_fixes
}
utl::info FLW 813 "$clock_fixes clock drivers changed for the slew at the typical corner."

# --------------------------------------------------------------
#  Tag macro clock
# --------------------------------------------------------------

# The tag macros' read paths have over 200 ps of setup slack at the slow
# corner, while their address inputs miss it (run F23: -34.0 ps from
# u_port1.candidate[4] to u_tag_ram1 addr_in[5], with the macro clocked
# 104 ps ahead of the mean register arrival and its read paths at
# +224 ps). The tree stage sets the macros' lead on placement estimates,
# which on F23 put all four at 67 ps. Here, on the extraction, a tag macro
# whose inputs miss setup gets a buffer at its clock pin, one a round,
# while its read paths keep 80 ps and its address and enable inputs keep
# 20 ps of hold at the fast corner, so that no hold buffer lands on the
# address paths. The write data inputs come straight from registers with
# ample setup slack, and the hold pass below mends them. The buffers go
# between the macro's own clock buffer and its pin, so that the long group
# net keeps its wiring: on trial E5 they went ahead of that buffer, the
# group net was routed again below M6, and the fast corner came out 8 ps
# later than this session's estimate, which left write data hold at
# -15.5 ps.
proc worst_pin_slack {pins property} {
  # Pin properties are in ps, a path's slack in seconds
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc read_path_slack {macro} {
  set paths [find_timing_paths -from [get_pins $macro/clk] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { return 1e9 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set dbu [$block getDbUnitsPerMicron]
set tag_delays 0
foreach macro {u_tag_ram0.u_macro u_tag_ram1.u_macro u_tag_ram2.u_macro u_tag_ram3.u_macro} {
  set inputs [get_pins -quiet "$macro/addr_in* $macro/wd_in* $macro/ce_in $macro/we_in $macro/w_mask_in*"]
  set controls [get_pins -quiet "$macro/addr_in* $macro/ce_in $macro/we_in"]
  set clock_pin [sta::sta_to_db_pin [get_pins $macro/clk]]
  set box [$clock_pin getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  for {set round 0} {$round < 5} {incr round} {
    set setup [worst_pin_slack $inputs slack_max]
    set hold [worst_pin_slack $controls slack_min]
    set read [read_path_slack $macro]
    utl::info FLW 816 [format "%s: inputs %.1f ps of setup, address %.1f ps of hold, read paths %.1f ps of setup." \
      $macro $setup $hold $read]
    if {$setup >= 5.0 || $read < 80.0 || $hold < 20.0} {
      break
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins $macro/clk] -location $location \
      -buffer_name clock_tag_delay_buf -net_name clock_tag_delay
    incr tag_delays
  }
}
utl::info FLW 817 "$tag_delays delay buffers at the tag macros' clock pins."

# --------------------------------------------------------------
#  Setup
# --------------------------------------------------------------

# Setup at the slow corner by threshold-voltage swaps alone. A swap keeps
# the cell's outline and pins, so its nets keep their wiring. Sizing and
# new buffers change pins, and the nets that they change are routed again
# below M6: on trial E5 an inverter sized up on the worst path took its
# input net from 4.5 to 10.9 fF once rerouted (+33 ps at u_port1.candidate[4]),
# and on run F22 the slew buffers left long M4 and M5 wires behind weak
# drivers (setup at SS from -32.6 to -212.6 ps). The margin of 10 ps covers
# the neighbours of rerouted nets (run E4: up to 2.9 ps).
log_cmd repair_timing -setup -setup_margin 10 -sequence vt_swap -verbose

# Hold at every corner, with 10 ps for the rerouted wires and the new
# buffers' own wiring.
log_cmd repair_timing -hold -hold_margin 10 -verbose

# --------------------------------------------------------------
#  Legalisation
# --------------------------------------------------------------

# Cells that the repair left as they were, or swapped to another flavour
# only, are locked, so that only new and resized cells move and the
# routing of the rest stays valid.
set held {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [footprint [$inst getMaster]]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
utl::info FLW 803 "Repair added $added cells and resized $resized, [llength $held] cells held."

# The flow's hook before global routing lets the tag groups go from their
# regions. The legalisation runs through flow/regions.tcl, as after global
# routing: the new cells of a tag module (u_tag_main/hold*, for instance)
# join its group and are pulled inside its region, other new cells leave
# the regions, and the groups are bound again. Run F19 legalised without
# it, and left 53 and 30 of its hold buffers in the two tag regions
# outside their groups (scripts/check_floorplan.py).
source [file join [file dirname [file normalize [info script]]] regions.tcl]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------
#  Routing of the changed nets
# --------------------------------------------------------------

# A net keeps its wiring only where its pins, their cells and their places
# are exactly as before
set pins_after [net_pins $block]
set rerouted 0
set rerouted_nets {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted_nets $net
    incr rerouted
  }
}
# The signal nets of the faults that the flow's router left are routed
# again from their guides
set marked 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set source_file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach name [regexp -all -inline {net:(\S+)} [read $source_file]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted_nets $net
      incr marked
    }
  }
  close $source_file
}
utl::info FLW 804 "$rerouted nets changed and are routed again, and $marked nets of the router's last faults."

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt

# The nets that are routed again stay off M6 and M7. There a new wire beside
# a wide trunk wire must keep the LEF's 72 nm (flow/trunk_spacing.tcl),
# which the detailed router does not see (run E4: 82 faults at sign-off),
# and a band that kept it made the router route the trunk again (run F19).
#
# In this session the incremental global route leaves most of those nets
# with the guides of the flow's global route: run F20, with a routing-layer
# range of M2 to M5 set before -end_incremental, counted 1,121 guides on M6
# and M7 among 202 of the nets routed again, and in a trial on F20's
# repaired database, nets whose wiring was destroyed after
# -start_incremental were not routed again (GRT-0014: 0 nets). So each of their
# guides on M6 or M7 moves to the layer two below, which runs the same way
# (M6 to M4, M7 to M5), and its via layer likewise; a guide keeps its box,
# so it still meets the guides next to it on the layers above and below.
set lower_layer {M6 M4 M7 M5}
set tech [[ord::get_db] getTech]
set moved_guides 0
set moved_nets 0
foreach net $rerouted_nets {
  set upper {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via_layer [$guide getViaLayer]
    set via [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}]
    if {[dict exists $lower_layer $layer] || [dict exists $lower_layer $via]} {
      lappend upper $guide
    }
  }
  foreach guide $upper {
    set layer [[$guide getLayer] getName]
    if {[dict exists $lower_layer $layer]} { set layer [dict get $lower_layer $layer] }
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via [$via_layer getName]
      if {[dict exists $lower_layer $via]} { set via [dict get $lower_layer $via] }
      set via_layer [$tech findLayer $via]
    }
    set box [$guide getBox]
    set congested [$guide isCongested]
    set jumper [$guide isJumper]
    set to_term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set copy [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $to_term
    incr moved_guides
  }
  if {[llength $upper]} { incr moved_nets }
}
set upper_guides 0
foreach net $rerouted_nets {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M6 M7}} { incr upper_guides }
  }
}
utl::info FLW 809 "Nets routed again: $moved_guides guides of $moved_nets nets moved from M6 and M7 to M4 and M5, $upper_guides left on M6 and M7."
if {$upper_guides} {
  utl::error FLW 815 "$upper_guides guides of the nets routed again are left on M6 and M7."
}

# The repaired and globally routed database. Detailed routing runs in a
# process of its own (eco_route.tcl): in run E3 the router stopped once on
# a pin without access (DRT-1231) and, started again in the same process,
# began from 4,423 faults of its first attempt and stayed at 4,425 from its
# eighth round on.
log_cmd write_db $results/7_eco_placed.odb

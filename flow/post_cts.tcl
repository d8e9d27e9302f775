# ==============================================================
#  post_cts.tcl  Macro clock taps and timing repair
# ==============================================================

# ORFS sources this file inside a procedure
global block dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Add a placed clock buffer that drives a new net of the given name
proc clock_buffer {cell name input x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buf]
  $inst setSourceType TIMING
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# --------------------------------------------------------------
#  Register arrivals
# --------------------------------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  utl::info FLW 45 [format "clk registers: %d, arrival %.1f to %.1f ps, mean %.1f ps at the slow corner." \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
register_arrivals

# --------------------------------------------------------------
#  Macro clock taps
# --------------------------------------------------------------

# The macros of each bank and of the tag block hang on a group buffer at the
# centre of their clock pins, through a buffer beside each pin, which keeps
# the 25 fF of the pin off the long wire. Each group buffer is driven by a
# macro tap of its own beside the trunk's second buffer, on the trunk's
# first net. Hung on the register tree's top nets, the group wires of up to
# 120 um slowed every register by 90 ps (first attempt of run F9), and from
# one macro tap beside the register tap the macros led by only 37 to 50 ps
# at the slow corner (second attempt). A group whose macros lead the mean
# register arrival at the slow corner by more than 110 ps gets delay buffers
# ahead of its group buffer, one a round, down to a lead of about 95 ps. The
# lead at the fast corner is about 60% of that, and it must not fall below
# 45 ps.
set macro_lead 95.0

# Mean clock arrival of the registers, late at the slow corner or early at
# the fast one
proc register_mean {property} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      lappend arrivals [get_property $pin $property]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

foreach pin $::macro_clock_pins {
  regexp {^u_(bank_west|bank_east|tag)} [lindex $pin 0] -> group
  lappend members($group) $pin
}

lassign [[$block findInst clk_trunk_1_buf] getLocation] trunk_x trunk_y
set offset 2.0
foreach group {bank_west bank_east tag} {
  set macro_tap [clock_buffer BUFx24_ASAP7_75t_SL clk_macro_${group}_tap [$block findNet clk_trunk_0] \
                   [expr {$trunk_x / double($dbu) + $offset}] [expr {$trunk_y / double($dbu)}]]
  set offset [expr {$offset + 2.0}]
  set pin_x {}
  set pin_y {}
  foreach pin $members($group) {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set group_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set group_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  set group_net [clock_buffer BUFx24_ASAP7_75t_SL clk_macro_$group $macro_tap \
                   [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]]
  foreach pin $members($group) x $pin_x y $pin_y {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    # A kept module's "/" is left out of the name, since the timing-model
    # sessions read it as a hierarchy divider in the SPEF (run F12)
    set name clk_macro_[string map {. _ / _ \\ "" [ "" ] ""} [lindex $pin 0]]
    $iterm connect [clock_buffer BUFx12_ASAP7_75t_SL $name $group_net \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
global_connect
estimate_parasitics -placement

set register_late [register_mean arrival_max_rise]
foreach group {bank_west bank_east tag} {
  for {set round 0} {$round < 6} {incr round} {
    set late {}
    foreach pin $members($group) {
      lappend late [get_property [get_pins [join $pin /]] arrival_max_rise]
    }
    set lead [expr {$register_late - [tcl::mathop::+ {*}$late] / [llength $late]}]
    if {$lead <= $macro_lead + 15.0} {
      break
    }
    lassign [[$block findInst clk_macro_${group}_buf] getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins clk_macro_${group}_buf/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_macro_delay_buf -net_name clock_macro_delay
    estimate_parasitics -placement
  }
  utl::info FLW 46 [format "Macro group %s: lead %.1f ps at the slow corner after %d delay buffers." \
    $group $lead $round]
}

# Lead of each macro against the mean register arrival at both corners
set register_late  [register_mean arrival_max_rise]
set register_early [register_mean arrival_min_rise]
foreach pin $::macro_clock_pins {
  set macro_pin [get_pins [join $pin /]]
  utl::info FLW 43 [format "%s lead %.1f ps at the slow corner, %.1f ps at the fast one." \
    [get_full_name $macro_pin] \
    [expr {$register_late - [get_property $macro_pin arrival_max_rise]}] \
    [expr {$register_early - [get_property $macro_pin arrival_min_rise]}]]
}

# --------------------------------------------------------------
#  ring_clk leaves
# --------------------------------------------------------------

# The tree builder makes the ring_clk tree under ring_clk_tap and legalises
# its leaf buffers near the tap, east of the west bank's inner column, while
# about 30 ring registers (inject_address, inject_bit_*, correction_threshold,
# command_data) stand 45 to 50 um west of them, across the inner column. In
# run F15 their leaf wires took those registers to a clock slew of 237.5 ps
# at TT against 60 ps (40 pins), and on the tree-stage estimate of run F16 23 of the
# 190 ring_clk registers are already over 60 ps. Each leaf's sinks more than
# 20 um from its driver get a buffer of the leaf's cell at their centre,
# driven from the leaf driver's input net, or the leaf buffer itself moves
# there when all its registers are far, so that the long wire carries one
# buffer input and the register wires stay short.
proc ring_leaf_split {} {
  global block dbu
  set limit [expr {20.0 * $dbu}]
  set added 0
  foreach net [$block getNets] {
    if {![string match clknet_*ring_clk_tap [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        lappend sinks $iterm
      } else {
        set sinks {}
        break
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} {
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] dx dy
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    if {[llength $far] == [llength $sinks]} {
      # Every register is far: the leaf buffer itself moves to them
      $driver_inst setLocation $cx $cy
      utl::info FLW 47 [format "%s: %s moved to its %d registers at (%.1f, %.1f)." \
        [$net getName] [$driver_inst getName] [llength $far] \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
      incr added
      continue
    }
    set input_net ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set name [$net getName]_far
    set inst [odb::dbInst_create $block [$driver_inst getMaster] ${name}_buf]
    $inst setSourceType TIMING
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    utl::info FLW 47 [format "%s: %d of %d registers moved to %s at (%.1f, %.1f)." \
      [$net getName] [llength $far] [llength $sinks] ${name}_buf \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    incr added
  }
  utl::info FLW 48 "ring_clk leaves: $added leaf buffers moved or added beside far registers."
}

ring_leaf_split
global_connect

# --------------------------------------------------------------
#  Constraints with the built tree
# --------------------------------------------------------------

# Port delays count from the mean register arrival, which exists only once
# the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. constraints l2c_slice_func.sdc]
estimate_parasitics -placement

report_clock_latency -clocks {clk ring_clk}
report_clock_skew -setup
report_clock_skew -hold

# --------------------------------------------------------------
#  Regions and timing repair
# --------------------------------------------------------------

# regions.tcl binds the groups to their regions again once the tree's
# buffers of the region registers have joined them. Bound during the tree's
# legalisation, the groups had no room for those buffers (DPL-0036). It runs
# once ahead of the repair, so that the repair works on the cells' final
# places, and once after it for the cells that the repair adds. Run only
# after the repair in F9, its moves left a hold miss of 26.3 ps where the
# repair had left none.
set regions_tcl [file join [file dirname [file normalize [info script]]] regions.tcl]
source $regions_tcl
estimate_parasitics -placement

# The refill buffer's registers hang on upper tree nets of the east bank,
# which the router takes round the crowded M6 corridor over the inner data
# macros. Routed, they were clocked 40 ps later at FF than estimated here
# (run F9, clk_upper_28 with 197 um of wire for a 95 um span), and the
# memory read-data inputs missed hold by 38.6 ps. Their clock pins carry
# 60 ps more hold uncertainty during this repair only. The memory port's
# write-data registers, where F15 missed hold at FF on scan inputs, do not
# take it: with it (run F17a) the repair put hold buffers on their data
# inputs from mem_req_ready too, and setup after the tree fell from -2.8 ps
# to -55.0 ps on those inputs.
set refill_clock_pins [get_pins u_refill.buffer_q*/CLK]
set_clock_uncertainty -hold 70 $refill_clock_pins

# Setup and hold at the slow and the fast corner together
repair_timing_helper
unset_clock_uncertainty -hold $refill_clock_pins
source $regions_tcl
estimate_parasitics -placement

register_arrivals
report_clock_latency -clocks {clk ring_clk}
report_worst_slack -max
report_worst_slack -min

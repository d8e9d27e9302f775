# ==============================================================
#  cts.tcl  Clock trunks and macro clock pins before the tree
# ==============================================================

# ORFS sources this file inside a procedure
global block dbu tap_x tap_y

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  $::env(MACRO_HALO)

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# --------------------------------------------------------------
#  Landmarks
# --------------------------------------------------------------

# Bank outlines from the macros of each bank, halos included
foreach side {west east} {
  set bank_x0($side) 1e9
  set bank_x1($side) -1e9
  set bank_y1($side) -1e9
}
set outer_x1 1e9
foreach inst [$block getInsts] {
  if {![$inst isBlock] || ![regexp {^u_bank_(west|east)} [$inst getName] -> side]} {
    continue
  }
  set box [$inst getBBox]
  set bank_x0($side) [expr {min($bank_x0($side), [microns [$box xMin]] - $halo)}]
  set bank_x1($side) [expr {max($bank_x1($side), [microns [$box xMax]] + $halo)}]
  set bank_y1($side) [expr {max($bank_y1($side), [microns [$box yMax]] + $halo)}]
  if {$side eq "west" && [[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set outer_x1 [expr {min($outer_x1, [microns [$box xMax]] + $halo)}]
  }
}

set core    [$block getCoreArea]
set south_y [microns [$core yMin]]
set channel_x $outer_x1
set spine_x0  $bank_x1(west)
set spine_x1  $bank_x0(east)
set spine_y1  [expr {max($bank_y1(west), $bank_y1(east))}]
set tap_x     [expr {($spine_x0 + $spine_x1) / 2.0}]

# The tap stands on the spine's centre line at the mean height of the clk
# registers. At the spine's north end, run T1 reached the checker copy at
# the south end through 9 to 10 tree stages and 509 ps at the slow corner.
set register_y 0.0
set registers 0
foreach iterm [[$block findNet clk] getITerms] {
  if {[[$iterm getInst] isBlock]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set register_y [expr {$register_y + [microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  incr registers
}
set tap_y [expr {min($spine_y1, max($south_y, $register_y / max(1, $registers)))}]

# --------------------------------------------------------------
#  Trunk rule
# --------------------------------------------------------------

# Wide wires at double spacing on M6 and M7. Non-leaf clock nets are kept
# on these layers at global routing. The width is the first wide width of
# the layers' width table, 0.16 um: double width (0.064 um) is not in the
# table, and the deck forbids even multiples of the minimum width (M6.W.3,
# M7.W.3), which the double-width trunk broke where it met the clk tap.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]

# Insert one buffer after the driver of a net. The net that it drives takes
# the given name and the buffer the same with _buf, since a netlist cannot
# hold an instance and a net of one name. insert_buffer numbers its new
# names, and it keeps the old net on the load side when the driver is a
# cell. The buffer is marked as placed by the user, because the tree
# builder skips every net that a buffer of its own list drives as an
# inserted cell.
proc trunk_buffer {net cell name x y} {
  set buffer [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
                -buffer_name ${name}_buf -net_name $name]
  set inst [sta::sta_to_db_inst $buffer]
  $inst rename ${name}_buf
  $inst setSourceType USER
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  $output rename $name
  if {[$input getName] ne $net} {
    $input rename $net
  }
  return $name
}

# The point halfway along a path of straight legs, given as x y pairs
proc halfway {path} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set left [expr {$length / 2.0}]
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$leg >= $left} {
      set fraction [expr {$left / $leg}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set left [expr {$left - $leg}]
  }
}

# --------------------------------------------------------------
#  clk trunk
# --------------------------------------------------------------

# From the pin at the south-west corner east along the south edge of the
# west bank, north up the west edge of the spine and east to the tap on the
# spine's centre line. The first buffer stands in the bank
# channel, in the rows nearest to the pin, and the second halfway along the
# rest of the trunk. Shorter segments were slower, because each further
# buffer cost more delay than its shorter wire saved.
set trunk_cell BUFx24_ASAP7_75t_SL
set trunk_path [list $channel_x $south_y $spine_x0 $south_y $spine_x0 $tap_y $tap_x $tap_y]
lassign [halfway $trunk_path] middle_x middle_y

set net clk
foreach {name x y} [list clk_trunk_0 $channel_x $south_y clk_trunk_1 $middle_x $middle_y clk_tap $tap_x $tap_y] {
  set net [trunk_buffer $net $trunk_cell $name $x $y]
}
set clk_tap $net
foreach name {clk clk_trunk_0 clk_trunk_1} {
  [$block findNet $name] setNonDefaultRule $trunk_rule
}

# --------------------------------------------------------------
#  Macro clock pins
# --------------------------------------------------------------

# The macros are taken off the tap net, so that the tree is built for the
# registers alone. post_cts.tcl hangs them on their own taps, in this
# session, from the list kept here.
set ::macro_clock_pins {}
foreach iterm [[$block findNet $clk_tap] getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 30 "[llength $::macro_clock_pins] macro clock pins taken off $clk_tap."

# --------------------------------------------------------------
#  Clock-gate copies
# --------------------------------------------------------------

# A gate clocks 128 to 288 registers spread over up to 180 um, which took
# its own tree of three to four levels under the gate (run F8, 556.7 ps at
# the slow corner). Each gate is copied instead, one copy at the centre of
# every cluster of at most 32 registers within 40 um, and each copy drives
# its cluster without buffers. A cluster does not mix registers of a
# placement region with others. ICGx8DC drives 35 fF with a slew of 35 ps at
# the typical corner (LVT). The copies share the enable and test enable, and
# are SLVT, as the clock buffers are: at the tree stage of run T2 the LVT
# copy took 33.2 ps from clock to gated clock at SS (median), the buffers
# 24.1 ps.
set gate_cell ICGx8DC_ASAP7_75t_SL
set leaf_sinks 32
set leaf_span  40.0

# Clusters of pins by halving along the longer side until each holds at
# most a number of pins within a span (um)
proc split_sinks {sinks most span} {
  global dbu sink_weight
  set xs {}
  set ys {}
  set load 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    set load [expr {$load + ([info exists sink_weight($sink)] ? $sink_weight($sink) : 1.0)}]
  }
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {($load <= $most || [llength $sinks] == 1) && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set lower {}
  set upper {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend lower [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend upper [lindex $entry 1]
  }
  return [concat [split_sinks $lower $most $span] [split_sinks $upper $most $span]]
}

proc centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
}

set gate_master [[ord::get_db] findMaster $gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set ::gate_copies {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set by_group [dict create]
  foreach sink $sinks {
    set group [[$sink getInst] getGroup]
    dict lappend by_group [expr {$group eq "NULL" ? "" : [$group getName]}] $sink
  }
  $gated setSigType CLOCK
  set clusters {}
  dict for {group members} $by_group {
    lappend clusters {*}[split_sinks $members $leaf_sinks $leaf_span]
  }
  $gate swapMaster $gate_master
  $gate setLocation {*}[centre [lindex $clusters 0]]
  lappend ::gate_copies [$gate getName]
  set copy 0
  foreach cluster [lrange $clusters 1 end] {
    incr copy
    set name [$gate getName]_copy$copy
    set inst [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block [$gated getName]_copy$copy]
    $net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    foreach sink $cluster {
      $sink disconnect
      $sink connect $net
    }
    $inst setLocation {*}[centre $cluster]
    $inst setPlacementStatus PLACED
    lappend ::gate_copies $name
  }
}
utl::info FLW 32 "[llength $gates] clock gates in [llength $::gate_copies] copies of [$gate_master getName]."

# --------------------------------------------------------------
#  clk tree
# --------------------------------------------------------------

# The tree builder gave the 6,415 ungated registers a binary tree of at
# least seven buffers under the tap, and the 490 gate copies one of five
# (412 and 428 ps mean arrival at the slow corner on estimated wires). The
# tree is built here instead, in four levels under the tap:
#   leaf    BUFx16f  at most 32 registers within 40 um (or a gate copy)
#   middle  BUFx24   at most 10 leaf drivers within 70 um
#   upper   BUFx24   at most 6 middle buffers within 110 um
#   top     BUFx24   at most 6 upper buffers
# Each driver stands at the centre of its loads, and the upper and top
# buffers 40% and 60% of the way from there to the tap, which keeps the
# long wires off the tap net. The top nets and the tap net take the trunk
# rule on M6 and M7. With the rule on the upper nets too, two of them that
# pass east of the tag macros left one M6 edge overflowed after the global
# router's 30 extra rounds (GRT-0116, run F9).
proc tree_level {loads cell prefix most span input {pull 0.0}} {
  global block tap_x tap_y dbu tree_index
  set master [[ord::get_db] findMaster $cell]
  set inputs {}
  if {![info exists tree_index($prefix)]} {
    set tree_index($prefix) 0
  }
  upvar 0 tree_index($prefix) index
  foreach cluster [split_sinks $loads $most $span] {
    set inst [odb::dbInst_create $block $master ${prefix}_${index}_buf]
    $inst setSourceType TIMING
    lassign [centre $cluster] x y
    $inst setLocation [expr {round($x + $pull * ($tap_x * $dbu - $x))}] [expr {round($y + $pull * ($tap_y * $dbu - $y))}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach load $cluster {
      $load disconnect
      $load connect $net
    }
    [$inst findITerm A] connect $input
    lappend inputs [$inst findITerm A]
    incr index
  }
  return $inputs
}

# Leaf clusters do not cross the edge of a tag region, so that a leaf
# buffer in a region clocks only the region's registers.
set tap_net [$block findNet $clk_tap]
set registers [dict create]
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set group [[$iterm getInst] getGroup]
    dict lappend registers [expr {$group eq "NULL" ? "" : [$group getName]}] $iterm
  }
}
set leaf_drivers {}
dict for {group sinks} $registers {
  lappend leaf_drivers {*}[tree_level $sinks BUFx16f_ASAP7_75t_SL clk_leaf $leaf_sinks $leaf_span $tap_net]
}
foreach name $::gate_copies {
  set iterm [[$block findInst $name] findITerm CLK]
  $iterm disconnect
  $iterm connect $tap_net
  lappend leaf_drivers $iterm
}
# A gate copy's clock pin loads a middle net 2.5 times as much as a leaf
# buffer's input (5.9 fF against 2.3 fF), and the middle level counts it so.
foreach name $::gate_copies {
  set ::sink_weight([[$block findInst $name] findITerm CLK]) 2.5
}
set middle_drivers [tree_level $leaf_drivers BUFx24_ASAP7_75t_SL clk_middle 10 70.0 $tap_net]
set upper_drivers  [tree_level $middle_drivers BUFx24_ASAP7_75t_SL clk_upper 6 110.0 $tap_net 0.4]
set top_drivers    [tree_level $upper_drivers BUFx24_ASAP7_75t_SL clk_top 6 250.0 $tap_net 0.6]
foreach iterm $top_drivers {
  [[[$iterm getInst] findITerm Y] getNet] setNonDefaultRule $trunk_rule
}
$tap_net setNonDefaultRule $trunk_rule
utl::info FLW 33 [format "clk tree: %d leaf buffers, %d gate copies, %d middle, %d upper and %d top buffers." \
  [expr {[llength $leaf_drivers] - [llength $::gate_copies]}] [llength $::gate_copies] \
  [llength $middle_drivers] [llength $upper_drivers] [llength $top_drivers]]

# --------------------------------------------------------------
#  ring_clk trunk
# --------------------------------------------------------------

# ring_clk follows the clk trunk to the spine and then runs to the middle
# of its own registers, where its tree is built.
set ring_x 0.0
set ring_y 0.0
set ring_sinks 0
foreach iterm [[$block findNet ring_clk] getITerms] {
  set box [[$iterm getInst] getBBox]
  set ring_x [expr {$ring_x + [microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  set ring_y [expr {$ring_y + [microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  incr ring_sinks
}
set ring_x [expr {$ring_x / $ring_sinks}]
set ring_y [expr {$ring_y / $ring_sinks}]

set ring_cell BUFx16f_ASAP7_75t_L
set ring_path [list $channel_x $south_y $spine_x0 $south_y $spine_x0 $ring_y $ring_x $ring_y]
lassign [halfway $ring_path] middle_x middle_y

set net ring_clk
foreach {name x y} [list ring_clk_trunk_0 $channel_x $south_y ring_clk_trunk_1 $middle_x $middle_y ring_clk_tap $ring_x $ring_y] {
  set net [trunk_buffer $net $ring_cell $name $x $y]
}
foreach name {ring_clk ring_clk_trunk_0 ring_clk_trunk_1} {
  [$block findNet $name] setNonDefaultRule $trunk_rule
}

utl::info FLW 31 [format "clk tap at (%.1f, %.1f), ring_clk tap at (%.1f, %.1f) for %d registers." \
  $tap_x $tap_y $ring_x $ring_y $ring_sinks]

# --------------------------------------------------------------
#  Placement regions
# --------------------------------------------------------------

# The tree puts leaf buffers among the registers of the tag regions, and the
# legalisation that follows clock_tree_synthesis finds no room for them
# outside the groups, because the tag macros flank the main region
# (DPL-0036). The groups let go of their regions until the leaf buffers of
# the region registers have joined them (regions.tcl, after the tree).
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    $region removeGroup $group
  }
}

# --------------------------------------------------------------
#  Tree nets
# --------------------------------------------------------------

# The tree builder works on the ring_clk tap alone, so that the clk tree
# and the trunks are not buffered again.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets ring_clk_tap]

# ==============================================================
#  scan_stitch.tcl  Scan chains stitched by placed location
# ==============================================================

# The flow sources this file inside a procedure
global scan_block scan_dbu scan_column_pitch scan_root scan_cells

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]
set scan_dbu   [$scan_block getDbUnitsPerMicron]

# Column width of the serpentine inside a chain's strip, in um
set scan_column_pitch 2.0
set core_chain_count  7
set chain_count       8

# A database stitched before keeps its chains, so the file can be sourced
# from a hook that runs at more than one step.
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  if {[$scan_block findInst scan_out_buffer_$index] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == $chain_count} {
  utl::info FLW 721 "scan_stitch: the chains are already stitched"
  return
}

# --------------------------------------------------------------
#  Netlist tracing
# --------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|fakeram)} [[$inst getMaster] getName]]
}

proc scan_clock_pin {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock net, through buffers and clock gates
proc scan_clock_root {net} {
  global scan_root
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists scan_root($name)]} {
    return $scan_root($name)
  }
  set root ""
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    set root [[lindex $ports 0] getName]
  } else {
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[scan_is_buffer $inst]} {
        set root [scan_clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set scan_root($name) $root
  return $root
}

proc scan_domain {inst} {
  set pin [scan_clock_pin $inst]
  if {$pin eq "NULL"} {
    return ""
  }
  return [scan_clock_root [$pin getNet]]
}

# Register that drives a net, through buffers and inverters
proc scan_source {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[scan_is_register $inst]} {
      return $inst
    }
    if {![scan_is_buffer $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Scan flip-flops whose D is fed by a net, through buffers and inverters
proc scan_followers {net {depth 0}} {
  global scan_cells
  set found {}
  if {$net eq "NULL" || $depth > 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [info exists scan_cells([$inst getName])]} {
      lappend found $inst
    } elseif {[scan_is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_followers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------
#  Scan flip-flops by clock
# --------------------------------------------------------------

array unset scan_root
array unset scan_cells
set flops {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])x} $master -> edge]} {
    if {$edge ne "H"} {
      utl::error FLW 711 "scan_stitch: [$inst getName] is a falling-edge scan flip-flop, which needs a lockup latch"
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
      utl::error FLW 712 "scan_stitch: [$inst getName] is not placed"
    }
    set scan_cells([$inst getName]) $inst
    lappend flops $inst
  }
}

set core_flops {}
set ring_flops {}
foreach inst $flops {
  set domain [scan_domain $inst]
  switch -- $domain {
    clk      { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default {
      utl::error FLW 713 "scan_stitch: [$inst getName] has no clk or ring_clk root (found '$domain')"
    }
  }
}

# --------------------------------------------------------------
#  Synchronisers
# --------------------------------------------------------------

# A first stage takes D straight from a register of the other clock. It is
# kept together with its second stage, so that its output feeds only the
# next flip-flop, and never ends a chain.
array unset first_stage
array unset second_stage
array unset follower
foreach inst $flops {
  set source [scan_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  set domain [scan_domain $inst]
  if {[scan_domain $source] eq $domain} {
    continue
  }
  set name [$inst getName]
  set first_stage($name) 1
  set next [scan_followers [[$inst findITerm QN] getNet]]
  if {[llength $next] == 1 && [scan_domain [lindex $next 0]] eq $domain} {
    set follower($name) [lindex $next 0]
    set second_stage([[lindex $next 0] getName]) 1
  }
}
utl::info FLW 714 "scan_stitch: [array size first_stage] synchroniser first stages, [array size follower] with their second stage"

# Units of one flip-flop, or a first stage with its second stage
proc scan_units {insts} {
  upvar first_stage first_stage second_stage second_stage follower follower
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[info exists second_stage($name)]} {
      continue
    }
    set members [list $inst]
    if {[info exists follower($name)]} {
      lappend members $follower($name)
    }
    set special [expr {[info exists first_stage($name)]}]
    lappend units [list {*}[scan_center $inst] $special $members]
  }
  return $units
}

# --------------------------------------------------------------
#  Ordering
# --------------------------------------------------------------

# A chain runs north and south through columns of equal width, starting at
# the south edge, where the scan pins are. Empty columns are skipped.
proc scan_serpentine {units width_um {pitch_um ""}} {
  global scan_column_pitch scan_dbu
  if {$pitch_um eq ""} {
    set pitch_um $scan_column_pitch
  }
  set columns [expr {max(2, 2 * int(round($width_um / (2.0 * $pitch_um))))}]
  set x0 [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit 0}]]
  set step [expr {max(1.0, $width_um * $scan_dbu / $columns)}]
  for {set column 0} {$column < $columns} {incr column} {
    set bucket($column) {}
  }
  foreach unit $units {
    set column [expr {min($columns - 1, int(([lindex $unit 0] - $x0) / $step))}]
    lappend bucket($column) $unit
  }
  set order {}
  set upward 1
  for {set column 0} {$column < $columns} {incr column} {
    if {[llength $bucket($column)] == 0} {
      continue
    }
    set slice [lsort -integer -index 1 $bucket($column)]
    if {!$upward} {
      set slice [lreverse $slice]
    }
    lappend order {*}$slice
    set upward [expr {!$upward}]
  }

  # The last unit must be an ordinary flip-flop
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![lindex $order $index 2]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 715 "scan_stitch: a chain holds only synchroniser stages"
  }
  set last [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $last
  return $order
}

proc scan_size {unit} {
  return [llength [lindex $unit 3]]
}

proc scan_width {units} {
  global scan_dbu
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  return [expr {([lindex $xs end] - [lindex $xs 0]) / double($scan_dbu)}]
}

# Flip-flops behind one clock gate form one unit, ordered inside by their own
# serpentine and placed at their centre. After the tree a gated branch can be
# clocked up to 100 ps apart from the free one, and each change of branch
# along a chain is a shift path that needs hold buffers: stitched by location
# alone, the chains of F7 changed clock net 6,736 times in 14,210 flip-flops.
proc scan_clock_net {unit} {
  set pin [scan_clock_pin [lindex $unit 3 0]]
  return [[$pin getNet] getName]
}

proc scan_gate_units {units root} {
  global scan_column_pitch scan_dbu
  set free {}
  set gated [dict create]
  foreach unit $units {
    set net [scan_clock_net $unit]
    if {$net eq $root} {
      lappend free $unit
    } else {
      dict lappend gated $net $unit
    }
  }
  foreach net [lsort [dict keys $gated]] {
    set group [dict get $gated $net]

    # Columns about as far apart as the flip-flops along them, so that a
    # group spread over a bank is not crossed every 2 um
    set width  [scan_width $group]
    set ys     [lsort -integer [lmap unit $group {lindex $unit 1}]]
    set height [expr {max(1.0, ([lindex $ys end] - [lindex $ys 0]) / double($scan_dbu))}]
    set pitch  [expr {max($scan_column_pitch, $width / max(1.0, sqrt([llength $group] * $width / $height)))}]
    set order  [scan_serpentine $group $width $pitch]
    set members {}
    foreach unit $order {
      lappend members {*}[lindex $unit 3]
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap unit $group {lindex $unit 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1}]] / double([llength $group]))}]
    lappend free [list $x $y 0 $members]
  }
  utl::info FLW 722 "scan_stitch: [dict size $gated] gated clock nets kept together in their chains"
  return $free
}

# Strips of equal flip-flop count from west to east. A unit that would
# overfill a strip waits for the next one.
set core_units [lsort -integer -index 0 [scan_gate_units [scan_units $core_flops] clk]]
set total [llength $core_flops]
set strips {}
set waiting {}
set index 0
for {set strip 0} {$strip < $core_chain_count} {incr strip} {
  set target [expr {$total / $core_chain_count + ($strip < $total % $core_chain_count ? 1 : 0)}]
  set members {}
  set count 0
  set held {}
  foreach unit $waiting {
    if {$count + [scan_size $unit] <= $target} {
      lappend members $unit
      incr count [scan_size $unit]
    } else {
      lappend held $unit
    }
  }
  set waiting $held
  while {$count < $target && $index < [llength $core_units]} {
    set unit [lindex $core_units $index]
    incr index
    if {$count + [scan_size $unit] <= $target} {
      lappend members $unit
      incr count [scan_size $unit]
    } else {
      lappend waiting $unit
    }
  }
  lappend strips $members
}
if {[llength $waiting] > 0 || $index < [llength $core_units]} {
  utl::error FLW 716 "scan_stitch: the clk flip-flops do not split into $core_chain_count balanced chains"
}

set chains {}
foreach members $strips {
  lappend chains [list clk [scan_serpentine $members [scan_width $members]]]
}
set ring_units [scan_units $ring_flops]
lappend chains [list ring_clk [scan_serpentine $ring_units [scan_width $ring_units]]]

# --------------------------------------------------------------
#  Stitching
# --------------------------------------------------------------

proc scan_port_net {name} {
  global scan_block
  set port [$scan_block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 717 "scan_stitch: port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $name]
    $port connect $net
  }
  return $net
}

# Each scan input port drives its chain through a buffer of its own, placed
# inside the core next to the port, so that no port meets a flip-flop
# directly (the chains' hold buffers had covered all but one port).
proc scan_port_input {name index first} {
  global scan_block scan_dbu
  set port_net [scan_port_net $name]
  set vt [lindex [split [[$first getMaster] getName] _] end]
  set buffer [odb::dbInst_create $scan_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] scan_in_buffer_$index]
  set net [odb::dbNet_create $scan_block scan_in_buffer_${index}_net]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set core [$scan_block getCoreArea]
  set pin  [lindex [[$scan_block findBTerm $name] getBPins] 0]
  set box  [$pin getBBox]
  set margin [expr {round(2 * $scan_dbu)}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# The RTL ties every scan output to 0. The constant and its buffers are
# removed, and a buffer of the chain's own drives the port instead.
proc scan_free_output {net} {
  set path {}
  set driver [scan_driver $net]
  while {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    lappend path $inst
    set driver [scan_driver [[$inst findITerm A] getNet]]
  }
  if {$driver ne "NULL"} {
    if {![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 718 "scan_stitch: [$net getName] is driven by logic, not by the RTL's tie"
    }
    lappend path [$driver getInst]
  }
  set first [scan_driver $net]
  if {$first ne "NULL"} {
    $first disconnect
  }
  foreach inst $path {
    set output NULL
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "NULL"} {
      set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
    }
    if {$loads > 0} {
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach other [concat [list $output] $inputs] {
      if {$other ne "NULL" && [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
  }
}

set chain_index 0
set record {}
foreach chain $chains {
  lassign $chain domain order
  set names {}
  set previous [scan_port_input scan_in\[$chain_index\] $chain_index [lindex $order 0 3 0]]
  set last NULL
  foreach unit $order {
    foreach inst [lindex $unit 3] {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      set last $inst
      lappend names [$inst getName]
    }
  }

  set output_net [scan_port_net scan_out\[$chain_index\]]
  scan_free_output $output_net
  set vt [lindex [split [[$last getMaster] getName] _] end]
  set buffer [odb::dbInst_create $scan_block [$scan_db findMaster BUFx2_ASAP7_75t_$vt] scan_out_buffer_$chain_index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED

  # Beside a flip-flop of a tag region, the buffer joins that region, so
  # that its fence stays exclusive.
  if {[$last getGroup] ne "NULL"} {
    [$last getGroup] addInst $buffer
  }

  lappend record [list $chain_index $domain $names]
  utl::info FLW 719 "scan_stitch: chain $chain_index ($domain) holds [llength $names] flip-flops"
  incr chain_index
}

# The output buffers join the supplies at once, so that the placed
# database has no unconnected cell.
global_connect

# --------------------------------------------------------------
#  Chain record
# --------------------------------------------------------------

# Each scan flip-flop has only QN, so every stage inverts.
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set record_file $::env(SCAN_CHAINS_FILE)
} else {
  set record_file $::env(RESULTS_DIR)/scan_chains.json
}

proc scan_json {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set file [open $record_file w]
puts $file "{"
puts $file "  \"design\": [scan_json [$scan_block getName]],"
puts $file "  \"chains\": \["
foreach entry $record {
  lassign $entry chain_index domain names
  set length [llength $names]
  puts $file "    {"
  puts $file "      \"index\": $chain_index,"
  puts $file "      \"clock\": [scan_json $domain],"
  puts $file "      \"scan_in\": [scan_json scan_in\[$chain_index\]],"
  puts $file "      \"scan_out\": [scan_json scan_out\[$chain_index\]],"
  puts $file "      \"length\": $length,"
  puts $file "      \"inversions\": $length,"
  puts $file "      \"flops\": \["
  puts $file "        [join [lmap name $names {scan_json $name}] ",\n        "]"
  puts $file "      \]"
  puts $file "    }[expr {$chain_index < [llength $record] - 1 ? "," : ""}]"
}
puts $file "  \]"
puts $file "}"
close $file
utl::info FLW 720 "scan_stitch: chain order written to $record_file"

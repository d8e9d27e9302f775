# ==============================================================
#  scan_replace.tcl  Functional flip-flops become scan flip-flops
# ==============================================================

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

# Scan enable
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 701 "scan_replace: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable_port getNet]

# Swaps by Vt
# DFFHQN and SDFH both store QN = !D, so their pins carry over as they are.
# DFFHQx4 has Q: its scan twin keeps the old net behind an inverter.
# A flip-flop with an asynchronous reset (DFFASRHQN) matches no entry and
# stays as it is.
set scan_swaps {
  {^DFFHQNx([123])_ASAP7_75t_(\w+)$} SDFHx  0
  {^DFFHQx(4)_ASAP7_75t_(\w+)$}      SDFHx  1
  {^DFFLQNx([123])_ASAP7_75t_(\w+)$} SDFLx  0
  {^DFFLQx(4)_ASAP7_75t_(\w+)$}      SDFLx  1
}

set replaced 0
set inverted 0

foreach old [$scan_block getInsts] {
  set old_master [[$old getMaster] getName]
  set new_master NULL
  foreach {pattern twin needs_inverter} $scan_swaps {
    if {[regexp $pattern $old_master -> drive vt]} {
      set new_master [$scan_db findMaster ${twin}${drive}_ASAP7_75t_${vt}]
      break
    }
  }
  if {$new_master eq "NULL"} {
    continue
  }

  # Old connections and place
  set name     [$old getName]
  set module   [$old getModule]
  set clock    [[$old findITerm CLK] getNet]
  set data     [[$old findITerm D] getNet]
  set status   [$old getPlacementStatus]
  set location [$old getLocation]
  set orient   [$old getOrient]
  set group    [$old getGroup]
  if {$needs_inverter} {
    set output [[$old findITerm Q] getNet]
  } else {
    set output [[$old findITerm QN] getNet]
  }

  # New cell under the old name
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $scan_block $new_master $name 0 $module]
  $new setOrient $orient
  $new setLocation {*}$location
  if {$status ne "NONE"} {
    $new setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $new
  }

  # Q output through an inverter
  if {$needs_inverter} {
    set inverter_master [$scan_db findMaster INVx1_ASAP7_75t_${vt}]
    set inverted_net [odb::dbNet_create $scan_block ${name}_qn]
    set inverter [odb::dbInst_create $scan_block $inverter_master ${name}_q_inverter 0 $module]
    $inverter setLocation {*}$location
    if {$status ne "NONE"} {
      $inverter setPlacementStatus $status
    }
    if {$group ne "NULL"} {
      $group addInst $inverter
    }
    if {$output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
    [$inverter findITerm A] connect $inverted_net
    set output $inverted_net
    incr inverted
  } elseif {$output eq "NULL"} {
    set output [odb::dbNet_create $scan_block ${name}_qn]
  }

  foreach {pin net} [list CLK $clock D $data] {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm QN] connect $output
  [$new findITerm SE] connect $scan_enable

  # Until the chains are stitched, each scan input takes the cell's own
  # output, so that nothing floats and the placer sees no extra net.
  [$new findITerm SI] connect $output
  incr replaced
}

# Leftover functional flip-flops
set left 0
foreach inst [$scan_block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 702 "scan_replace: $left functional flip-flops have no scan twin"
}

utl::info FLW 703 "scan_replace: $replaced flip-flops swapped for scan flip-flops, $inverted behind an inverter"

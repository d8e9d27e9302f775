# ==============================================================
#  floorplan.tcl  Macro banks, halos and placement regions
# ==============================================================

# ORFS sources this file inside a procedure
global block dbu core_x0 core_x1 core_y0 core_y1 site_width row_height track_pitch halo

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo    $::env(MACRO_HALO)

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set m4_tracks   [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_pitch [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]

# --------------------------------------------------------------
#  Macros by master and index
# --------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  switch -- [$master getName] {
    fakeram7_256x256 { set kind data }
    fakeram7_256x32  { set kind check }
    fakeram7_128x64  { set kind tag }
    default          { utl::error FLW 1 "Unexpected macro $name ([$master getName])." }
  }
  if {$kind eq "tag"} {
    if {![regexp {u_tag_ram([0-3])[./]u_macro$} $name -> index]} {
      utl::error FLW 2 "Tag macro $name has no tag index."
    }
  } elseif {![regexp "^u_bank_(west|east)\[./\]g_way\\\\?\\\[(\[0-7\])\\\\?\\\]\[./\]u_${kind}\[./\]u_macro\$" $name -> bank index]} {
    utl::error FLW 3 "Macro $name has no bank and way."
  } elseif {($bank eq "west") != ($index < 4)} {
    utl::error FLW 4 "Way $index of $name is in the wrong bank."
  }
  set macro($kind,$index) $inst
  set macro_size($kind) [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

foreach kind {data check} {
  foreach index {0 1 2 3 4 5 6 7} {
    if {![info exists macro($kind,$index)]} {
      utl::error FLW 5 "No $kind macro for way $index."
    }
  }
}
foreach index {0 1 2 3} {
  if {![info exists macro(tag,$index)]} {
    utl::error FLW 6 "No tag macro $index."
  }
}

# Place one macro inside the core, with x on the site grid and y on the M4
# track grid, which puts the fakeram pins on tracks. West-bank coordinates
# are mirrored about the core centre for the east bank.
proc place_ram {inst x y orient mirror} {
  global core_x0 core_x1 core_y0 core_y1 site_width track_pitch halo dbu
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$mirror} {
    set x [expr {$core_x0 + $core_x1 - $x - $width}]
    set orient [dict get {R0 MY MY R0} $orient]
  }
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {round($y / $track_pitch) * $track_pitch}]
  if {$x + $width > $core_x1} {
    set x [expr {$x - $site_width}]
  }
  if {$y + $height > $core_y1} {
    set y [expr {$y - $track_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# --------------------------------------------------------------
#  Data and check banks
# --------------------------------------------------------------

# Each bank has an outer and an inner column of two data macros. All pins are
# on the left edge, so the outer column is mirrored and both face the channel
# between them. Ways 0 and 1 are outer, 2 and 3 inner; the east bank mirrors
# the west one with ways 4 to 7.
lassign $macro_size(data)  data_width  data_height
lassign $macro_size(check) check_width check_height
set bank_width $::env(BANK_WIDTH)

foreach way {0 1 2 3 4 5 6 7} {
  set local  [expr {$way % 4}]
  set column [expr {$local / 2}]
  set row    [expr {$local % 2}]
  set mirror [expr {$way >= 4}]
  if {$column == 0} {
    set x $core_x0
    set orient MY
  } else {
    set x [expr {$core_x0 + $bank_width - $data_width}]
    set orient R0
  }
  set y [expr {$core_y0 + $row * ($data_height + 2 * $halo)}]
  place_ram $macro(data,$way) $x $y $orient $mirror
}

# The check macros stand back to back in the middle of the channel, two pairs
# on either side of the gap between the data rows. Each faces its own data macro.
set channel_middle [expr {$core_x0 + round($bank_width / 2.0 / $site_width) * $site_width}]
set check_span     [expr {ceil($check_width / $site_width) * $site_width}]
set column_middle  [expr {$core_y0 + $data_height + $halo}]

foreach way {0 1 2 3 4 5 6 7} {
  set local  [expr {$way % 4}]
  set column [expr {$local / 2}]
  set row    [expr {$local % 2}]
  set mirror [expr {$way >= 4}]
  set x [expr {$channel_middle + ($column - 1) * $check_span}]
  set orient [expr {$column == 0 ? "R0" : "MY"}]
  if {$row == 0} {
    set y [expr {$column_middle - $halo - $check_height}]
  } else {
    set y [expr {$column_middle + $halo}]
  }
  place_ram $macro(check,$way) $x $y $orient $mirror
}

# --------------------------------------------------------------
#  Placement regions
# --------------------------------------------------------------

# Each region is sized from the area of its own cells at REGION_DENSITY.
proc group_cells {prefixes} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    foreach prefix $prefixes {
      if {[regexp "^[string map {. \\.} $prefix]\[./\]" [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cell_area {cells} {
  global dbu
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

proc make_region {name cells x0 y0 x1 y1 {type EXCLUSIVE}} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 10 [format "Region %s (%s): %d cells at %.0f um2, %.1f x %.1f um at (%.1f, %.1f)." \
    $name $type [llength $cells] [cell_area $cells] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

set density $::env(REGION_DENSITY)

# Main tag pipeline: across the north strip, between the two tag columns
set main_cells  [group_cells $::env(MAIN_REGION_INSTANCES)]
set strip_y0    [expr {$core_y0 + ceil($::env(BANK_HEIGHT) / $row_height) * $row_height}]
set strip_high  [expr {$core_y1 - $strip_y0}]
set main_width  [expr {max(10.0, [cell_area $main_cells] / $density / $strip_high)}]
set main_width  [expr {ceil($main_width / 2.0 / $site_width) * 2.0 * $site_width}]
set centre      [expr {$core_x0 + round(($core_x1 - $core_x0) / 2.0 / $site_width) * $site_width}]
set main_x0     [expr {$centre - $main_width / 2.0}]
set main_x1     [expr {$centre + $main_width / 2.0}]
make_region tag_main $main_cells $main_x0 $strip_y0 $main_x1 $core_y1

# Checker copy: south end of the spine, west part, leaving the east part for
# the ring block.
set checker_cells [group_cells $::env(CHECKER_REGION_INSTANCES)]
set spine_x0      [expr {$core_x0 + $bank_width + 2 * $halo}]
set spine_x1      [expr {$core_x1 - $bank_width - 2 * $halo}]
set checker_x0    [expr {$core_x0 + ceil(($spine_x0 - $core_x0) / $site_width) * $site_width}]
set checker_x1    [expr {$core_x0 + floor(($spine_x0 + 0.65 * ($spine_x1 - $spine_x0) - $core_x0) / $site_width) * $site_width}]
set checker_high  [expr {max(10.0, [cell_area $checker_cells] / $density / ($checker_x1 - $checker_x0))}]
set checker_y1    [expr {$core_y0 + ceil($checker_high / $row_height) * $row_height}]
make_region tag_checker $checker_cells $checker_x0 $core_y0 $checker_x1 $checker_y1

# Datapath: the stage-E cone, that is every logic cell on a path from the
# read and payload registers to the bank input registers, with the registers
# of both ends. It spans the whole width of the spine, centred between the
# checker region and the north strip, so that the correction and the
# encoders stay beside the read register and between the two banks. Members
# must stay inside, and other spine logic may share the rows after the tree.
proc match_cells {patterns} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "BLOCK" && ![$master isSequential]}]
}

# Logic cells reached from the registers' outputs (forward) or from their
# D inputs (backward), up to the next register
proc trace_cone {registers direction} {
  set frontier {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {$direction eq "forward" ? [$iterm isOutputSignal] : [[$iterm getMTerm] getName] eq "D"} {
        lappend frontier $iterm
      }
    }
  }
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        set inst [$other getInst]
        if {[dict exists $seen $inst] || ![logic_cell $inst]} {
          continue
        }
        dict set seen $inst 1
        foreach pin [$inst getITerms] {
          if {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
            lappend next $pin
          }
        }
      }
    }
    set frontier $next
  }
  return $seen
}

set datapath_from  [match_cells $::env(DATAPATH_REGION_FROM)]
set datapath_to    [match_cells $::env(DATAPATH_REGION_TO)]
set downstream     [trace_cone $datapath_from forward]
set upstream       [trace_cone $datapath_to backward]
set datapath_cells [concat $datapath_from $datapath_to]
dict for {inst flag} $downstream {
  if {[dict exists $upstream $inst]} {
    lappend datapath_cells $inst
  }
}
utl::info FLW 12 [format "Datapath cone: %d and %d registers, %d logic cells after them, %d before, %d between." \
  [llength $datapath_from] [llength $datapath_to] [dict size $downstream] [dict size $upstream] \
  [expr {[llength $datapath_cells] - [llength $datapath_from] - [llength $datapath_to]}]]

set datapath_x1    [expr {$core_x0 + floor(($spine_x1 - $core_x0) / $site_width) * $site_width}]
set datapath_high  [expr {[cell_area $datapath_cells] / $density / ($datapath_x1 - $checker_x0)}]
set datapath_rows  [expr {int(ceil($datapath_high / $row_height))}]
set gap_rows       [expr {round(($strip_y0 - $checker_y1) / $row_height)}]
if {$datapath_rows > $gap_rows} {
  utl::error FLW 11 "Datapath region needs $datapath_rows rows, the spine has $gap_rows."
}
set datapath_y0    [expr {$checker_y1 + floor(($gap_rows - $datapath_rows) / 2) * $row_height}]
set datapath_y1    [expr {$datapath_y0 + $datapath_rows * $row_height}]
make_region datapath $datapath_cells $checker_x0 $datapath_y0 $datapath_x1 $datapath_y1 INCLUSIVE

# Way selects: each bank's AND-OR of its four ways, in a strip beside the
# pins of the inner column. Placed in the spine, every way's read data
# crossed the inner data macros on M6, the only free horizontal layer there,
# and the crowded corridor sent the east bank's upper clock nets round it at
# twice their length (run F9). In the strip only the selected data crosses.
proc bank_select_cells {bank} {
  set macros {}
  global block
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match "u_bank_$bank*" [$inst getName]]} {
      lappend macros $inst
    }
  }
  set cells {}
  set bank_cells [dict create]
  foreach inst [group_cells [list u_bank_$bank]] {
    dict set bank_cells $inst 1
  }
  dict for {inst flag} [trace_cone $macros forward] {
    if {[dict exists $bank_cells $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

set bank_top [expr {[[$macro(data,1) getBBox] yMax] / double($dbu)}]
foreach bank {west east} inner {2 6} {
  set cells [bank_select_cells $bank]
  set width [expr {max(4.0, [cell_area $cells] / $density / ($bank_top - $core_y0))}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set box   [$macro(data,$inner) getBBox]
  if {$bank eq "west"} {
    set x1 [expr {$core_x0 + floor(([$box xMin] / double($dbu) - $halo - $core_x0) / $site_width) * $site_width}]
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [expr {$core_x0 + ceil(([$box xMax] / double($dbu) + $halo - $core_x0) / $site_width) * $site_width}]
    set x1 [expr {$x0 + $width}]
  }
  make_region select_$bank $cells $x0 $core_y0 $x1 $bank_top INCLUSIVE
}

# --------------------------------------------------------------
#  Tag block
# --------------------------------------------------------------

# Two columns of two at the north edge, flanking the main tag region, with
# their pins facing it. Tags 0 and 1 hold ways 0 to 3 and sit on the west.
# The lower macro of each column stands two halos below the upper one, the
# least gap that the floorplan rules allow between macros that do not abut:
# stacked edge to edge, the wire to the upper macro's lowest pin (rdata[0])
# ran along the lower macro's edge and broke the M4 spacing there.
lassign $macro_size(tag) tag_width tag_height
set tag_span [expr {ceil($tag_width / $site_width) * $site_width}]

foreach index {0 1 2 3} {
  set row [expr {$index % 2}]
  set y   [expr {$core_y1 - (2 - $row) * $tag_height - (1 - $row) * 2 * $halo}]
  if {$index < 2} {
    place_ram $macro(tag,$index) [expr {$main_x0 - $halo - $tag_span}] $y MY 0
  } else {
    place_ram $macro(tag,$index) [expr {$main_x1 + $halo}] $y R0 0
  }
}

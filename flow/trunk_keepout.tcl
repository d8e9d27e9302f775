# ==============================================================
#  trunk_keepout.tcl  Keep-out strips beside the wide clock-trunk wires
# ==============================================================

# The detailed router does not keep the technology LEF's 72 nm between a
# wide trunk wire (rule clock_trunk, 160 nm on M6 and M7) and other wires
# (flow/trunk_spacing.tcl). While the trim stage routes, the track next to
# each wide trunk shape is blocked with a strip from 32 to 64 nm off the
# shape's long sides, so that the router keeps to the next track but one
# (96 nm away).
#
# Run F19 blocked a band on all four sides of each shape, cut 32 nm short
# of other metal. The router counted the band ends beside the trunk's ends
# as end-of-line faults of the trunk wires and routed all 15 trunk nets
# again. A check of the router's own rules on F24's database, in a box
# around one of its faults, found the same: one end-of-line keep-out fault
# where a band passed a trunk wire's end, and end-of-line faults where the
# band was cut 32 nm short of another wire, and no spacing fault between a
# band's side and a trunk wire. So here the strips run only along the long
# sides and end where the shape ends. A strip stops 64 nm short of other
# metal on its own track (closer than 32 nm across it); wires on the next
# track out keep the minimum spacing to it and do not cut it. The strips
# are laid within 20 um of the nets that the stage routes again, since the
# router's repair also moves nets near them (trial E7: a window of 10 um,
# and strips cut 64 nm short of any metal, left 24 shapes of 8 nets beside
# the trunk, one of them a net that the stage had not routed again).

namespace eval trunk_keepout {
  variable near 32
  variable far 64
  variable clear 64
  variable window 20000
  variable bin 2000
}

# Parts of the interval [lo, hi) left after the cuts, each cut {lo hi}
proc trunk_keepout::subtract {lo hi cuts} {
  set parts [list [list $lo $hi]]
  foreach cut $cuts {
    lassign $cut cut_lo cut_hi
    set kept {}
    foreach part $parts {
      lassign $part part_lo part_hi
      if {$cut_hi <= $part_lo || $cut_lo >= $part_hi} {
        lappend kept $part
        continue
      }
      if {$cut_lo > $part_lo} { lappend kept [list $part_lo $cut_lo] }
      if {$cut_hi < $part_hi} { lappend kept [list $cut_hi $part_hi] }
    }
    set parts $kept
  }
  return $parts
}

# Boxes of a net's special wiring on the given layers; a via counts with
# its whole outline on each of its layers
proc trunk_keepout::special_boxes {net layers} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set via_layers {}
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer ne "NULL"} { lappend via_layers [$layer getName] }
        }
        foreach layer [lsort -unique $via_layers] {
          if {$layer in $layers} {
            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $layers} {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Lays the strips within the window around the given boxes ({xl yl xh yh},
# database units) and returns their obstructions. Uses
# trunk_spacing::net_boxes for the wiring of signal nets.
proc trunk_keepout::create {block around {layers {M6 M7}}} {
  variable near
  variable far
  variable clear
  variable window
  variable bin
  set tech [[ord::get_db] getTech]

  # Wide shapes of the nets with a non-default rule that lie within the
  # window of one of the boxes
  set trunk {}
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    incr trunk_nets
    foreach box [trunk_spacing::net_boxes $net $layers] {
      lassign $box layer xl yl xh yh
      if {min($xh - $xl, $yh - $yl) <= 32} continue
      foreach area $around {
        lassign $area axl ayl axh ayh
        if {$xh >= $axl - $window && $xl <= $axh + $window
            && $yh >= $ayl - $window && $yl <= $ayh + $window} {
          lappend trunk $box
          break
        }
      }
    }
  }

  # All metal on those layers, by bin
  set metal {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      set boxes [special_boxes $net $layers]
    } else {
      set boxes [trunk_spacing::net_boxes $net $layers]
    }
    foreach box $boxes {
      lassign $box layer xl yl xh yh
      for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
        for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
          dict lappend metal "$layer,$bx,$by" $box
        }
      }
    }
  }

  set obstructions {}
  foreach box $trunk {
    lassign $box layer xl yl xh yh
    # Strips along the long sides only
    if {$xh - $xl >= $yh - $yl} {
      set strips [list \
        [list $xl [expr {$yl - $far}] $xh [expr {$yl - $near}] x] \
        [list $xl [expr {$yh + $near}] $xh [expr {$yh + $far}] x]]
    } else {
      set strips [list \
        [list [expr {$xl - $far}] $yl [expr {$xl - $near}] $yh y] \
        [list [expr {$xh + $near}] $yl [expr {$xh + $far}] $yh y]]
    }
    foreach strip $strips {
      lassign $strip sxl syl sxh syh axis
      # Metal closer than the minimum spacing across the strip's track
      # cuts it, with the clearance along the track on either side
      set cuts {}
      set seen {}
      for {set bx [expr {($sxl - $clear) / $bin}]} {$bx <= ($sxh + $clear) / $bin} {incr bx} {
        for {set by [expr {($syl - $clear) / $bin}]} {$by <= ($syh + $clear) / $bin} {incr by} {
          if {![dict exists $metal "$layer,$bx,$by"]} continue
          foreach other [dict get $metal "$layer,$bx,$by"] {
            if {[dict exists $seen $other]} continue
            dict set seen $other 1
            lassign $other - oxl oyl oxh oyh
            # The trunk shape itself and the shapes that lie within it
            if {$oxl >= $xl && $oxh <= $xh && $oyl >= $yl && $oyh <= $yh} continue
            if {$axis eq "x"} {
              set across [expr {max(0, $oyl - $syh, $syl - $oyh)}]
              set along [expr {max(0, $oxl - $sxh, $sxl - $oxh)}]
            } else {
              set across [expr {max(0, $oxl - $sxh, $sxl - $oxh)}]
              set along [expr {max(0, $oyl - $syh, $syl - $oyh)}]
            }
            if {$across >= $near || $along >= $clear} continue
            if {$axis eq "x"} {
              lappend cuts [list [expr {$oxl - $clear}] [expr {$oxh + $clear}]]
            } else {
              lappend cuts [list [expr {$oyl - $clear}] [expr {$oyh + $clear}]]
            }
          }
        }
      }
      set tech_layer [$tech findLayer $layer]
      if {$axis eq "x"} {
        foreach part [subtract $sxl $sxh $cuts] {
          lassign $part lo hi
          lappend obstructions [odb::dbObstruction_create $block $tech_layer $lo $syl $hi $syh]
        }
      } else {
        foreach part [subtract $syl $syh $cuts] {
          lassign $part lo hi
          lappend obstructions [odb::dbObstruction_create $block $tech_layer $sxl $lo $sxh $hi]
        }
      }
    }
  }
  utl::info FLW 830 "Keep-out beside the clock trunk: [llength $trunk] wide shapes of $trunk_nets nets near the nets routed again, [llength $obstructions] strips on [join $layers {, }]."
  return $obstructions
}

proc trunk_keepout::remove {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 831 "Keep-out beside the clock trunk removed ([llength $obstructions] strips)."
}

# ==============================================================
#  trunk_spacing.tcl  Other wires beside the wide clock-trunk wires
# ==============================================================

# The clock trunk nets carry the non-default rule clock_trunk, 160 nm wide
# on M6 and M7. The technology LEF's spacing table asks 72 nm between such
# a wire and any other (0.032 um below a width of 0.033 um). The detailed
# router, started again on the routed block in run E4, laid 73 new M6 and
# 5 M7 wires 32 nm from trunk wires and did not report them; the sign-off
# routing check did. The router's own check (drt::check_drc) does not report
# them on that database either.
#
# Run F19 kept a band from 32 to 64 nm around each wide trunk shape blocked
# while the repair stage routed. The router counted each band as a spacing
# fault of the trunk wire beside it, ran all 30 rounds and routed all 15
# trunk nets again; hold at FF went from -27.5 to -31.9 ps and two trunk
# nets were left open. The repair stage therefore routes the nets that it
# changes on M2 to M5 only (flow/eco.tcl), and this file counts, before and
# after its detailed route, the wires of other nets that stand closer than
# the rule to a wide trunk shape on M6 or M7.

namespace eval trunk_spacing {
  # Spacing to a wire wider than 33 nm, in nm (database units)
  variable rule 72
  variable bin 2000
}

# Every box of a wire shape, via boxes included, as {layer xl yl xh yh}
proc trunk_spacing::shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [[$shape getTechLayer] getName] \
                  [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Boxes of a net's signal wiring on the given layers
proc trunk_spacing::net_boxes {net layers} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      foreach box [shape_boxes [$path_shape cget -shape]] {
        if {[lindex $box 0] in $layers} { lappend boxes $box }
      }
    }
  }
  return $boxes
}

# Wires of other nets within the rule of a wide trunk shape on the given
# layers. Returns {count nets examples}: the number of such shape pairs,
# the sorted names of the other nets, and up to five pairs described as
# "layer net gap_nm at x y um".
proc trunk_spacing::near_wires {block {layers {M6 M7}}} {
  variable rule
  variable bin
  set dbu [$block getDbUnitsPerMicron]

  # Wide shapes of the nets with a non-default rule, by bin
  set trunk {}
  set trunk_nets 0
  set trunk_shapes 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    incr trunk_nets
    foreach box [net_boxes $net $layers] {
      lassign $box layer xl yl xh yh
      if {min($xh - $xl, $yh - $yl) <= 32} continue
      incr trunk_shapes
      for {set bx [expr {($xl - $rule) / $bin}]} {$bx <= ($xh + $rule) / $bin} {incr bx} {
        for {set by [expr {($yl - $rule) / $bin}]} {$by <= ($yh + $rule) / $bin} {incr by} {
          dict lappend trunk "$layer,$bx,$by" $box
        }
      }
    }
  }

  # Every shape of the other signal and clock nets against them
  set count 0
  set nets {}
  set examples {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"
        || [$net getSigType] in {POWER GROUND}} continue
    foreach box [net_boxes $net $layers] {
      lassign $box layer oxl oyl oxh oyh
      set seen {}
      for {set bx [expr {$oxl / $bin}]} {$bx <= $oxh / $bin} {incr bx} {
        for {set by [expr {$oyl / $bin}]} {$by <= $oyh / $bin} {incr by} {
          if {![dict exists $trunk "$layer,$bx,$by"]} continue
          foreach other [dict get $trunk "$layer,$bx,$by"] {
            if {[dict exists $seen $other]} continue
            dict set seen $other 1
            lassign $other - xl yl xh yh
            set gap_x [expr {max(0, $oxl - $xh, $xl - $oxh)}]
            set gap_y [expr {max(0, $oyl - $yh, $yl - $oyh)}]
            set gap [expr {hypot($gap_x, $gap_y)}]
            if {$gap >= $rule} continue
            incr count
            dict set nets [$net getName] 1
            if {[llength $examples] < 5} {
              lappend examples [format "%s %s %.0f nm at %.3f %.3f um" $layer [$net getName] $gap \
                                  [expr {($oxl + $oxh) / 2.0 / $dbu}] [expr {($oyl + $oyh) / 2.0 / $dbu}]]
            }
          }
        }
      }
    }
  }
  utl::info FLW 820 "Beside the clock trunk: $trunk_shapes wide shapes of $trunk_nets nets on [join $layers {, }], $count shapes of [dict size $nets] other nets within $rule nm."
  foreach example $examples {
    utl::info FLW 821 "Within $rule nm of a trunk wire: $example."
  }
  return [list $count [lsort [dict keys $nets]] $examples]
}

# ==============================================================
#  grid_solve.tcl  Static drop estimate of a grid on a placed design
# ==============================================================

# This is a design estimate for comparing grids before routing, not the
# sign-off analysis: cell power is the total less the macros' planned power,
# spread over the cells by area, and the layer resistances are the database's
# (M8 and M9 as flow/parasitics.tcl sets them, about 15% below the kit's).

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source $::env(GRID_SOURCES)

# Grid
# The supply nets lose their wires and pins, and the grid script is run again.
if {[info exists ::env(GRID_TCL)] && $::env(GRID_TCL) ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source $::env(GRID_TCL)
  pdngen
}

# Power
set macro_watts [dict create]
foreach {master milliwatts} $::env(GRID_MACRO_MW) {
  dict set macro_watts $master [expr {$milliwatts * 1e-3}]
}
set cell_area 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_watts [$master getName]]} {
    set macro_total [expr {$macro_total + [dict get $macro_watts [$master getName]]}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set cell_total [expr {$::env(GRID_TOTAL_MW) * 1e-3 - $macro_total}]
if {$cell_total <= 0} {
  utl::error FLW 60 "grid_solve: the total of $::env(GRID_TOTAL_MW) mW does not exceed the macros' [expr {$macro_total * 1e3}] mW"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set watts 0.0
  if {[dict exists $macro_watts [$master getName]]} {
    set watts [dict get $macro_watts [$master getName]]
  } elseif {[$master getType] eq "CORE"} {
    set watts [expr {$cell_total * [$master getWidth] * double([$master getHeight]) / $cell_area}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(GRID_VOLTS)
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Feed points
# The solver feeds a net at its block pins, so each net's pins are replaced by
# squares of strap width at the bump points, and its old pins become wires.
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($::env(GRID_POINT_UM) * $dbu / 2)}]
foreach name {VDD VSS} {
  set net  [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${name}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  foreach point $grid_sources($name) {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# Solve
file mkdir $::env(GRID_OUT)
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $::env(GRID_OUT)/$name.voltage.csv
}

# ==============================================================
#  route.tcl  Routing layers before global routing
# ==============================================================

# --------------------------------------------------------------
#  Layers
# --------------------------------------------------------------

# Signals on M2 to M7. The clock trunks and the upper levels of the trees,
# the non-leaf clock nets, are kept on M6 and M7, where the trunk rule
# doubles width and spacing. Leaf clock nets route with the signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  M6-$::env(MAX_ROUTING_LAYER)

# Over the macros only M5 to M7 are free, so the nets that run east and
# west between the east bank and the east tag macros all share M6. The
# platform's reserve of 25% on every layer left that corridor overflowed
# after 20 rip-up rounds. M6 keeps 5% and M4 15%. With the datapath region
# the bank's write registers stand in the spine, and the corridor's
# vertical jogs left 65 M7 edges overflowed after 30 rounds (GRT-0116, run
# F10), with M7 at 10% of its capacity over the die. M7 keeps 5% too.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# --------------------------------------------------------------
#  Regions
# --------------------------------------------------------------

# The repair after global routing places its buffers beside their drivers,
# some deep inside a tag region, and its legalisation cannot move a cell of
# no group out of a bound region farther than 100 rows (DPL-0036 on 27
# buffers, run F9). The groups are let go here, and the hook after global
# routing (regions.tcl) moves such cells out and binds the groups again.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    $region removeGroup $group
  }
}

# --------------------------------------------------------------
#  Repair after global routing
# --------------------------------------------------------------

# The repair after global routing mends setup only. Its hold pass worked
# one endpoint at a time on global-route parasitics, about 40 a minute, and
# in run F5 it had 6,994 to do, most of them scan inputs that it could not
# mend. Hold is left to the repair after the tree and to the ECO stage on
# the extracted layout, which took the last misses of F3c in a minute.
# Run F13 tried it again at a margin of 5 ps. The pass found 622 endpoints,
# took 17 minutes, left the memory write data 37.8 ps short, and setup after
# global routing fell from -51.6 ps (F12) to -573.4 ps.
set ::env(HOLD_SLACK_MARGIN) -1000

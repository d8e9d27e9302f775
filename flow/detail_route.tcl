# ==============================================================
#  detail_route.tcl  Iteration limit of the detailed router
# ==============================================================

# The router stops after 30 rounds. In run F7 it was at 2 violations after
# 20 rounds and at 1 after 25 and 30, and the stubborn-tile rounds from the
# 45th took up to 14 minutes each and left 13. The sign-off command judges
# whatever markers remain.
set ::env(DETAILED_ROUTE_END_ITERATION) 30

# Core M9 straps at a 20 um pitch, for scripts/bump_sources.py: a 16 um
# pad then covers at most one strap of its rail, which the bump model
# must refuse.
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 9.52 -pitch 20.0 -offset 1.62

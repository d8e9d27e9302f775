"""clock_levels.py  Summary by level of the lines of scripts/clock_levels.tcl

For each level: the number of drivers, the arrival at their inputs
(least, median, most) and the stage delay from a driver's input to its
latest load, with the three slowest drivers. Arrivals in ps.
Usage: python3 scripts/clock_levels.py levels.txt
"""
import sys, statistics as st
rows=[l.split() for l in open(sys.argv[1])]
if not rows:
    sys.exit('clock_levels: no lines in ' + sys.argv[1])
by={}
for r in rows:
    lvl,n,a,y,lmin,lmax,nl,x,yy=r[0],r[1],*map(float,r[2:6]),int(r[6]),float(r[7]),float(r[8])
    by.setdefault(lvl,[]).append((n,a,y,lmin,lmax,nl,x,yy))
for lvl in ['clk_trunk_0','clk_trunk_1','clk_tap','clk_top','clk_upper','clk_middle','clk_leaf','gate']:
    v=by.get(lvl,[])
    if not v: continue
    d=[r[4]-r[1] for r in v]  # input arrival to latest load input
    ins=[r[1] for r in v]
    print(f"{lvl:12s} n={len(v):4d} in-arr min/med/max {min(ins):6.1f} {st.median(ins):6.1f} {max(ins):6.1f}  stage(in->last load) min/med/max {min(d):6.1f} {st.median(d):6.1f} {max(d):6.1f}")
    w=sorted(v,key=lambda r:r[4]-r[1])[-3:]
    for r in w: print("     slowest", r[0], f"in {r[1]:.1f} loads {r[3]:.1f}..{r[4]:.1f} n={r[5]} at ({r[6]:.0f},{r[7]:.0f})")

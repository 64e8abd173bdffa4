release-1.0: make signoff from a clean clone
=============================================

Release 1.0 is commit 8abbdcf. It was cloned into a new folder whose
``build/`` was an empty folder, and built with::

    make signoff THREADS=8 ROUTE_THREADS=12 ECO_THREADS=10

with ``HOME`` set to an empty folder. The run started at
2026-12-26 04:23:39 UTC and ended at 10:18:50 UTC (5 h 55 min), with exit code
0.

======================  ========  ========  ======================================
Step                    Start     End       Result
======================  ========  ========  ======================================
partition flow, views   04:23:39  06:41:25  GDS and views, floorplan check passed
partition sign-off      06:41:25  07:41     SIGNOFF PASS
top flow                06:41:25  07:59:18  GDS, floorplan check passed
views of both levels    07:59:18  08:07:26  written
top sign-off            08:07:26  09:55:56  SIGNOFF OPEN on ir
SLVT, scan, four-state  08:07:26  09:55:56  passed
drop and flat timing    09:55:56  10:18:50  passed
======================  ========  ========  ======================================

The verdict lines::

    SIGNOFF PASS hpcd_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hpcd (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` had nothing to compare in the clone, whose parent folder holds no
copy of the locked limits. In the project's own checkout, on the same
commit, ``signoff run signoff/hpcd_part.toml --only lock`` and the same for
``hpcd`` passed (2 of 2 items each).

The top's one open item is the static drop, as in top-signoff-5::

    fail drop/VDD: 3.4491 % (at most 2.25), 24.1 mV at u_part1 (267.349, 80.342) [open: tool: ...]
    fail drop/VSS: 3.4307 % (at most 2.25), 24 mV at u_part2 (437.557, 80.01) [open: tool: ...]

The project's own checks:

===================  ======  ==========================================================
Check                Result  Figure
===================  ======  ==========================================================
check-slvt           pass    partition 13.6%, top 0.5% of the standard cells
scan-shift           pass    4 partition chains of 1,814 or 1,815 flops, 4 top chains
                             of 8,001 to 8,005 flops, 512 bits each
four-state           pass    control outputs known 397 core and 197 ring cycles after
                             reset, on RTL and the final netlists
check-ir-top         pass    2.236% VDD, 1.164% VSS against 2.25%
check-ir             pass    2.872% VDD, 1.806% VSS against 3%
flat-timing          pass    func SS setup +0.3 ps, hold +24.7 ps; func FF hold +5.0 ps;
                             shift SS hold +21.8 ps, shift FF hold +5.0 ps
===================  ======  ==========================================================

The build is the one the earlier runs made. Compared file by file with the
working build, the partition's synthesized netlist, floorplan, grid, placed
timing and clock-tree database, both levels' final netlists, ECO swap lists
and final timing reports, the top's clock reports, the partition's timing
models and abstract, and the routed top's picture (``runs/hpcd_route.png``)
are byte for byte those of part-eco-3 and top-route-4. The partition's
parasitics differ only in the date line. So the figures
that the README and the integration notes take from part-eco-3,
top-route-4, part-signoff-5 and top-signoff-4/5 hold for this release.

The partition took 2 h 18 min to its views, with detailed routing
75 minutes of it. The top's sign-off took 1 h 48 min, most of it the DRC
deck on 361 windows. Run one after another, as ``make signoff`` did before
this commit, the steps would have taken about 7 hours.

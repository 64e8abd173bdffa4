release-1.1: make signoff from a clean clone
=============================================

Release 1.1 is commit 3bf22ed. It was cloned into a new folder beside the
project's checkout, whose ``build/`` was an empty folder, and built with a
plain ``make signoff`` (the defaults ``THREADS=8``, ``ROUTE_THREADS=12``,
``ECO_THREADS=10``, ``TOP_SIGNOFF_CORES=6``) with ``HOME`` set to an empty
folder. The run started at 2026-12-26 21:14:19 UTC and ended at
2026-12-27 02:34:07 UTC (5 h 20 min), with exit code 0 and the line
``make signoff: every step passed``.

======================  ========  ========  ======================================
Step                    Start     End       Result
======================  ========  ========  ======================================
partition flow, views   21:14:19  23:30:36  GDS and views, floorplan check passed
partition sign-off      23:30:36  00:18:57  SIGNOFF PASS
top flow                23:30:36  00:43:00  GDS, floorplan check passed
views of both levels    00:43:00  00:47:52  written
top sign-off            00:47:52  02:10:48  SIGNOFF PASS
SLVT, scan, four-state  00:47:52  02:10:48  passed
drop and flat timing    02:10:48  02:34:07  passed
======================  ========  ========  ======================================

The partition's sign-off ended at 00:18:57 (its log's last write) and was
collected when the views were done. The verdict lines::

    SIGNOFF PASS hpcd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The clone's parent folder holds the locked limits, so ``lock`` compared
them at both levels in this run and passed (2 of 2 items each).

The top's sign-off, from its ``report.json``:

==========================  ==========================================================
Item                        Figure
==========================  ==========================================================
setup, func and shift, SS   +6.07 ps (``u_bank0_high`` macro ``rd_out[9]`` to ``out_data[73]``)
hold, func and shift, FF    +2.28 ps (``slot_format_error`` to ``u_input.beat[2]`` SI)
port skew, clk, SS          21.3 ps of 47.05 ps, 0 of 322 port registers over
slew, SS                    315.3 ps at worst (``_13179_/B``) of 320 ps, 0 pins over
drop, VDD                   0.956%, 6.69 mV at ``u_part3``
drop, VSS                   0.819%, 5.73 mV at ``u_part0``
routing                     0 violations, 0 shorts, 0 of 18,327 nets open
drc                         passed, 258 rules on 361 of 1,802 windows
lvs                         passed (metal traced to the cells' pins)
mutants                     27 of 30 (90%), control 14 of 20 (70%)
coverage                    lines 99.7%, branches 97.7%
power                       305.9 mW at TT on the workload (estimate)
==========================  ==========================================================

The project's own checks:

===================  ======  ==========================================================
Check                Result  Figure
===================  ======  ==========================================================
check-slvt           pass    partition 13.6%, top 0.5% of the standard cells
scan-shift           pass    4 partition chains of 1,814 or 1,815 flops, 4 top chains
                             of 8,001 to 8,005 flops, 512 bits each
four-state           pass    control outputs known 397 core and 197 ring cycles after
                             reset, on RTL and the synthesized netlists (the makefile
                             read ``1_synth.v`` of both levels, not the final netlists)
check-ir-top         pass    0.774% VDD, 0.829% VSS against 2.25%
check-ir             pass    1.410% VDD, 1.471% VSS against 3%
flat-timing          pass    func SS setup +6.1 ps, hold +19.1 ps; func FF hold +2.3 ps;
                             shift SS hold +17.5 ps, shift FF hold +2.3 ps
===================  ======  ==========================================================

Drop before and after
---------------------

==========================  ======================  ======================
Figure                      release 1.0             release 1.1
==========================  ======================  ======================
``signoff run`` ir, VDD     3.449% (24.1 mV, P1)    0.956% (6.69 mV, P3)
``signoff run`` ir, VSS     3.431% (24.0 mV, P2)    0.819% (5.73 mV, P0)
``check-ir-top``, VDD       2.236%                  0.774%
``check-ir-top``, VSS       1.164%                  0.829%
``check-ir``, summed        2.872% / 1.806%         1.410% / 1.471%
==========================  ======================  ======================

What the run rebuilt
--------------------

The partition came out byte for byte as in release 1.0: synthesized
netlist, grid, placed and clock-tree databases, routed DRC report, ECO swap
list, final netlist and final timing report. Its sign-off figures are those
of part-signoff-6 (setup +6.1 ps at SS, hold +8.4 ps at FF, drop 0.642%,
power 67.0 mW, an estimate).

The top's synthesized netlist, grid and placed databases, tree and global
route reports and router DRC report are those of top-route-5. Its ECO swap
list (40 cells), final netlist and final timing report are those of
top-eco-5, the fixed ECO stage run by hand on a copy of top-route-5, so the
ECO stage repeats from a clean build. The two pins that failed slew in
top-signoff-6 now read 315.3 ps at worst.

Hold at FF
----------

Hold at FF is +2.3 ps against +5.0 ps in release 1.0. The worst path is a
scan hop inside the top, from ``slot_format_error`` to the scan input of
``u_input.beat[2]``. It was read with the flat timing setup on the
stitched FF parasitics of release 1.0 and of top-eco-5, whose final netlist
and timing report this release repeats:

==========================  ===========  ===========
Term (ps)                   release 1.0  top-eco-5  
==========================  ===========  ===========
launch clock                282.15       284.84
clock to output             34.40        35.22
hold buffer ``hold9487``    17.61        absent
capture clock               326.88       325.47
library hold time           4.87         4.54
slack                       +14.35       +2.28
==========================  ===========  ===========

The hold buffer is missing, not the wires. Hold repair after global routing
buffers a path under its 12 ps margin. On the new grid's global route this
path read +12.8 ps unbuffered, because a clock wire to ``clkbuf_4_8_0``
estimated 1.6 ps later, so it was left alone, and it lost 10.5 ps from the
estimate to the extracted layout. The routed clock nets and the data net on
the path have the same layers and lengths in both layouts (M2 to M5), so the
new straps did not move them. Release 1.0's worst hold path
(``u_input.deal_data[98]`` to ``u_input.stage3_data[98]``, +5.04 ps) reads
+8.47 ps here. The 12 ps margin on global-route estimates is therefore not
enough for short scan hops at the top. It was not changed in this release.

Two nets and M7
---------------

The two nets whose end pins failed slew in top-signoff-6 (from
``place5702`` and ``place5692``), read in top-eco-5's SPEF and DEF, kept
their layers and length, but their 122 um M5 trunks moved from x = 515.5 um to the last M5 channel at
x = 521.0 um, beside repeater nets for about 91 um. Each neighbour adds
about 10 fF of coupling (29.0 to 39.5 fF and 25.7 to 36.2 fF in all), and
the grounded part fell, so the supply shapes add nothing there.

Global routing counted 957,515 units of M7 resource against 943,542. Over
each partition the new grid has 14 M7 pairs of 148 to 153 um and the centre
pair, against 15 pairs of 155 um, so it draws less M7 there (24,196 um
against 24,433 um). That is the sign of the change, but the router's own
count was not reproduced.

release-1.2: make signoff from a clean clone
=============================================

Release 1.2 is commit 5940611. It was cloned into a new folder beside the
project's checkout, whose ``build/`` was an empty folder, and built with a
plain ``make signoff`` (the defaults ``THREADS=8``, ``ROUTE_THREADS=12``,
``ECO_THREADS=10``, ``TOP_SIGNOFF_CORES=6``, ``PART_SIGNOFF_CORES=4``) with
``HOME`` set to an empty folder. The run started at 2026-12-27 21:41:07 UTC
and ended at 2026-12-28 03:20:47 UTC (5 h 40 min), with exit code 0 and the line
``make signoff: every step passed``.

======================  ========  ========  ======================================
Step                    Start     End       Result
======================  ========  ========  ======================================
partition flow, views   21:41:07  00:01:37  GDS and views, floorplan check passed
partition sign-off      00:01:37  00:49:56  SIGNOFF PASS
top flow                00:01:37  01:36:18  GDS, floorplan check passed
top sign-off            01:36:18  03:07:55  SIGNOFF PASS
views of both levels    01:36:18  01:43:39  written
SLVT, spares, scan      01:36:18  01:43:42  passed
flat timing             01:39:18  02:03:08  passed
drop, views' check      03:07:55  03:20:47  passed
======================  ========  ========  ======================================

The partition's sign-off ended at 00:49:56 (its log's last write) and was
collected when the top's flow was done. The verdict lines::

    SIGNOFF PASS hpcd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The clone's parent folder holds the locked limits, so ``lock`` compared
them at both levels in this run and passed (2 of 2 items each).

Sign-off figures
----------------

From each level's ``report.json``, against release 1.1:

=====================================  ======================  ======================
Figure                                 release 1.1             release 1.2
=====================================  ======================  ======================
partition setup at SS                  +6.1 ps                 +6.4 ps
partition hold at FF                   +8.4 ps                 +8.9 ps
partition port skew at SS, clk         21.7 ps                 29.2 ps
partition drop, VDD and VSS            0.636%, 0.642%          0.644%, 0.641%
partition mutants, all and control     27 of 30, 18 of 20      29 of 30, 18 of 20
partition power (estimate)             67.0 mW                 67.3 mW
top setup at SS, func (views)          +6.1 ps                 +42.5 ps
top hold at FF, func and shift         +2.3 ps                 +8.3 ps
top port skew at SS, clk               21.3 ps                 27.0 ps
top slew, worst of 320 ps              315.3 ps                286.5 ps
top drop, VDD and VSS                  0.956%, 0.819%          0.961%, 0.824%
top mutants, all and control           27 of 30, 14 of 20      27 of 30, 15 of 20
top coverage, lines and branches       99.7%, 97.7%            99.7%, 97.7%
top power at the workload (estimate)   305.9 mW                308.0 mW
DRC, LVS, routing                      pass                    pass, 258 rules
=====================================  ======================  ======================

The top's worst setup path at SS is ``u_output.fetched_bank`` into
``out_data[30]``, and its worst hold path at FF, in both modes, the return
mux's scan hop ``u_return.low_data[69]`` into ``low_data[64]``. The
partition's are ``decoders[1].u_decoder.d5_position_0[1]`` into
``decoded_cross_delta[100]`` and the syndrome array's scan hop
``u_array.above[1872]`` into ``above[1897]``. The partition's port skew
rose after its hold stage swapped two clock gates, the only change to its
clock network since part-route-3, and its latest port register
(``ul_data[11]``) was not traced further (``runs/part-route-4.rst``).

The project's own checks:

===================  ======  ==========================================================
Check                Result  Figure
===================  ======  ==========================================================
check-slvt           pass    partition 13.4%, top 0.9% of the standard cells
check-spares         pass    partition 49 groups, 735 spares, every logic cell within
                             16.41 um of each type; top 55 groups, 825 spares and 8
                             revision tie high cells, within 20.51 um
scan-shift           pass    partition 4 chains of 1,814 or 1,815 flops, top 4 chains
                             of 8,001 to 8,005 flops, 512 bits each; 98 and 110 spare
                             flops left off the chains
four-state           pass    control outputs known 397 core and 197 ring cycles after
                             reset, on RTL and the synthesized netlists (the makefile
                             read ``1_synth.v`` of both levels, not the final netlists)
check-ir-top         pass    0.779% VDD, 0.834% VSS against 2.25%
check-ir             pass    1.423% VDD, 1.475% VSS against 3%
flat-timing          pass    func SS setup +6.5 ps, hold +10.7 ps; func FF hold +8.3 ps;
                             shift SS hold +10.7 ps, shift FF hold +5.6 ps
check-views          pass    most optimistic: top inputs +3.2 ps (setup), top outputs
                             +2.2 ps (hold at FF), partition inputs +7.8 ps (setup),
                             partition outputs +5.2 ps (hold at FF), bar 10 ps
===================  ======  ==========================================================

Spares, revision and the ECO stage
----------------------------------

=========  =====  ======  ======  ====================  =================  ===============
Level      Pitch  Groups  Spares  Share of logic cells  Farthest cell      Utilization
=========  =====  ======  ======  ====================  =================  ===============
hpcd_part  22 um  49      735     1.14% of 64,610       16.41 um           52.39%, 51.99%
                                                                           without spares
hpcd       30 um  55      825     4.86% of 17,141       20.51 um           78.84%, 78.77%
                                                                           without spares
=========  =====  ======  ======  ====================  =================  ===============

The top's share counts the eight tie high cells of the revision with the
spares. Its groups are 40 on the lattice, 6 added at placement for the
reach and 9 added after the repair on the global route. Utilization is the
floorplan check's, cells and macros over the core, on the placed database.

Ring register 0x04 reads 0x00 on these base layers. The metal-only ECO
stage was tried on a copy of top-route-8's final database, whose netlist,
DEF and timing report this run rebuilt byte for byte, so the trial stands
for this release's top (``runs/top-route-8.rst``, Trial ECO): four spares
used (the tie high cell of revision bit 0 and three cells of group 43),
seven nets routed and 18,418 held, 0 router violations, no wire difference,
and in the copy's whole sign-off run (trial-eco-3) ``frozen`` found 0
changes to base layers, pins and outline, ``equiv`` proved 213 outputs and
2,994 registers equal to the RTL with revision 0x01, and ``gatesim`` passed
the ring test with ``+revision=1``.

Findings of release 1.1, before and after
-----------------------------------------

========================================  ======================  ======================
Finding and figure                        release 1.1             release 1.2
========================================  ======================  ======================
top hold at FF, views, func and shift     +2.3 ps                 +8.3 ps
top hold at FF, flat, func                +2.3 ps                 +8.3 ps
top hold at FF, flat, shift               +2.3 ps                 +5.6 ps
top mutants, all and control              27 of 30, 14 of 20      27 of 30, 15 of 20
partition mutants, all and control        27 of 30, 18 of 20      29 of 30, 18 of 20
top inputs, view against flat, SS         37.2 ps optimistic      3.2 ps optimistic
top outputs, view against flat, FF hold   21.4 ps optimistic      2.2 ps optimistic
partition inputs, SS                      82.4 ps optimistic      7.8 ps optimistic
partition outputs, FF hold                76.6 ps optimistic      5.2 ps optimistic
top ECO's aim into the partitions         50 ps                   10 ps
========================================  ======================  ======================

The view rows of release 1.1 were read by ``make check-views`` on release
1.1's databases and views (``doc/eco.rst``), those of release 1.2 by the
same check in this run, ten worst paths per list. Every surviving mutant
of both levels is named in ``doc/design_review.rst`` with the test that
now kills it or the argument why none can observe it. The arguments rest
on reading the RTL, not on a proof.

What the run rebuilt
--------------------

The partition came out byte for byte as part-route-4: synthesized netlist,
placed, tree and global route timing reports, spare list, router DRC
report, ECO and hold swap lists, final netlist, DEF and timing report. The
top came out byte for byte as top-route-8 in the same files and in its
spares added after repair. The extracted SPEF files and the hold stage's
report differ only in their date and run time. The partition's sign-off
figures equal those of part-signoff-8 but for the RTL simulation's time.
The top's sign-off figures equal those of top-signoff-8 but for the RTL
simulation's time, and its ``record`` now passes on the figures renewed
after that run.

Not run in this release: the trial ECO and its sign-off on the clone (the
database is the same), and a ring of eight copies.

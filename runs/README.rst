Runs
====

Every run that decided something has a record here. Slack is at SS (0.63 V,
100 C) with 5% OCV, 10% on the typical-only SRAMs, 28 ps setup uncertainty and
ideal clocks before the clock tree, from ``report_placement_timing`` in
``flow/common.tcl``. Hold is at FF. Overflow and DRC counts exist only for
runs that reached global and detailed routing.

=======================  =========  =================  ======  ===========  =====  ========  ========  ======================
Run                      Level      Stage reached      WNS ps  TNS ns       Hold   Overflow  DRC       Cell area, utilization
=======================  =========  =================  ======  ===========  =====  ========  ========  ======================
part-place-1             hpcd_part  placement          -610.7  -1,349.8     +4.0   not run   not run   15,010 um2, 55%
part-place-2             hpcd_part  placement          -255.7  -111.1       +4.1   not run   not run   13,856 um2, 51%
part-place-3             hpcd_part  placement          -539.4  -742.3       +4.0   not run   not run   11,891 um2, 52%
part-place-4             hpcd_part  placement          +29.6   0            -2.1   not run   not run   11,515 um2, 52%
part-place-5             hpcd_part  placement          +25.7   0            +1.0   not run   not run   11,569 um2, 52%
part-place-6             hpcd_part  placement          +14.1   0            +1.2   not run   not run   12,140 um2, 52%
part-cts-1               hpcd_part  clock tree         -16.5   -0.054       +8.5   not run   not run   12,488 um2, 53%
part-cts-1               hpcd_part  global route       -14.2   -0.022       +12.0  0         not run   12,506 um2, 53%
part-route-1             hpcd_part  GDS, extracted     -24.3   -0.304       +5.8   0         0 router  12,506 um2, 53%
top-place-1              hpcd       placement          -60.9   -0.061       -5.6   not run   not run   104,151 um2, 60%
top-place-1 rerun        hpcd       placement          +82.4   0            -5.6   not run   not run   104,150 um2, 60%
top-cts-1                hpcd       clock tree         +12.0   0            +9.9   not run   not run   104,401 um2, 60%
top-cts-1                hpcd       global route       none    none         none   65,065    not run   stopped, not converged
part-eco-1               hpcd_part  threshold swaps    -3.3    not timed    +5.8   0         0 router  12,506 um2, 53%
top-place-2              hpcd       placement          +28.2   0            -5.5   not run   not run   104,168 um2, 60%
top-place-2              hpcd       global route       -35.7   -0.036       +12.0  0         not run   104,531 um2, 60%
top-place-2 trial        hpcd       detailed route     -52.1   -0.557       -1.5   0         0 router  104,531 um2, 60%
part-route-2             hpcd_part  placement          +19.1   0            +1.0   not run   not run   12,139 um2, 52%
part-route-2             hpcd_part  clock tree         +9.9    0            +8.6   not run   not run   12,465 um2, 53%
part-route-2             hpcd_part  global route       +4.9    0            +12.0  0         not run   12,476 um2, 53%
part-route-2             hpcd_part  detailed route     -16.3   -0.151       +8.4   0         0 router  12,476 um2, 53%
part-route-2             hpcd_part  threshold swaps    -0.4    -0.0004      +8.4   0         0 router  12,476 um2, 53%
part-signoff-2           hpcd_part  signoff run        -0.4    -0.0004      +8.4   0         0 rules   8,639 um2 of cells
top-route-1              hpcd       placement          +63.5   0            -4.6   not run   not run   103,912 um2, 60%
top-route-1              hpcd       clock tree         -45.0   -0.105       +10.6  not run   not run   104,110 um2, 60%
top-route-1              hpcd       global route       -34.3   -0.105       +11.9  0         not run   104,307 um2, 60%
top-route-1              hpcd       detailed route     -54.2   -0.081       -10.1  0         0 router  104,307 um2, 60%
top-signoff-1            hpcd       signoff run        -54.2   -0.058       -10.1  0         0 rules   2,461 um2 of cells
part-signoff-3           hpcd_part  signoff run        -0.4    -0.0004      +8.4   0         0 rules   8,639 um2 of cells
top-route-2              hpcd       placement          +55.7   0            -5.2   not run   not run   103,986 um2, 60%
top-route-2              hpcd       clock tree         +15.2   0            +10.4  not run   not run   104,235 um2, 60%
top-route-2              hpcd       global route       +5.3    0            +11.7  0         not run   104,445 um2, 60%
top-signoff-2            hpcd       signoff run        +5.1    0            +3.2   0         0 rules   2,625 um2 of cells
top-route-3              hpcd       global route       +4.6    0            +11.8  0         not run   104,428 um2, 60%
top-route-3              hpcd       detailed route     +5.9    0            +1.8   0         0 router  104,428 um2, 60%
top-signoff-3            hpcd       signoff run        +5.9    0            +1.8   0         not run   2,608 um2 of cells
part-eco-3               hpcd_part  threshold swaps    +6.1    0            +8.4   0         0 router  12,476 um2, 53%
part-signoff-4           hpcd_part  signoff run        +6.1    0            +8.4   0         0 rules   8,639 um2 of cells
part-signoff-5           hpcd_part  signoff run        +6.1    0            +8.4   0         0 rules   8,639 um2 of cells
top-route-4              hpcd       clock tree         -986.3  -0.986       +10.4  not run   not run   104,195 um2, 60%
top-route-4              hpcd       global route       +3.4    0            +11.1  0         not run   104,420 um2, 60%
top-route-4              hpcd       detailed route     -9.9    -0.031       +0.9   0         0 router  104,420 um2, 60%
top-route-4              hpcd       trim and swaps     +5.3    0            +0.7   0         0 router  104,420 um2, 60%
top-signoff-4            hpcd       signoff run        +5.3    0            +5.0   0         0 rules   2,600 um2 of cells
top-signoff-5            hpcd       signoff run        +5.3    0            +5.0   0         0 rules   2,600 um2 of cells
release-1.0              hpcd_part  signoff run        +6.1    0            +8.4   0         0 rules   8,639 um2 of cells
release-1.0              hpcd       signoff run        +5.3    0            +5.0   0         0 rules   2,600 um2 of cells
part-signoff-6           hpcd_part  signoff run        +6.1    0            +8.4   0         0 rules   8,639 um2 of cells
top-route-5              hpcd       placement          +55.7   0            -5.2   not run   not run   103,986 um2, 60%
top-route-5              hpcd       clock tree         -986.3  -0.986       +10.4  not run   not run   104,195 um2, 60%
top-route-5              hpcd       global route       +5.8    0            +12.0  0         not run   104,418 um2, 60%
top-route-5              hpcd       detailed route     -23.3   -0.103       +2.2   0         0 router  104,418 um2, 60%
top-route-5              hpcd       trim and swaps     +6.1    0            +2.2   0         0 router  104,418 um2, 60%
top-signoff-6            hpcd       signoff run        +6.1    0            +2.3   0         0 rules   2,598 um2 of cells
top-eco-5                hpcd       ECO on a copy      +6.1    0            +2.3   0         0 router  not counted
release-1.1              hpcd_part  signoff run        +6.1    0            +8.4   0         0 rules   8,639 um2 of cells
release-1.1              hpcd       signoff run        +6.1    0            +2.3   0         0 rules   2,598 um2 of cells
part-route-3             hpcd_part  placement          +19.1   0            +1.0   not run   not run   12,139 um2, 52%
part-route-3             hpcd_part  clock tree         +13.9   0            +11.0  not run   not run   12,564 um2, 54%
part-route-3             hpcd_part  global route       +5.0    0            +12.0  0         not run   12,578 um2, 54%
part-route-3             hpcd_part  threshold swaps    +6.3    0            +3.5   0         0 router  12,578 um2, 54%
part-signoff-7           hpcd_part  signoff run        +6.3    0            +3.5   0         0 rules   8,740 um2 of cells
top-route-6              hpcd       placement          +56.1   0            -21.3  not run   not run   103,987 um2, 60%
top-route-6              hpcd       clock tree         -945.7  -1.212       +4.4   not run   not run   104,399 um2, 60%
top-route-6              hpcd       global route       none    none         none   not run   not run   stopped, not converged
part-route-4             hpcd_part  hold swaps         +6.4    0            +8.9   0         0 router  12,578 um2, 54%
part-signoff-8           hpcd_part  signoff run        +6.4    0            +8.9   0         0 rules   8,740 um2 of cells
top-route-7              hpcd       clock tree         -982.0  -1.023       +6.1   not run   not run   104,277 um2, 60%
top-route-7              hpcd       global route       +6.1    0            +12.0  0         not run   104,511 um2, 60%
top-route-7              hpcd       hold swaps         +23.2   0            -0.6   0         0 router  104,511 um2, 60%
top-timing-7             hpcd       signoff --only     +23.2   0            -0.6   0         not run   not recorded
top-route-8              hpcd       global route       +6.1    0            +12.0  0         not run   104,511 um2, 60%
top-route-8              hpcd       hold swaps         +42.5   0            +8.3   0         0 router  104,528 um2, 60%
release-1.2              hpcd_part  signoff run        +6.4    0            +8.9   0         0 rules   8,740 um2 of cells
release-1.2              hpcd       signoff run        +42.5   0            +8.3   0         0 rules   2,708 um2 of cells
part-signoff-9           hpcd_part  signoff run        +6.4    0            +8.9   0         0 rules   8,740 um2 of cells
top-route-9              hpcd       placement          +57.2   0            -20.5  not run   not run   103,990 um2, 60%
top-route-9              hpcd       clock tree         -960.2  -0.999       +10.2  not run   not run   104,281 um2, 60%
top-route-9              hpcd       global route       +4.8    0            +11.4  0         not run   104,529 um2, 60%
top-route-9              hpcd       ECO stage          +15.1   0            +2.4   0         0 router  104,549 um2, 60%
top-route-9              hpcd       hold swaps         +15.1   0            -1.9   0         0 router  104,549 um2, 60%
top-signoff-9            hpcd       signoff run        +15.1   0            +8.4   0         0 rules   2,729 um2 of cells
top-signoff-10           hpcd       signoff run        +15.1   0            +8.4   0         0 rules   2,729 um2 of cells
=======================  =========  =================  ======  ===========  =====  ========  ========  ======================

Runs 1 and 2 used DECODERS = 4 and timing-driven global placement. Run 3 is
the placement that CI makes, with DECODERS = 2 and without the timing-driven
reweighting. Runs 4 to 6 use DECODERS = 2, timing-driven global placement and
setup repair after legalization: run 4 on the RTL with boundary registers
(commit f587bff), run 5 with one clock gate for each decoder stage (commit
0123b1c), and run 6 with scan flops and chains (commit 2b2a511). The records
are ``part-place-1.rst`` to ``part-place-6.rst``, ``part-cts-1.rst`` (clock
tree and global routing), ``part-route-1.rst`` (detailed routing, extraction
and GDS), ``top-place-1.rst`` and ``top-cts-1.rst`` (the top's
tree and its global route). ``hpcd_part_place.png`` is
the layout of part-place-6 and ``hpcd_place.png`` that of the top's rerun.
The top's figures up to top-cts-1 rest on partition views from placement with
an estimated tree, so they are estimates. ``part-signoff-1.rst`` holds the
remaining checks of part-route-1, ``part-eco-1.rst`` the repair of its routed
database, and ``part-route-2.rst`` the partition built again on the RTL of
commit 6295c73. ``top-place-2.rst`` records the wider margin above P0, ``top-route-1.rst``
the top built on part-route-2, and ``part-signoff-2.rst`` and
``top-signoff-1.rst`` the sign-off runs of both levels. Top cell areas count
the top's own cells, without the partitions. The sign-off rows give setup at
SS on register paths; the top's worst output path is in its record. Its
trial route ran on the views of part-route-1 with P3's clock pin hung on a
``ring_clk`` net, so it only showed that the top routes and what its
sign-off run finds.
``top-route-2.rst`` records the narrowed hub, the framer bus, the
partition-first clock and the new scan order, with the sign-off run of that
layout (top-signoff-2, whose drc passed on 361 windows). ``top-route-3.rst``
records the rebuild that top-signoff-2 called for and its sign-off
(top-signoff-3), and ``part-eco-2.rst`` an ECO attempt with sizing on the
partition that was not adopted. part-signoff-3 is the partition's whole
sign-off under the 0.75% drop share: SIGNOFF OPEN, 28 checks passed, setup
-0.4 ps pending. ``part-eco-3.rst`` records the register swaps that met
it; part-signoff-4 failed only on that pending row, and part-signoff-5, the
whole run repeated without it, is SIGNOFF PASS. ``top-route-4.rst`` records
the top's tree aimed at the partition view's latency and trimmed at the ECO
stage, the stitched flat timing, and its sign-off (top-signoff-4, whose
mutants could not start, and top-signoff-5, the whole run repeated: SIGNOFF
OPEN on the drop's ``tool:`` row alone).
``release-1.0.rst`` records release 1.0, one ``make signoff`` from a clean
clone of commit 8abbdcf with an empty build folder. It rebuilt both levels
byte for byte as part-eco-3 and top-route-4 had left them.
``hpcd_part_route.png`` is the routed partition of release 1.0, drawn by
``flow/picture.py`` (``make part-final-image``): standard cells in grey,
SRAMs outlined in purple, the clock nets in blue, and the signal wire per
1.46 um tile tinted in bands of 10 um/um2 from pale yellow (1 to 10) to dark
red (over 50).
``boundary-clock-1.rst`` records the clock paths of the worst paths across
the partitions' boundary in release 1.0, and what the derates cost them.
``top-grid-1.rst`` reads the drop of release 1.0 in both analyses
(``ir/``, drawn by ``flow/ir_map.py``) and records the trials of the top's
new grid. ``top-route-5.rst`` records the top rebuilt on that grid, the
partition's sign-off run again (part-signoff-6, SIGNOFF PASS), the top's
whole sign-off (top-signoff-6) and the ECO stage fixed after it, which ran
on a copy of the routed database (top-eco-5). Its placement and tree are
those of top-route-4, instance for instance. ``hpcd_route.png`` is now the
routed top of top-route-5, drawn by ``flow/picture.py`` with the partitions
from their own routed database: the top's clock tree in strong blue, the
partitions' clock wires in light blue, partitions outlined in green, SRAMs
in purple, and signal wire per 4.77 um tile in the same bands as the
partition's picture.
``release-1.1.rst`` records release 1.1, one ``make signoff`` from a clean
clone of commit 3bf22ed with an empty build folder: SIGNOFF PASS at both
levels and every own check passed. It rebuilt the partition byte for byte
as in release 1.0 and the top as top-route-5 with the ECO of top-eco-5, and
it explains the top's lower hold margin at FF.
``part-route-3.rst`` records the partition rebuilt from placement with 49
spare groups (735 cells, 1.20% of the logic cells, every logic cell within
16.4 um of each spare type). Setup held at +6.3 ps, and hold at FF fell to
+3.5 ps on scan hops that lose up to 13.1 ps from global routing's estimate
to extraction. Its tie nets carried their tie cells' names, which signoff's
Yosys refused; the renamed copy passes ``rtl``, ``equiv``, ``structure``
and ``crossings``.
``top-route-6.rst`` records the top rebuilt with 45 spare groups (683
cells with the revision's eight tie high cells), the revision register and
the partition's new views. Placement needed a longer legalization move at
the top, and hold repair at global routing, with the partition's early
clock-to-output arrivals now in its fast view and an 18 ps margin, did not
converge and was stopped.
``part-route-4.rst`` records the partition rebuilt with the tie nets named
``spare_G_tie`` and the new hold stage. Buffers added on the extracted
layout with only their nets routed again left the router at 9 to 18
violations after 40 minutes, and were dropped for threshold voltage swaps,
which took hold at FF from +3.5 ps to +8.9 ps (two clock gates, 22 cells
in all) and changed no wire. Its sign-off run (part-signoff-8) is SIGNOFF
PASS with setup +6.4 ps and hold +8.9 ps.
``top-route-7.rst`` records the cause of top-route-6's hold repair (the
output strip's trunk had taken the spare flops for strip registers) and the
top rebuilt with it fixed, a 12 ps hold margin at global routing and the
hold stage.
``top-route-8.rst`` records the cause of the top's hold at FF (branches of
the top's register tree that extraction moved by 8 and 23 ps, since a
clock wire alone extracts at half the per-layer estimate), the branch
balance added to the top's clock trim, a hold margin at the ring inputs,
whose budgets count from a different register in one-corner sessions, and
spare groups added after the repair on the global route.
``hpcd_route.png`` is now the routed top of top-route-8, drawn the same way.
``release-1.2.rst`` records release 1.2, one ``make signoff`` from a clean
clone of commit 5940611 with an empty build folder: SIGNOFF PASS at both
levels and every own check passed. It
rebuilt the partition as part-route-4 and the top as top-route-8.
``top-route-9.rst`` records the configuration crossing mended (review case
46), the bench runs that fail on release 1.2's RTL and pass on the mended
one, the top rebuilt from synthesis with it, and the whole sign-off of both
levels in a build folder that was empty at the start (part-signoff-9, SIGNOFF
PASS, the partition unchanged from part-route-4; top-signoff-9, which failed
record alone on one figure that the new layout moved, and top-signoff-10,
SIGNOFF PASS, after that figure was renewed). The top's
hold figure after its hold swaps is the flow's, whose session with both
corners loaded counts the input budgets from another register than the
sign-off command's fast-corner session. ``hpcd_route.png`` is now the
routed top of top-route-9.

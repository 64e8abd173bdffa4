top-grid-1: the top's grid designed for the partitions' and SRAMs' current
==========================================================================

Release 1.0 left one sign-off item open at the top, the static drop: 3.449%
on VDD and 3.431% on VSS against the top's 2.25%. This record reads both
drop analyses of that release, plans the grid from the current they show,
and judges three candidates on copies of the routed release database before
anything is routed again.

Drop of release 1.0
-------------------

``signoff run`` feeds each partition's power through one node in the middle
of each of its M6 pin straps, on the partition's centre line, and each SRAM's
through the middle of each of its M4 pin straps. Its voltage files of the
release sign-off, drawn with ``flow/ir_map.py`` on a common scale of 0 to
25 mV, blue to red (each partition and SRAM takes the colour of its own
node):

.. image:: ir/release-1.0-signoff-VDD.png
   :width: 49%
.. image:: ir/release-1.0-signoff-VSS.png
   :width: 49%

The worst nodes and the current in the M6 segments that leave each
partition's centre line (``ir/release-1.0-signoff-VDD.txt`` and
``-VSS.txt``)::

    u_part1              267.349    80.342   24.14   3.449   VDD
    u_part0               97.141    80.342   22.38   3.197
    u_part2              437.557    80.342   15.84   2.264
    u_output.u_bank0_high.u_macro  285.704  301.968  15.75  2.251
    u_part2              437.557    80.010   24.02   3.431   VSS
    u_part3              437.557   246.330   23.72   3.389

    partition  x um  segments  sum mA  longest um    (VDD)
    u_part1    267.408   56     86.57     6.016
    u_part2    437.616   56     86.08     8.608

Of each partition's 95.6 mA (66.95 mW at 0.7 V), about 86 mA leaves the
centre line in M6, 4.8 to 8.7 um to the first M7 vias of the core's
10.8 um pairs, about 6 to 8 ohm a strap. The drop of a partition's node
follows how far those vias and the nearest bump column of its rail lie from
its centre line, which is why P2 reads 15.8 mV on VDD and 24.0 mV on VSS.
Note that SRAM bank 0 of the output buffer reads 2.251% on VDD as well, so
the partitions alone were not the whole item.

``check-ir-top`` spreads each partition's and SRAM's power over its own
supply pins:

.. image:: ir/release-1.0-ir-top-VDD.png
   :width: 49%
.. image:: ir/release-1.0-ir-top-VSS.png
   :width: 49%

Its worst VDD point is the west edge of bank 0's upper SRAM (277.89,
295.95), 2.236%, and its worst VSS point is 1.164%. VDD is weaker there
because of the bump positions. The VDD bump columns stand at x = 9 +
38.88k um, and the one at 281.16 um would cross the L's inner edge at
273.9 um, so it is left out and bank 0's nearest VDD bumps are at 320.04 um,
34 um east of its centre. Its nearest VSS column is at 297.6 um, 12 um away,
and bank 1 stands on the VSS column at 336.48 um. The failed-via report
lists 8 VDD vias from M5 to M6, 4 beside each bank where a strap overlaps
the gap between the stacked SRAMs by 9 nm. They are the same for both banks,
so they do not explain bank 0.

Plan
----

* The partition grid (``flow/hpcd/pdn.tcl``, grid ``partitions``) carries its
  own M7 over each partition. M7 keeps the core's 10.8 um pairs, placed
  5.4 um either side of the centre line, and adds a VDD and a VSS strap of
  0.608 um, 0.072 um apart, that meet every pin strap within 0.34 um of the
  centre line.
* M8 runs at the partition pins' 5.4 um pitch, 1.7 um wide with the deck's
  1 um spacing, VSS below and VDD above each pin pair, so that the current
  climbs an M7 hop of about 1 um to its own M8 and spreads in M8.
* The M9 pitch becomes an eighth of the partition pitch, 21.276 um in place
  of 19.44 um, so that a VSS and VDD pair of M9 stands on every partition's
  centre line.
* Bumps (``flow/hpcd/bumps.tcl``) stand on every second M9 pair, the
  centre-line pairs among them, with VDD and VSS in turn along each column.
  Where a column falls outside the outline, the next pair inside takes its
  bumps, which puts both rails over bank 0 at x = 287.2 and 290.2 um.

Costs. Over each partition the top gains the centre pair, 1.288 um of M7
(about 20 of the 2,497 M7 tracks across a partition), and the core's pairs
move by a few microns. The global route of the rebuilt top gives M7's use
against release 1.0 (1.18%, 7,555 of 638,258). M8 and M9 carry only power.
The new via arrays keep the core's cut pitches (0.078 um on V6 and V7,
0.114 um on V8, within the deck's 45 nm spacing). Placement and the clock
tree do not depend on metal above M6, so neither should move.

Trials
------

Each candidate grid replaced the grid of a copy of the routed release
database (``pdngen -ripup``, then the candidate's script), its bumps were
written from it, and a configuration naming that copy went through
``signoff run --only ir`` (its own ``--out``, about 7 minutes) and through
``check-ir-top`` on that run's power:

=====================================  ==========================  ==========================
Candidate                              signoff ir, worst           check-ir-top, VDD / VSS
=====================================  ==========================  ==========================
release 1.0                            3.449% VDD, 3.431% VSS      2.236% / 1.164%
G1: partition M7 and M8                2.335% VDD (bank 0)         2.312% / 1.313%
G2: G1, M9 pairs on the centre lines   1.058%                      1.019% / 1.041%
G3: G2, core M8 at 4.86 um             0.794%                      not run
G5: after review, see below            0.956% (routed)             0.766% / 0.875%
=====================================  ==========================  ==========================

G1 brought the partitions' nodes from 15.8 to 24.1 mV down to 4.4 to
9.2 mV, and left bank 0's SRAM at 16.3 mV on VDD. G2 gave 5.2 mV on VDD and
4.9 mV on VSS at every partition and 6.1 to 7.4 mV at the SRAMs, and its
worst ``check-ir-top`` point moved to the L's inner corner (275.2, 183.9).
G3 made the core's M8 as fine as the partitions' and took the SRAMs to 3.7
to 4.4 mV.

The review of G2 (``doc/design_review.rst``, cases 27 to 34) ran the deck's
M6 to M9 and V5 to V8 rules on its supply shapes and found a serious fault.
The partitions' own M8 cut the core's M8 short, and pdngen filled the strip
between the partitions and the south edge with two 0.5 um M8 straps 60 nm
apart, where the deck asks for 1 um, and added a 0.5 um M9 strap in the
18 um that the 21.276 um pitch leaves at the east edge. The bump columns in
the channels also had no M8 of one rail under them, the east strip had no
bump column (a point 57.1 um from a VSS bump), and pads of the two rails
faced each other 0.44 um apart.

G5 is the grid as built. The partitions' grid keeps only M7, M8 runs over
the whole core at the pins' 5.4 um pitch, aligned to the pin pairs of P0 to
P2, and an M9 pair stands 9 um in from the east edge. Bumps now stand in
rows 21.6 um apart (pads of the two rails 2.9 um apart), on the outermost
pairs too, and ``bumps.tcl`` fails on a pad without its own V8, on pads of
the two rails closer than 2 um, and on any point of the core more than
50 um from a bump of either rail (38.5 um on VDD and 42.8 um on VSS here).
That gives 80 VDD and 73 VSS bumps, against 94 and 76. Each of the three
new checks was seen to fail on a bad input: the pad rows' first phase left
a point 51.0 um from a VSS bump before the phase was chosen, a bar of 3 um
between pads failed on G5's 2.9 um, and a copy of G5 with the V8 arrays
under one pad removed failed with "the VDD pad at (13.596, 19.335) has no
V8 of its rail under it". The deck's rules on
G5's supply shapes find only the via classes V5.M6.AUX.2, V6.M7.AUX.2 and
V7.M8.AUX.2, which release 1.0's grid shows as well. The committed
``flow/hpcd/pdn.tcl`` built from an empty top gives G5's grid shape for
shape, and ``make top-bumps`` gives G5's bumps.

G5's first ``signoff run --only ir`` ran while the partition's own sign-off
was being run again and its report was absent. The command then took the
partitions as drawing nothing (38.1 mW in all against 305.9 mW) and passed
without a note, so that run does not count. The routed top's sign-off gives
G5's figures: 0.956% on VDD and 0.819% on VSS (``runs/top-route-5.rst``).

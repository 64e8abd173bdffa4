Changes in metal
================

The decoder is placed eight times on the chip, so once its base layers are
fixed a change of function must be made in metal alone. Release 1.2 builds
that in at both levels: groups of spare cells over the standard-cell area, a
metal revision that software reads from the ring, and a flow stage that
applies a change list to the routed database on spares and new wires only.

Spare groups
------------

Every group holds the same fifteen cells, all at the regular threshold
voltage (RVT). A spare flip-flop is the design's own scan flop, so an ECO
can add a register of the same kind as its neighbours.

=========  ==============  =====  ===============================================
Instance   Cell            Count  Use
=========  ==============  =====  ===============================================
inv        INVx2           2      inverter, or the select inverter of a multiplexer
buf        BUFx2           1      buffer, delay or repeater
nand2      NAND2x1         2      NAND2
nor2       NOR2x1          2      NOR2
aoi21      AOI21x1         1      AND-OR-invert
oai21      OAI21x1         1      OR-AND-invert
xor2       XOR2x1          1      XOR2, or XNOR2 with an inverter
ao22       AO22x1          1      2-to-1 multiplexer with one inverter on the select
flop       SDFHx1          2      register (output QN)
low        TIELOx1         1      holds every input of the group low
high       TIEHIx1         1      a constant one for a change that needs it
=========  ==============  =====  ===============================================

The kit has no 2-input multiplexer cell, so the AO22 and an inverter of the
group make one. Cells are named ``spare_G_ROLE`` (``spare_12_nand2_1``), and
the tie net of group G is ``spare_G_tie``, with 29 inputs on it. The net
must not share the tie cell's name (``spare_G_low``), since a netlist
reader cannot hold a cell and a signal of one name. One group
takes 7.02 um of row, 1.895 um2.

A spare flop is clocked from the core clock's root net (``clk``), so the
clock tree builder takes it as a sink like any other register. An ECO that
uses it then needs no new clock wire, and the flop is balanced with its
neighbours. With its clock pin tied, the timer would report it as an
unclocked register, which the sign-off command's ``constrained`` check
does not allow. Its D, SE and SI pins are tied low.

Placement
~~~~~~~~~

Seeds stand on a square lattice over the core. Each seed moves to the logic
cell nearest to it within half a pitch, or is dropped if there is none, so
groups stand where the logic is and never over a macro, a keep-out or a
partition. Groups are then added at the logic cell furthest from any group
until every logic cell is within 20 um of one. A group's cells take the free
sites nearest its anchor, in rows of either orientation, and the group
spreads over about 4 um. Cells that the placer has already legalized do not
move.

At the top, repair on the global route puts repeaters on the partition
buses in margins where no logic stands at placement, so the top's
global-route stage adds groups once more after that repair
(``flow/hpcd/repair_spares.tcl``). They stand at the logic cell furthest
from any group until every logic cell is within 20 um of one, as at
placement. Their cells are legalized with every other cell held in place,
their spare flops are clocked from the nearest leaf of the ungated register
tree, which is built by then, and the new nets are routed incrementally.

=============  =====  ========  ===========  ============  =====  ==========================
Level          Pitch  Lattice   Added for    Added after   Cells  Share of the logic cells
                      groups    the reach    repair                on the final database
=============  =====  ========  ===========  ============  =====  ==========================
hpcd_part      22 um  49        0            none          735    1.14% of 64,610
hpcd           30 um  40        6            9             833    4.86% of 17,141
=============  =====  ========  ===========  ============  =====  ==========================

The figures are those of release 1.2, which rebuilt the layouts of runs
part-route-4 and top-route-8, read by the spare check on the final
databases. The top's count holds the eight tie
high cells of the metal revision. Every logic cell lies within 16.4 um of a
spare of each type in the partition and within 20.5 um at the top. In the partition a 22 um lattice gives about 1% and no
group needs to be added for the reach. A 24 um lattice gave fewer
cells (46 groups on the placement of release 1.1) but needed 10 groups
added off the lattice, between the SRAM stacks. The top's own logic lies in the hub, along the channels and in
the output strip. At 1% (9 groups) most channel stages would be more than
100 um from a spare, so the reach sets the count there. On the placement of release 1.1 a 40 um
lattice needed 21 groups added and ended with 53, more than the 44 of the
30 um lattice.

Survival through the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =========================================================
Stage                  What holds the spares
=====================  =========================================================
placement              added at the end of the placement stage, after the last
                       legalization and after the scan stitch, into free sites,
                       with status FIRM so that later legalization leaves them
clock tree             the spare flops are sinks of the core clock's tree; they
                       carry no dont_touch, since the tree builder stops on a
                       dont_touch flop. The flow's clock aims (the mean register
                       arrival that places the SRAMs' clock taps, and the mean
                       that the views report) count clocked registers only, and
                       the top's aims and its output strip trunk leave the spare
                       flops out by name, although they are fixed like the
                       strip's registers
repair, hold repair    every spare but the flops is dont_touch; no spare lies on
                       a timing path, so the resizer finds nothing to repair there.
                       At the top, groups are added after the repair on the
                       global route where its repeaters lie beyond the reach
ECO stage swaps        the swaps follow failing paths and slew violations, which
                       spares are not on; the stage's swap list shows any change
hold stage             the swaps take cells on hold paths, which spares are
                       not on, and leave every outline and wire as it was
fill                   filler cells fill the gaps around the spares
scan                   the chains are stitched before the spares exist and the
                       top's chain clean-up runs before them, so no spare is in a
                       chain and no spare buffer is taken for a stitch leftover;
                       SE and SI are tied low
=====================  =========================================================

The spares enter in the layout only. The RTL and the synthesized netlist
(``files.synth``) do not hold them. In ``signoff`` they are seen as follows.
``equiv`` and ``rtl`` compare the outputs and the next state of registers, and
a spare reaches neither, so neither compares a spare. ``structure`` looks for
undriven nets, several drivers, loops and constant or unread ports, and a
spare's inputs are driven by its tie cell and its outputs have no net.
``gatesim`` runs the final netlist, in which the spare flops load zeros and
nothing reads them. ``lvs`` traces them as cells of the layout. The
project's four-state simulation looks only at control outputs. The scan
shift check requires every scan flop of the netlist on a chain, so it leaves
the spare flops (``spare_G_flop_N``) out by name, prints how many, and fails
if a chain holds one.

The project's spare check (``make check-spares``) reads the final database
of each level. It compares them with the list that the spare step wrote at
placement, at the top joined with the groups added after repair, lists every group with its cells and place, gives the largest
distance from a logic cell to the nearest spare of each cell type, and
fails when a spare is missing, has moved or changed its cell, has an input
that is not on its group's tie net (a flop's clock not on a clock net), has
an output with a net, is not RVT, or when a logic cell is more than 25 um
from the nearest spare of a type (the 20 um reach and a group's spread).
It also checks that each revision tie low drives its bit and that its tie
high stands open within 2 um of it. On a database after a metal ECO the
spares that the change list used are expected to be connected, so the check
takes the list of used spares that the ECO stage writes and holds only the
others to these rules.

Cost
~~~~

A spare takes area and no timing path. The floorplan check reports the
utilization with and without spares. The spares take free sites after
placement, so no placed cell moves for them and timing at placement is
unchanged. Each group adds one tie net of 30 pins within about 4 um, on M1
and M2, and two clock sinks. Congestion near the groups is read on the global route of release
1.2 against release 1.1.

Metal revision
--------------

``revision`` (register 0x04 of the interface description, section
Registers) holds eight bits, each
driven by its own TIELOx1 cell (``u_metal_revision.bit_tie[k].u_tie``). The
RTL instantiates the cells, so synthesis keeps one cell a bit and the read
multiplexer cannot fold the constant away. The spare step fixes each of
these cells where the placer put it and places a TIEHIx1
(``revision_high_k``) in the nearest free site beside it. A bit is set by
moving its net from the TIELO output to the TIEHI output, which changes only
metal and vias. The register reads 0x00 on the base layers of release 1.2.

Metal-only ECO stage
--------------------

The stage runs on a copy of a level's final database. Its input is a change
list in the design's terms, a Tcl file of these commands:

================================================  ======================================
Command                                           Effect
================================================  ======================================
``set_revision VALUE``                            moves each revision bit that differs
                                                  to its tie high or back to its tie low
``insert_gate CELL NET -loads PINS -net NAME``    takes the free spare of the cell's
                                                  function nearest to the loads, feeds
                                                  its input pin (``-pin``, A by default)
                                                  from NET, and drives the loads from
                                                  its output on a new net NAME
``connect_pin SPARE PIN NET``                     moves one input of a spare already
                                                  taken onto a net, such as the
                                                  second input of a NAND2
``pin_net PIN``                                   gives the net on a pin, so that a list
                                                  can name a net by a register's pin
================================================  ======================================

A spare is free while every input is on its group's tie net and its output
has no net. Two inverters in series are two ``insert_gate`` commands, the
second on the net that the first names. The stage unties and reconnects only
the pins that the list names and writes the list of spares it used.

Routing must leave every other net as it was. The router moves the wires of
neighbours and clock trunks even when they are marked FIXED or dont_touch
(sign-off tool notes, ECOs). The stage therefore holds them as special nets:
in a scratch session from the DEF, every net that the change list does not
touch is made special with its shapes as special wires, the changed nets are
routed, and their wiring is spliced into the patched database. Each held
net's wiring is then compared shape for shape with the pre-ECO database,
and the stage fails on any difference. It keeps every instance with its
master, place and orientation, and the fill, and writes the database, the
GDS and the netlist of the new metal revision.

Whether the base layers stayed as they were is judged by the ``frozen``
check of ``signoff``, with the pre-ECO final database as its start and
``base_layers``, ``pins`` and ``outline`` kept, in a configuration of its
own with the same limits. Its figure ``nets_rerouted`` gives the nets
whose wires changed: the nets that the change list names, the nets it
creates, and the tie net of each group that gave up a spare. ``equiv``
compares the new layout with the resynthesized RTL of the change (a patch
of the RTL, applied to a copy), and the gate-level bench expects the new
revision (``+revision=N`` with the ring test).

A change inside the partition is made on the partition's database and then
reaches the top as a new partition GDS and views. The top's own metal then
stays as it is, and the top is signed off again with the new partition
(its ``levels`` check needs the partition's own PASS on the same GDS).

The stage was tried on a copy of the routed top of top-route-8, which
release 1.2 rebuilt, with a change list (``eco/trial-1/changes.tcl``) that
sets revision bit 0 and puts three spare cells into two data nets of the
ring output register without changing their function (a buffer, and two
inverters in series). The stage routed seven nets and held 18,418, and the
copy's sign-off run found no change to the base layers, pins and outline
(``frozen``), proved the copy equal to the RTL with revision 0x01
(``equiv``) and passed the ring test with ``+revision=1`` on its netlists
(``gatesim``), as recorded in ``runs/top-route-8.rst``. Nothing of the
trial is released.

Other changes of release 1.2
----------------------------

Hold repair at global routing buffers every path below its margin, on the
global route's estimate of the wires. On the routed top of release 1.1 the
hold slack of each endpoint at FF was read from that estimate and from the
extracted layout. The wires extract faster than estimated, the launch and
capture clocks alike, and the data path loses against its capture clock. Of
the 166 endpoints that ended below 12 ps, every one lost at most 12.8 ps but
one ``scan_en`` path, which lost 18.5 ps. In the partition of run
part-route-3 most of the loss of the worst 20 endpoints is skew between the
ungated register tree and a clock gate's branch, whose feed net runs 60 um
on M5 beside signal wires and extracts 28% heavier than estimated. A larger
margin at global routing did not serve. At 18 ps the top's repair went round
without end 6 ps short of its aim (run top-route-7), and in the partition it would have
buffered about 5,000 endpoints to cover a loss that only a few hundred
suffer. Per-layer values fitted to the extraction made the loss larger.
The top's repair of top-route-6, which did not converge either, had another
cause: the output strip's clock trunk took the fixed spare flops for strip
registers and drove leaf buffers from all over the top, which clocked the
output buffer's write data register about 250 ps after its launch. The
strip trunk now leaves the spare flops out by name (run top-route-7).

Hold is therefore repaired once more on the extracted layout, in a stage of
its own after the ECO stage's swaps (``make part-hold``, ``make
top-hold``, ``flow/hold_eco.tcl``). It changes only threshold voltages,
which keep every outline, pin and wire. The clock gates come first, since
the synthesized gates are RVT and the tree's buffers LVT, so every gated
branch reaches its registers later than the ungated tree. Then come the
launch registers of the endpoints below the 12 ps target at FF, and then
the other cells on their paths. A swap is kept where it leaves the least
summed shortfall below the target, setup at SS no worse than before or
than 5 ps, hold at FF no worse, and no new slew miss. Both levels keep
12 ps at global routing.

At the top these swaps left hold at -0.6 ps (run top-route-7). Its worst
paths were register-to-register hops whose launch and capture registers
stand side by side on different branches of the top's register tree.
Extraction moved the registers of one branch about 23 ps earlier and those
of its neighbour about 8 ps, where the global route's estimate had balanced
them, because the estimate takes one capacitance per
layer, which suits a wire with neighbours, and a clock wire that runs alone
over the margins extracts at about half of it. The top's clock trim in the
ECO stage therefore ends with a branch balance on the extracted wires. The
leaf and branch buffers that clock either end of a path below the 12 ps
target, leaves first, take the threshold voltage that leaves the least
summed shortfall, with setup at SS above 15 ps (the 5 ps floor and the
10 ps boundary margin, which that session applies later), hold at FF no
worse and no new slew miss. The trunks and the delay line keep the trim
that aims them at the partitions. In run top-route-8 it swapped 167 of 240
such buffers and took hold at FF from -3.3 ps to +7.1 ps before the hold
stage, which ended at +8.3 ps.

The budgets of the top's ring inputs count from the ring register nearest
the mean clock arrival, and a session with both corners loaded, like the
flow's, takes another register than a one-corner session at FF, as in
sign-off and flat timing. In run top-route-8 that put ``ring_in_data[1]``
into ``register_address[1]`` at +12.3 ps in the flow and +2.6 ps in flat
timing in shift mode. The registers that the ring inputs reach therefore
carry 10 ps more hold uncertainty in the top's ECO and hold stages.

Buffers added on the extracted layout, with only their nets routed again
in the scratch session of the metal-only ECO stage, were tried first on
the partition. The 198 buffers split 396 nets, and with the 1,498 nets
whose wires on M1 to M3 lay within 0.2 um of a buffer also routed again,
the router stood at 9 to 18 violations from its 4th iteration to its 21st
(40 minutes at 10 threads), so that approach was stopped (run
part-route-4).

The timing views of both levels are measured against flat timing at the
ports by ``make check-views`` (Enderby-HPCD integration, Hand-off views).
The generator now writes checks as tables over the slews, clock-to-output
tables after the level's own wire, and the early arrivals in the fast
view. On release 1.1's databases that took the worst optimism at the top's
inputs from 37.2 ps to 3.7 ps and at the partitions' inputs from 82.4 ps
to 9.6 ps, so the top's ECO aim into the partitions is 10 ps, down from
50 ps.

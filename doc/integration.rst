Enderby-HPCD integration
========================

``hpcd`` is delivered as a routed hard block with four ``hpcd_part``
instances inside. The chip carries eight copies, one for each 100G lane, and
each copy sits beside the equalizer tile of its own lane. The delivered
design is the partition of release 1.2 and a top rebuilt with the mended
configuration crossing, SIGNOFF PASS at both levels in part-signoff-9 and
top-signoff-10 (``runs/top-route-9.rst``). Every figure below names the run
that produced it (see the runs table). Release 1.0 rebuilt both levels from a clean clone byte for byte as
part-eco-3 and top-route-4 had left them (``runs/release-1.0.rst``).
Release 1.1 rebuilt the partition byte for byte as release 1.0 and the top
as top-route-5 with the ECO of top-eco-5. Release 1.2 rebuilt the partition
as part-route-4 and the top as top-route-8, so figures of those runs hold
for release 1.2. Part-signoff-9 rebuilt the partition as part-route-4 again.
Figures of runs before part-route-3 describe the layouts without spare
cells.

Placement on the chip
---------------------

The outline is an L. Its bounding box is 522.72 by 336.96 um. The
north-west corner, 273.888 by 154.44 um (24.0% of the box), is left for the
equalizer tile of the same lane, so the block covers 133,837 um2 and its
inner corner lies at (273.888, 182.520) um. The south arm is the long arm. It
holds the output strip at its west end and partitions P0, P1 and P2. The east
arm holds the hub at the inner corner, above the east half of P1, and P3
above P2. Each partition is 159.84
by 154.44 um, with all its signal pins on its north edge.

===============================  ================  ===========================================  =====
Edge                             Faces             Pins                                         Layer
===============================  ================  ===========================================  =====
inner edge at y = 182.52 um      equalizer tile    ``in_valid``, ``in_data[63:0]``, running     M5
                                                   west from the inner corner
inner edge at x = 273.888 um     equalizer tile    ``clk``, ``rst_n``, ``in_sof``,              M4
                                                   ``in_data[127:64]``, running north from
                                                   the inner corner
west edge of the south arm       client framer     ``out_*`` (195 pins), centred on the edge    M4
north edge of the east arm       ring neighbours,  ``ring_*``, ``scan_*`` (47 pins), centred    M5
                                 tester            above the hub
south and east edges             not assigned      no signal pins
===============================  ================  ===========================================  =====

Signal pins are 0.384 um apart. Signals use M1 to M7, and M8 and M9 carry
only the power grid. The register ring is a daisy chain through
the eight copies: ``ring_out_*`` of one copy drives ``ring_in_*`` of the
next, and the 3-bit hop count of a command word selects one of the eight.

Ports and budgets
-----------------

The ports are specified in the interface description. Each budget counts from
the clock edge at the register of the block nearest its mean clock arrival.
Every port is timed with a BUFx4 driver and a 10 fF load.

============================  ====================  ====================================  ====================================
Ports                         Clock                 func                                  shift
============================  ====================  ====================================  ====================================
``in_*``                      ``clk``               input delay 376 ps                    input delay 376 ps
``out_*``                     ``clk``               output delay 470 ps                   output delay 470 ps
``ring_in_*``                 ``ring_clk``          input delay 4.5 ns                    input delay 4.5 ns
``ring_out_*``                ``ring_clk``          output delay 4.5 ns                   output delay 4.5 ns
``scan_en``, ``scan_in``      ``clk`` in func,      input delay 376 ps, ``scan_en``       input delay 2.5 ns against each
                              both in shift         held at 0                             clock, ``scan_en`` held at 1
``scan_out``                  ``clk`` in func,      output delay 470 ps, reads 0          output delay 2.5 ns against each
                              both in shift                                               clock
``rst_n``                     asynchronous          at most 941 ps to its synchronizer    at most 10 ns to its synchronizer
``ring_rst_n``                asynchronous          at most 10 ns to its synchronizer     at most 10 ns to its synchronizer
============================  ====================  ====================================  ====================================

Minimum delays are 0 on every port. Every input is registered at the port
and every output leaves a flip-flop, with the framer's drivers fixed in the
output strip next to their pins. Port registers of ``clk`` lie within
33.6 ps of the mean clock arrival at SS against the 47 ps that sign-off
allows (top-signoff-10).

The partition's own budgets, which the top meets inside its channels, are
40% of the cycle at an input (376.4 ps) and 50% at an output (470.5 ps) in
func, and 4.0 ns and 5.0 ns in shift.

Clocks and resets
-----------------

===============  ==============================  ==========================================  ==============
Clock            Period                          Mean register clock latency at SS           Run
===============  ==============================  ==========================================  ==============
``clk``          941 ps (func), 10 ns (shift)    503 ps at the top's own registers           top-signoff-10
                                                 319 ps from the partition's clock pin       part-signoff-9
``ring_clk``     10 ns                           199 ps                                      top-signoff-10
===============  ==============================  ==========================================  ==============

The clocks are asynchronous to each other. Uncertainty is 28 ps for setup
and 8 ps for hold. In shift, both clocks come from one tester clock at
100 MHz and are in phase. The slowest clock pin edge is 27.2 ps at TT at the
top and 28.6 ps in the partition (top-signoff-10, part-signoff-9).

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released through the block's
own synchronizer, so neither needs a timing relation to its clock at the
port.

========================  =======================================================
Rule                      Value
========================  =======================================================
minimum length            8 cycles of the reset's own clock, while it runs
reaches the logic         at the third rising edge after assertion
leaves reset              at the fourth rising edge after release
edges                     counted from the first one at least 100 ps after the
                          change; a change closer to an edge may count from
                          that edge or the next
first accepted input      the cycle after the domain leaves reset
outputs                   zero from the cycle after the reset reaches the logic
                          until the domain leaves reset
========================  =======================================================

The partitions take their reset from the third stage of the core
synchronizer, synchronous to ``clk``. The resets need no order between
them, and the configuration is transferred again after either one.

Scan
----

Each level has four chains from ``scan_in[i]`` to ``scan_out[i]``. At the
top, chain i enters through an AND with ``scan_en``, runs through chain i of
P0, P1, P2 and P3 in turn, as the RTL connects them, and then through 745 or
746 of the top's own flops, the ``clk`` flops first. It ends on the top flop nearest
its ``scan_out`` pin. Every flop of a chain is a scan flop whose output
inverts, so a chain with an odd number of flops delivers its data inverted.

==========  ==========================  ===============================  ==================
Chain       Partition flops             Top flops (through P0 to P3)     Data at scan_out
==========  ==========================  ===============================  ==================
0           1,814                       8,001                            inverted at the top
1           1,814                       8,001                            inverted at the top
2           1,814                       8,001                            inverted at the top
3           1,815                       8,006                            inverted at the partition only
==========  ==========================  ===============================  ==================

Chain 0 passes from the top's ``clk`` flops to its ``ring_clk`` flops through
one lockup latch (``scan_lockup_0_0``), so the tester must run both clocks
from one source. The tester shifts with ``scan_en`` at 1 and both clocks at
100 MHz, one bit per rising edge, and ``scan_en`` also opens every clock
gate through its test pin. With ``scan_en`` at 0 the flops capture their
functional inputs, P0's scan inputs and ``scan_out`` read 0. The scan shift
simulation (``make scan-shift``) passed 512 bits through every chain of the
final netlists of part-route-4 and top-route-9.

Power
-----

The block is fed from bumps on M9 over its whole outline. M9 runs as
pairs of VDD and VSS straps, one pair on each partition's centre line and
the others between them at an eighth of the partition pitch (21.276 um),
with one more pair 9 um in from the east edge. Bumps stand on every second
pair, the outermost pairs among them, in rows 21.6 um apart with VDD and VSS
in turn along each column, which gives each rail a pitch of 42.6 um in x and
43.2 um in y. Where a column falls outside the outline, the next pair inside
takes its bumps. The drop analysis takes each 16 um pad as eight points
along the M9 strap under it.

====  =====  ======  =======================================
Rail  Bumps  Points  Farthest point of the core from a bump
====  =====  ======  =======================================
VDD   80     640     38.5 um
VSS   73     584     42.8 um
====  =====  ======  =======================================

The bump points are generated from the top's power grid by ``make
top-bumps`` into ``signoff/hpcd.bumps.toml``, which sign-off reads.

==========  ==========================================================  =========================================================
Layer       Partition                                                    Top
==========  ==========================================================  =========================================================
M1, M2      rails on every row, 0.018 um                                 rails on every row, 0.018 um
M4, M5      ring round each macro                                        ring round each output buffer macro
M5          straps 0.12 um every 5.4 um, and every 2.16 um over the      straps 0.12 um every 5.4 um, and every 2.16 um over the
            plane macros and 1.08 um over the syndrome banks             output buffer
M6          straps 0.288 um every 5.4 um, each a supply pin              straps 0.288 um every 5.4 um
M7                                                                       straps 0.544 um every 10.8 um, joined to the partitions'
                                                                         M6 pins
M8                                                                       pairs of straps 1.7 um wide every 5.4 um, in line with
                                                                         the partitions' M6 pin pairs
M9                                                                       pairs of straps 2.0 um wide every 21.276 um, to the bumps
==========  ==========================================================  =========================================================

At the workload of the bench, at TT in func, a partition draws 67.3 mW
(part-signoff-9). The top draws 308.1 mW with its four partitions, each
counted at the power of its own run (top-signoff-10), so eight copies draw
about 2.46 W. These are estimates, because the macros' power is the stated
figure of the rebank and SRAM power note, and the activity comes from a
simulation without cell delays, so glitch power is left out.

The static drop limit of 3% of the supply on each rail is shared out as
0.75% inside a partition and 2.25% at the top, since the drops add.

=====  ====================  =====================  ====================  =====
Rail   Partition             Top                    Summed                Limit
=====  ====================  =====================  ====================  =====
VDD    0.644% (4.51 mV)      0.770% (5.39 mV)       1.414% (9.90 mV)      3%
VSS    0.641% (4.49 mV)      1.848% (12.94 mV)      2.489% (17.43 mV)     3%
=====  ====================  =====================  ====================  =====

The partition's figure is from part-signoff-9. The top's is from ``make
check-ir-top`` on top-route-9, which spreads the power of each partition and
of each output buffer macro over its own supply pins (M6 for a partition, M4
for a macro). The partitions' pins read at most 0.503% (VDD) and 0.834%
(VSS), and the macros' 0.553% and 0.578%. The worst VSS point lies on the
rail of one row just east of the notch edge (y = 231.12 um, x = 275.0 to
298.3 um), between the ends of the core's M5 straps and the ring of the
output buffer macro above them, where the rail reaches M5 only at x =
298.32 um. ``signoff run`` feeds each partition's power through one node at
the middle of each pin strap and reads 0.961% and 1.842% (top-signoff-10).
The top meets its share of 2.25% and the summed drop meets the limit on
both rails. All drop figures are estimates.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases.
Each view is written again only when its inputs change. The views are build
products and are not kept in the repository.

========================  ==============================================  ================================
File                      Content                                         Made by
========================  ==============================================  ================================
``hpcd_part.gds``         partition layout                                copy of ``6_final.gds``
``hpcd_part.lef``         partition abstract                              ``flow/abstract.tcl``
``hpcd_part_*.lib``       partition timing model of each corner           ``flow/timing_model.tcl``
``hpcd_part.v``           final netlist, without physical cells           copy of ``6_final.v``
``hpcd_part_*.spef``      parasitics for each corner                      copy of ``6_final.spef``
``hpcd_part_*.sdc``       constraints of each mode, resolved              ``flow/views_sdc.tcl``
``hpcd.gds``              top layout with the partitions merged in        copy of ``6_final.gds``
``hpcd.lef``              top abstract                                    ``flow/abstract.tcl``
``hpcd_*.lib``            top timing model of each corner, through the    ``flow/views_timing_model.tcl``
                          partition's model of the same corner
``hpcd.v``                final netlist, with the partitions as           copy of ``6_final.v``
                          ``hpcd_part`` instances
``hpcd_*.spef``           parasitics for each corner                      copy of ``6_final.spef``
``hpcd_*.sdc``            constraints of each mode, resolved              ``flow/views_sdc.tcl``
========================  ==============================================  ================================

The partition's files are in ``build/hpcd_part/views/`` and the top's in
``build/hpcd/views/``. The corners are named ``slow`` (SS), ``typical`` (TT)
and ``fast`` (FF), and the modes ``func`` and ``shift``, so the SS model of
the top is ``hpcd_slow.lib`` and its shift constraints ``hpcd_shift.sdc``.

In each timing model the setup and hold checks of an input are tables over
the data and clock slews, taken with the level's own derates, and the delay
of an output is a table over the clock slew and the load, taken after the
level's own wire. The fast model carries the early arrivals and the others
the late ones. An input's capacitance includes the wire behind the pin.
``make check-views`` compares both levels' models with flat timing at the
ports, setup at SS and hold at FF, and fails where a model is more than
10 ps optimistic. On release 1.1's databases the worst optimism was 3.7 ps at
the top's inputs and 9.6 ps at the partitions' inputs, where the
partition's clock wire ahead of its first buffer can only be a lumped pin
load (``check-views`` on copies of that release, views written by the
current generator). In release 1.2 it was 3.2 ps at the top's inputs,
2.2 ps at its outputs, 7.8 ps at the partitions' inputs and 5.2 ps at
their outputs. These figures rest on the SRAMs' typical-only views and are
estimates.

Changes in metal
----------------

Both levels carry groups of spare cells over their standard-cell area, with
their inputs tied low and their outputs open, so that a change of function
can be made in metal alone. Software reads the metal revision at ring
address 0x04. It is 0x00 on the base layers of release 1.2. The groups, the
revision's tie cells and the metal-only ECO stage are described in Changes
in metal.

The timing models come from one OpenROAD session per corner, on the routed
database with its parasitics and tree, and from the flow's SDC without its
driving cells. In that SDC ``scan_en`` is free, so every arc that exists in
either mode is in the model. The platform's extraction rules hold one
process corner, so the three SPEF files of a level carry the same
extraction. Each SDC view is the level's SDC read on the routed database in
that mode and written out with every value resolved, so it needs neither the
mode variable nor the port budget helper that the source SDC reads. The port
budgets in it count from the register that lay nearest the mean clock
arrival in that database.

Release 1.0 wrote every view into an empty build folder. Earlier, on the
databases of part-route-2 and top-route-1, a second ``make views`` found
every view up to date, and the top's func SDC view, read back on the top's
database with the flow's parasitics, gave the same worst slack as the source
SDC in func mode (setup -352.4 ps at SS and -35.4 ps at FF, hold +8.2 ps and
-10.1 ps).

Timing through the partition's model
------------------------------------

Sign-off times the top with each partition as its timing model, while the
project's flat timing (``make flat-timing``) reads both levels' netlists and
joins the partition's parasitics into the top's at every boundary net
(``flow/checks/stitch_spef.py``). Both ran on the same layouts: top-signoff-4
on top-route-4 with the views of part-eco-3, and flat timing on the netlists
and parasitics of top-signoff-4 and part-signoff-5.

=========================  ===================  ===========  ==========  =============================================
Check                      Through the model    Flat         Difference  Worst path
=========================  ===================  ===========  ==========  =============================================
func SS setup              +5.3 ps              +0.3 ps      5.0 ps      model: output buffer to ``out_data[18]``;
                                                                         flat: ``ld_data[118]`` into P3
func SS hold               +24.7 ps             +24.7 ps     0           top's own registers
func FF setup              +257.3 ps            +245.2 ps    12.1 ps     output buffer to ``out_data``
func FF hold               +5.0 ps              +5.0 ps      0           ``u_input.deal_data[98]`` to
                                                                         ``u_input.stage3_data[98]``
shift SS setup             +4,960.0 ps          +4,960.0 ps  0           ring paths
shift SS hold              +24.7 ps             +21.8 ps     2.9 ps      top's own registers
shift FF hold              +5.0 ps              +5.0 ps      0           top's own registers
=========================  ===================  ===========  ==========  =============================================

Where a path lies in the top's own logic, both give the same figure. Paths
into a partition are optimistic through the model. The view's input checks
are scalar figures taken with an ideal edge at the pin, and through them the
top's driver does not see the partition's own wire from the pin inwards. On
top-route-4 before its ECO stage, ``ld_data[97]`` into P3 passed by 34.2 ps
through the model and missed by 36.2 ps flat, so the top's ECO stage adds
40 ps of setup margin at the partitions' inputs (``runs/top-route-4.rst``).
The view's clock latency (308.3 ps at SS from the pin) and flat timing
agree within about 5 ps once the boundary nets are joined. Without the join,
flat timing had been optimistic by up to 20 ps on the clock stage into each
partition.

The model also gives one arc from ``clk`` to each output pin, the slowest
path behind that pin as the partition's own session timed it, and sign-off
derates that arc by 5% as one cell delay. On top-route-1, with the views of
part-route-2, the arc to ``ul_status[13]`` took 546.9 ps from the top's last
clock buffer before P3 through the model and 511.6 ps in flat timing
(without the join), where every cell and net is derated in place. The model
also keeps the arc from ``clk`` to ``scan_out``, which was written with
``scan_en`` free. In func, ``scan_en`` is 0 and the partition's ``scan_out``
is a constant, so flat timing has no such path. Since the top's chains end
on its own flops, no such path reaches a port.

Flat timing was not run at TT.

Clock paths across the boundary
-------------------------------

Each partition's clock pin is fed by a separate trunk from the ``clk`` port
(``clkbuf_macro_4`` for P0 up to ``clkbuf_macro_7`` for P3), and the trunks
of P0 to P2 start with waiting buffers. The top's registers are clocked
through the seven buffers that remain of the root delay line
(``clock_delay_3`` to ``clock_delay_9``) and the top's tree behind it. The
launch and capture clock paths of a path between a top register and a
partition register therefore part at the ``clk`` port itself, and no buffer
is common to both. At the port, sta removes no clock reconvergence
pessimism (CRPR), although the driving cell of the constraints puts its
late and early arrivals 2.6 ps apart at SS (9.4 and 6.8 ps) and 1.2 ps
apart at FF (4.8 and 3.6 ps). The 5% derate on cells and nets is therefore
charged on the whole of both clock paths.

The table gives the worst path in func mode from a top register into each
partition and from each partition to a top register, setup at SS and hold
at FF. It comes from ``make boundary-clock`` on the sign-off netlists and
stitched parasitics of release 1.0, in the same sta session as flat timing
(``runs/boundary-clock-1.rst``). Clock arrivals count from the clock edge
to the register's clock pin, late at launch and early at capture for setup,
and the other way round for hold. The derate cost is the slack gained when
every timing derate is set to 1.0 in the same session, on the same pins.
The part on the clock paths is the gain from their derates alone, and the
part on the data path is the rest. The last common pin is the ``clk`` port
on all 16 paths. All figures are in ps.

=====  ============  =====  ============  =============  ====  ===========  ========  =======
Check  Path          Slack  Launch clock  Capture clock  CRPR  Derate cost  On clock  On data
=====  ============  =====  ============  =============  ====  ===========  ========  =======
setup  into P0       65.3   544.5         459.1          0     85.4         50.1      35.3
setup  out of P0     373.4  522.8         481.4          0     72.8         50.2      22.6
setup  into P1       166.2  544.5         466.8          0     81.4         50.5      30.9
setup  out of P1     563.4  531.7         481.4          0     64.0         50.7      13.3
setup  into P2       255.7  563.9         464.3          0     76.2         51.3      24.9
setup  out of P2     416.5  528.5         481.7          0     70.1         50.5      19.6
setup  into P3       0.3    563.9         466.7          0     88.6         51.4      37.2
setup  out of P3     186.5  531.5         483.1          0     81.8         50.7      31.0
hold   into P0       100.6  279.5         354.3          0     41.5         31.6      9.9
hold   out of P0     93.9   292.4         334.8          0     39.2         31.3      7.8
hold   into P1       65.3   290.2         342.4          0     38.4         31.6      6.8
hold   out of P1     11.6   291.4         334.8          0     34.9         31.3      3.6
hold   into P2       73.3   289.0         353.6          0     40.0         32.0      7.9
hold   out of P2     48.7   306.0         334.7          0     36.6         32.0      4.5
hold   into P3       101.2  288.9         348.2          0     40.9         31.8      9.1
hold   out of P3     140.9  306.3         328.0          0     40.8         31.7      9.1
=====  ============  =====  ============  =============  ====  ===========  ========  =======

The worst setup path runs from ``ld_data[118]`` to P3's ``row_data[118]``.
The derates cost it 88.6 ps against 0.3 ps of slack, and 51.4 ps of that
is on its clock paths. The worst hold path runs from P1's ``status[11]`` to
``u_return.low_status[11]``, where the derates cost 34.9 ps against 11.6 ps
of slack, 31.3 ps of it on the clock paths.

The clock part hardly changes from path to path (50.1 to 51.4 ps at SS,
31.3 to 32.0 ps at FF), since it follows from the two insertion delays
alone. It is the part of the cost that a later common point could return.
The credit at a common pin is its late minus its early arrival, so every
100 ps of clock delay shared by launch and capture returns about 10 ps at
either corner. The top's paths into the output strip share the delay
line as far as ``clock_delay_9`` and get 25.7 ps of credit there at SS
(``u_output.fetched_bank`` to ``out_data[18]`` in the same flat timing
report), and a boundary path that parted at that buffer would get about as
much back. The whole clock part could come back only for two registers on
one leaf buffer. The part on the data path (13.3 to 37.2 ps at SS) does not
depend on the tree. Setup at FF, hold at SS and shift mode were not
examined here.

Estimates
---------

The macros have only a typical timing view, derated by 10% at SS and FF.
Every timing figure on a path through a macro is therefore an estimate, and
so are the partition's timing models, whose arcs include such paths. Power
and drop rest on the stated power of the rebank and SRAM power note (3.0 mW
for each ``fakeram_256x64``, 2.0 mW for each ``fakeregfile_64x64``) and are
estimates as well.

Not checked
-----------

* The macros have no layout in the platform. Both GDS files hold them as
  empty cells, so DRC and LVS do not see inside them.
* LVS traced the metal to the cells' pins, since the kit has no LVS deck.
  DRC ran the kit's deck on 52 of the partition's 256 windows and
  on 361 of the top's 1,802 windows (part-signoff-9, top-signoff-10).
* The drop analysis is static, with ideal supplies at the bump points.
* Timing was analysed with one extraction corner for SS, TT and FF.
* The bench drives the ring of one copy, with command words addressed to
  other hop counts as well. A ring of eight copies was not simulated.
* Hold at FF at the top is +8.4 ps through the views (top-signoff-10), and
  +3.2 ps in flat timing in shift mode, on a ring input
  (``runs/top-route-9.rst``).
* The top's insertion delay is about 503 ps at SS (top-signoff-10), since
  its tree waits at its root for the partitions' registers.

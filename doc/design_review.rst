Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it. Each finding below was worked through as a concrete case, and the fix is in
the specification (``doc/plan.rst``). The last column names the test or run
that covers the case in this repository. Bench runs are named by their
``+test`` argument, and assertions by the module that holds them.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Component 0 proposes positions 130, 140 and 150, three reads of one plane half. With registered macro inputs and outputs the first write lands at edge 7.
     - serious
     - Plane address and write word driven straight from the flip unit's registers, only read data registered. The first write lands at edge 5.
     - ``flip_unit`` assertion on proposal to first write; ``+test=anchors`` (three bits in one half); placed timing of the macro paths at SS.
   * - 2
     - Commits in flight overrun the unload near cycle 1,020.
     - serious
     - Cut-off at cycle 1,005 (1,020 less the 15-cycle backtrack). The running proposal finishes, later results are discarded, and the status gives the retired count.
     - ``+test=cutoff``, ``+test=errors_high``; ``hpcd_part`` assertion of no plane access from cycle 1,020.
   * - 3
     - A whole-row lazy anchor clear exposes a stale anchor of frame f-4 in the other half.
     - serious
     - 510 valid bits, one per row half.
     - ``+test=anchors`` (lazy-clear case).
   * - 4
     - A config change in mid-decode, and a core reset alone returning the core copy to defaults.
     - serious
     - Sampling at each partition's ``ld_sof``, and the configuration is transferred again after either reset.
     - ``+test=ring_reset``, ``+test=core_reset``, ``+test=both_resets``, ``+test=passes``.
   * - 5
     - A dropped command word swaps the framing of every later packet.
     - serious
     - ``sop`` marks command words, and a data word without a command word is dropped.
     - ``+test=ring``, ``+test=ring_reset``.
   * - 6
     - An early ``in_sof`` gives a partition a new ``ld_sof`` 865 cycles after its last.
     - serious
     - 255-cycle slots. The early frame is dropped and counted, and the open frame is marked.
     - ``+test=format``.
   * - 7
     - Unequal register depth makes unloads of consecutive frames collide at the return mux.
     - serious
     - Equal ``ld_`` and ``ul_`` depth for every partition.
     - ``+test=workload`` (back-to-back frames through all four partitions); ``return_chain`` assertion of one unload at a time.
   * - 8
     - The status is too narrow (about 44 bits needed).
     - serious
     - 64-bit status, every field sized for its largest value.
     - ``+test=errors_high``, ``+test=cutoff``.
   * - 9
     - A three-entry flip log cannot undo five net flips.
     - serious
     - A net log of at most four. A commit that would exceed it is vetoed.
     - ``+test=anchors`` (five-flip case).
   * - 10
     - Two proposals on one plane word lose an update.
     - serious
     - Proposals run one at a time, and a proposal reads only after the previous one's writes.
     - ``+test=anchors``, ``+test=hazards``; commit-pipeline Murphi model.
   * - 11
     - Crossing updates 37, 41, 37 on one bank lose one update with registered regfile inputs.
     - serious
     - The write port is driven from the modify logic, and the schedule never reads a word in the cycle it is written. The closest such sequence the schedule allows spans 11 cycles.
     - ``bank_ports`` assertion of no same-cycle read and write of one bank word; commit-pipeline Murphi model (empty bypass set); ``+test=anchors`` (bank 1 updates 37, 41, 37).
   * - 12
     - The top channels cannot carry the planned buses.
     - serious
     - Horizontal top runs on M2, M4 and M6 in channels and margins, one broadcast ``ld_data`` bus, OR-merged ``ul_`` buses, and a margin of two channels above P0, where the framer bus joins P0's buses.
     - The floorplan check's count of nets against tracks at 68 cut lines (fullest band 56%); the top's global route with no overflow (runs ``top-place-2``, ``top-route-1``).
   * - 13
     - An IR split of 1% and 2% fails at the top.
     - serious
     - Bumps every 50 um on each rail, entered as points along the straps, and a split of 0.5% and 2.5%.
     - ``signoff`` ir at both levels and the project's sum of the two drops (not run yet).
   * - 14
     - A fifth or sixth decoder never gets work.
     - minor
     - DECODERS is chosen among 2, 3 and 4. It is 2.
     - Cell counts at first synthesis, in the specification.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Components 5, 6 and 7 share a slot. If the next pass is issued before component 5 commits, every later pass reads old syndromes of 6 and 7 and all passes are lost.
     - serious
     - A pass starts only after every result of the previous pass has retired (seven drain slot times and one snapshot slot time).
     - Message model in Murphi (passes never overlap); ``model/`` self-test; ``+test=errors_low``.
   * - 16
     - The reset synchronizer's output falls at any time and feeds the D inputs of synchronously reset output registers, which can go metastable.
     - serious
     - Two more flip-flops without asynchronous clear follow the synchronizer, so the reset reaches the logic only at an edge.
     - ``reset_sync``; ``+test=core_reset``; crossings check of the reset (not run yet).
   * - 17
     - The top IR analysis has no stated load for the four partitions (about 99 mW).
     - serious
     - Each partition enters the top analysis with the power of its own signed-off run, over its M6 supply pins.
     - ``signoff`` ir of the top, whose report must show the partitions' current (not run yet).

Review of the top floorplan and clock structure
-----------------------------------------------

The narrowed hub, the framer bus corridor, the top's clock structure and the
new scan order were read against the requirements and the specification by a
reader who had no part in them. Every finding below was fixed before the run
that covers it, except where the fix column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - Partition trunks of unequal length (47 um to P1, 296 um to P3) leave P1's registers about 165 ps ahead of the top's at SS and 100 ps at FF, so hold from P1's ``ul_`` outputs into the return chain misses by 40 to 80 ps at FF.
     - serious
     - The nearer partitions wait at the port behind BUFx4 stages until every partition pin is clocked with the furthest.
     - Tree log and flat timing of top-route-2 (hold at FF, and the mean clock of each partition's registers).
   * - 19
     - The mean that the top's tree aims at mixes ``clk`` and ``ring_clk`` registers, so the ``clk`` registers end about 36 ps late and the framer strip is aimed 36 ps early against the port-skew reference.
     - serious
     - Only ``clk`` registers count in the aim.
     - ``clocks`` port skew of top-route-2 at SS, TT and FF.
   * - 20
     - The bump sources were written from the old grid. 16 of 141 bumps lie over the new tile or across its edge.
     - serious
     - Bumps written again from the new grid (``make top-bumps``).
     - ``ir`` of top-route-2.
   * - 21
     - Placement fails its row check on the end caps of the rows between bank 0's macros, which the blockage covers.
     - serious
     - Bank 0 rounds up onto the macro grid so that its halo stays inside the core, and each blockage starts beside the end caps.
     - Placement of top-route-2.
   * - 22
     - In func mode ``scan_in`` reaches P0's scan input 467 um away, and the partition's timing view keeps its setup arc, so the 376 ps input budget misses by about 40 to 120 ps.
     - serious
     - P0's scan input is gated with ``scan_en`` in the RTL, as ``scan_out`` is.
     - ``slack`` of top-route-2 in func mode.
   * - 23
     - About 40 framer registers get a last stage of 75 to 91 um, and the first stage, from the read multiplexer to the hub's corner, is not bounded (100 to 190 um).
     - minor
     - None in this run. The stage lengths are kept and the bus delay is measured.
     - Placement and ``slack`` of top-route-2.
   * - 24
     - One buffer of P3's trunk lands in the blocked slot beside bank 0 and is moved 20 um by legalization.
     - minor
     - P3's trunk climbs the hub's cell column between the stacks.
     - Tree log of top-route-2.
   * - 25
     - The specification and README still give the drop split as 0.5% and 2.5%.
     - minor
     - Both give 0.75% and 2.25%.
     - Documents.
   * - 26
     - The outline changes after the RTL freeze.
     - minor
     - The README's freeze section records the change and its reason. The bounding box and the partitions are unchanged.
     - Floorplan check (``tile_share``).

Power grid review
-----------------

The top's redesigned grid (the specification's Power section, and trial G2 of
the run record top-grid-1) was checked against the requirements before the top
is routed again. Every case below was worked through on the grid of the top's
``2_2_pdn`` build from an empty top, on trial G2 and on the bumps that
``make top-bumps`` wrote from that build. The deck's rules for M6 to M9 and V5
to V8 were run on the supply shapes of that build with the partitions' M6 pins.
The full ``signoff run`` of the rebuilt top (drc, routing, ir) was not run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - At the south edge pdngen adds a 0.5 um VDD strap on M8 (y = 2.106 to 2.606 um) and a 0.5 um VSS strap (y = 2.666 to 3.166 um), both about 507 um long and 60 nm apart. The deck needs 1 um there (M8.S.7, M8.S.8). They come with a 0.5 um VDD strap on M9 at x = 518.67 um, where the 21.276 um pitch leaves no room for a whole pair at the east edge. The shapes are the same in the ``2_2_pdn`` build and in trial G2. Release 1.0's grid has none of them. G2 ran only the ir check, which does not see spacing.
     - serious
     - The partitions' grid keeps only M7, and M8 runs over the whole core at the pins' 5.4 um pitch, so no partition grid cuts M8 short and pdngen adds no edge strap. One more M9 pair stands 9 um in from the east edge. On trial G5 of top-grid-1 the deck's M6 to M9 and V5 to V8 rules find only the stock AUX.2 classes.
     - Trial G5 in ``runs/top-grid-1.rst``; the rebuilt top's ``signoff run`` drc.
   * - 28
     - One bump column stands in the middle of every channel (x = 182.30 and 352.51 um), because the columns are 42.552 um apart from the partitions' centre lines. The core's M8 reaches the channel's M9 of one rail only. Between y = 4 and 163 um the VDD strap at x = 183.80 um and the VSS strap at x = 351.01 um cross no M8. Their four VDD and four VSS bumps in the south arm have no V8 under the pad, and the nearest V8 lies 9.5 to 76.8 um away along the strap (for the bumps nearest the south edge, on the edge straps of case 27). Across those channels the south arm has a connected bump of that rail only every 85.1 um (x = 141.25 to 226.36 um for VDD, 308.46 to 393.56 um for VSS). ``bumps.tcl`` counts these bumps as 42.55 um apart. Both drop analyses include these sources and still pass in G2 (1.058% and 1.041%).
     - minor
     - M8 now crosses every channel, so every bump column has V8 of both rails under its pads. ``bumps.tcl`` fails on a pad that has no V8 of its own rail under it.
     - ``make top-bumps``, and the rebuilt top's ``signoff run`` ir and ``check-ir-top``.
   * - 29
     - The last bump columns stand at x = 478.67 um (VSS) and 481.67 um (VDD), 41 to 44 um from the east edge. The pair at x = 499.94 and 502.94 um carries no bump. The north-east corner is 57.1 um from the nearest VSS bump at (478.67, 300.60), and the south-east corner is 52.4 um from the one at (478.67, 28.44). In release 1.0 these distances were 47.6 and 41.9 um. On VDD no point of the outline is more than 44.8 um from a bump, but on VSS the east edge strip is up to 57.1 um from one, against the specification's bump every 50 um. ``bumps.tcl`` checks only the gaps between bumps along a row or column, so it passes this grid.
     - minor
     - The outermost pair on each side carries bumps, with the new pair 9 um in from the east edge. ``bumps.tcl`` fails when any point of the core is more than 50 um from a bump of either rail, and starts the pad rows on the M8 pair that keeps that distance least (38.5 um on VDD, 42.8 um on VSS).
     - ``make top-bumps``.
   * - 30
     - Pads of the two rails. In a column the VDD pad of one row faces the VSS pad of the next across 0.44 um, along 13 um of edge, and their centres are 16.71 um apart (VDD at (13.60, 50.88), VSS at (10.60, 67.32)). In release 1.0 the nearest pads of the two rails were diagonal neighbours, 0.44 um apart in x and in y (0.62 um corner to corner) and 23.25 um apart centre to centre. They were not the same case that the specification and top-grid-1 call "as before". ``bumps.tcl`` fails only where pads overlap.
     - minor
     - Pad rows are 21.6 um apart, so pads of the two rails face each other 2.9 um apart along a column (centres 18.9 um apart). The specification states both, and ``bumps.tcl`` fails where pads of the two rails come within 2 um.
     - ``make top-bumps``; documents.
   * - 31
     - Spacing where the partition grid meets the core grid, in the via arrays and in the M7 centre pair. In the ``2_2_pdn`` build the deck's rules find nothing else beyond the stock V5.M6, V6.M7 and V7.M8 AUX.2 classes, which release 1.0 also shows. The partitions' 1.7 um M8 ends 9.8 to 14.5 um from the core's M8 in the channels and at the edges. P3's lowest M8 strap is 2.79 um above the core's VDD row at y = 166.52 to 168.52 um, and the partitions' highest M8 strap is 5.64 um below the core's VSS row at y = 163.52 um. The centre pair's 0.608 um is 19 times the 32 nm minimum (odd, so M7.W.3 passes) and below 0.640 um (M7.W.2), with a 72 nm gap. V6 and V7 cuts are at a 78 nm pitch and V8 cuts at 114 nm, and none is flagged.
     - none
     - None.
     - The rebuilt top's ``signoff run`` drc.
   * - 32
     - M7 taken from the top's routing. Over each partition the centre pair takes 1.288 um of the 159.84 um width, which is about 20 of the 2,497 M7 tracks (0.8%). Release 1.0's routed top holds 23 M7 signal segments on 11 nets, and none of them lies within 32 nm of an M7 strap of the new grid.
     - none
     - None.
     - The rebuilt top's global route (M7 use) and ``signoff run`` routing.
   * - 33
     - A floorplan change. ``pdn.tcl`` takes the M9 pitch from the centres of P0 and P1 alone. If a partition is moved off that lattice, for example P3 placed away from P2's column or one channel widened, ``bumps.tcl`` stops with "no M9 pair stands on the centre line". If the centre lines fall on pairs of both phases, it stops with "the partitions' centre lines fall on M9 pairs of both phases". A floorplan change cannot pass silently, except through the channel columns of case 28, whose connection depends on where the core's M7 falls in the channel.
     - none
     - None beyond case 28.
     - ``make top-bumps``.
   * - 34
     - The trial as a predictor. The ``2_2_pdn`` build and G2 (the grid replaced on a copy of the routed release) hold the same M7, M8 and M9 shapes and the same cut counts (130,368 V6, 593,548 V7, 488,844 V8). Both drop analyses read only the supply nets and the instances' power, so G2's 1.058% (``signoff run`` ir) and 1.041% (``check-ir-top``) stand for the rebuilt top as long as the partition's and the SRAMs' power is unchanged. G2 does not cover spacing or routing (case 27).
     - none
     - None.
     - The rebuilt top's ``signoff run`` ir and ``check-ir-top``.

The grid was changed after this review in answer to cases 27 to 30. Cases 31
to 34 were worked on trial G2, and the rebuilt top's ``signoff run`` answers
them again for the grid as built.

Review of the changes in metal
------------------------------

The plan for spare cells, the metal revision and the metal-only ECO stage,
in the document Changes in metal, was read against the requirements before
any run by a reader who had no part in it. The
cases were worked on release 1.1's placed databases with the spare step run
on copies, and on the top synthesized with the revision register.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - A spare flop with its clock pin tied low has an arrival of -INF. The partition copy has 92 of them among 7,357 register clock pins, so the mean register arrival that places the SRAMs' clock taps becomes -inf, every tap within 80 um costs infinity, and each SRAM clock buffer is hung on a tree net more than 80 um away. ``check_setup`` reports 92 unclocked register pins, which the sign-off command's ``constrained`` check does not allow.
     - serious
     - Spare flops are clocked from the core clock's root and become sinks of the tree. The clock aims of the tree step and of the final reports count only registers of a clock.
     - ``check_setup`` on the partition copy with spares (clean); the partition's tree log; ``signoff run`` constrained.
   * - 36
     - The scan shift check requires every scan flop of the netlist on a chain: on the partition copy it fails with 7,257 flops on chains against 7,349 in the netlist.
     - serious
     - Spare flops are left off by name, counted, and a chain that holds one fails.
     - ``make scan-shift``; the check seen to fail with a spare flop written into a chain.
   * - 37
     - The revision tie cells are named ``bit_tie\[3\].u_tie`` in the database, with escaped brackets, so the spare step finds no bit number and stops, and no tie high is placed.
     - serious
     - The step reads the escaped form and stops unless it finds exactly eight revision tie cells.
     - The top's placement stage.
   * - 38
     - The router moves the wires of neighbours and clock trunks during an ECO even when they are FIXED or dont_touch, and ``frozen`` with ``base_layers``, ``pins`` and ``outline`` compares cells and fill, not wires, so a rerouted clock trunk would pass.
     - serious
     - Every net that the change list does not touch is held as a special net in a scratch session while the changed nets are routed, their wiring is spliced back, and the stage fails when any held net's wires differ from the pre-ECO database. ``frozen`` reports the nets rerouted.
     - The metal ECO trial on the top.
   * - 39
     - The plan did not answer the mutant survivors, and the bench listed 0x04 among the unused addresses that must read zero, so a mutant that moves the revision's address survives, and the trial's bench would fail once a bit is set.
     - serious
     - The bench reads 0x04 as ``revision`` and expects the value of ``+revision`` (0 by default). Every survivor is named below with the test that kills it or the reason none can.
     - ``+test=ring``; the mutant runs of both levels.
   * - 40
     - The hold fix rested on one path. On the routed top of release 1.1, 18 endpoints at FF are below 5 ps, 166 below 12 ps and 2,775 below 22 ps, so the loss from global routing to the extracted layout is common, and a 22 ps margin would buffer up to 2,742 endpoints.
     - minor
     - Every endpoint's hold was compared between global routing's estimate and the extracted layout. An 18 ps margin at the top did not converge, and the loss was traced to clock nets that the estimate cannot follow, so both levels keep 12 ps at global routing, and hold is repaired once more on the extracted layout by threshold voltage swaps that change no wire, clock gates first. At the top, where those swaps left -0.6 ps, the ECO stage's clock trim first balances the branches of the register tree on the extracted wires (Changes in metal, Other changes of release 1.2).
     - The hold stage of each level (``make part-hold``, ``make top-hold``) and flat timing at FF of release 1.2.
   * - 41
     - A group takes 7.02 um of row and 1.895 um2, not 5.67 um and 1.53 um2, and its tie net has more pins than stated.
     - minor
     - Corrected.
     - Document.
   * - 42
     - ``insert_gate`` fed the first input, which for SDFHx1 is CLK, and named no output net, so two inverters in series could not be written ahead.
     - minor
     - ``-pin`` chooses the input, ``-net`` names the new net, and ``connect_pin`` moves a taken spare's pin, such as a flop's CLK onto a clock net.
     - The trial's change list.
   * - 43
     - The new documents cited other documents by file name.
     - minor
     - They cite title and section.
     - Documents.
   * - 44
     - The plan did not say how a partition ECO reaches the top, what the spare check does after an ECO, or the cause and bar of the view error.
     - minor
     - Stated in the plan.
     - Document.
   * - 45
     - The SLVT check counts the spares as standard cells, which lowers the share by about 0.1 point.
     - none
     - None. Spares are cells of the layout.
     - ``make check-slvt``.

Mutant survivors
~~~~~~~~~~~~~~~~

Case 39 asks for every survivor of both levels. The table names each
survivor of the mutant runs on the RTL with the revision register (the same
draw as release 1.1's, since the draw follows each expression's own text),
with the test that now kills it, or the reason why no test at the ports and
registers can see it. The reasons come from reading the RTL. No formal proof
was run for them.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - Level, #
     - Place and mutation
     - Kind
     - Test, or reason none can see it
   * - hpcd 100
     - ``flip_unit.v`` 651, ``backtrack_mode`` stuck at 0 for ``conflict_word``
     - control
     - Killed by ``+test=hazards``: component 68 carries two anchors in one row half, set by components 76 and 121. A backtrack of 68 on the first must leave the second, so that 121's later proposal is vetoed. With the mutant the whole half is cleared, 121 commits, and ``out_status`` differs.
   * - hpcd_part 12
     - ``bit_locator.v`` 42, ``last_component`` stuck at 0 in the lane logic
     - general
     - Killed by ``+test=anchors``: component 255 flips three bits below position 128, whose lane 127 lies beside payload lanes, so a wrong lane shows at ``out_data``.
   * - hpcd_part 23
     - ``flip_unit.v`` 310, row index bit 0 of log entry 1 inverted in ``entry_mask``
     - general
     - Killed by ``+test=anchors``: component 34 logs positions 143, 158 and 175 in three payload rows and is backtracked, so the entry that keeps its flip shows at ``out_data``.
   * - hpcd 5
     - ``bank_ports.v`` 77, reset value of ``issue_hold`` bit 160 inverted
     - general
     - None can. A decoder takes issue data only in the slot after its own issue read, which has reloaded that bank's hold by then.
   * - hpcd 7
     - ``flip_unit.v`` 336, reset of ``current`` stuck inactive
     - general
     - None can. Reset drops ``active`` at the same edge, and ``current`` is cleared one edge later, in a cycle in which everything that reads it is held in reset.
   * - hpcd 9
     - ``config_cdc.v`` 106, ``holding[0]`` inverted in the clamp
     - general
     - None can at the top's ports. Only a written 5 changes (the core copy becomes 5, not 4), and every partition clamps it to 2 x DECODERS again at ``ld_sof``.
   * - hpcd 91
     - ``return_chain.v`` 53, ``row_valid`` stuck at 1
     - control
     - None can. An unload is always 255 rows in a row, and the packer's row counter holds at 255 between frames.
   * - hpcd 96
     - ``syndrome_array.v`` 170, ``reset_clear`` stuck at 1
     - control
     - None can. It only keeps the array's clock gate open. The accumulator is empty whenever the gate would close, and beats outside a load enter as zero.
   * - hpcd 107
     - ``flip_unit.v`` 484, ``anchor_access`` stuck at 1
     - control
     - None can. The extra anchor reads return data that no step takes.
   * - hpcd 108
     - ``decode_engine.v`` 332, bank compare stuck at 1
     - control
     - None can. The extra issue read is of the same address, and its data reaches no valid decoder.
   * - hpcd 109
     - ``flip_unit.v`` 515, ``anchor_side_q`` never cleared
     - control
     - None can. It changes the SRAM's pins only while the anchor port is idle.
   * - hpcd_part 8
     - ``hpcd_part.v`` 34, ``load_valid`` stuck at 1
     - general
     - None can within the specification. The top keeps ``ld_valid`` high for all 255 beats of a load, sends a gap as a zero beat, and raises ``ld_sof`` only with ``ld_valid``. The specification takes a beat with ``ld_valid`` low as a zero row, and the top drives ``ld_data`` to zero on every such beat, so the mutant reads the same zero row. No bench drives the partition alone, where non-zero ``ld_data`` on such a beat would show it.
   * - hpcd_part 94
     - ``flip_unit.v`` 555, ``first_read`` term stuck at 1
     - control
     - None can at the ports. The extra plane reads return data that no step takes. The RTL assertion of no plane access from cycle 1,020 would catch it at the cut-off, but mutants run without assertions.
   * - hpcd_part 101
     - ``flip_unit.v`` 329, ``active`` stuck at 1 in ``slot_end``
     - control
     - None can. The engine ANDs the flip unit's slot end with its own ``running``, which equals ``active``.

The scores of these runs are top 27 of 30 and 15 of 20 (control bar 70%),
partition 29 of 30 and 18 of 20. After the configuration crossing was mended
(review case 46), top-signoff-9 and -10 drew the same top mutants with the same
survivors, at ``config_cdc.v`` line 106 for hpcd 9. In part-signoff-9 the
draw at hpcd_part 101 took ``running`` stuck at 1 in the same expression of
``slot_end``, which the mutant check proved to change no output, so the
partition scored 29 of 30 and 19 of 20.

Review of the configuration crossing
------------------------------------

Case 46 is a fault of release 1.2's configuration crossing, found by
simulating power-up from random start states and a config write during a
long ``rst_n``. The mended crossing (Clocks, resets and modes, and Resets, in
the specification) was then read against the requirements, without the RTL
or the bench, by a reader who had no part in it, who traced the cases edge by
edge at clock periods of 0.941 to 2 ns and 9 to 12 ns. Cases 47 to 53 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - Power-up with every flip-flop at a random value, ``rst_n`` released after 8 ``clk`` cycles and ``ring_rst_n`` after 30 ``ring_clk`` cycles: until the ring reset reaches the ring logic, the ring's request keeps its power-up value, and the core, out of its own reset, copies the unreset holding register, so the first frames use a pass limit of 0 to 3. Second case: ``config`` written with 1, ``rst_n`` low for 200 cycles, a write of 2 during it. The core's request during its reset started a transfer of 1, which the core copied after the reset, so the first frames used 1.
     - serious
     - The core listens only while the ring is out of reset, as seen through a synchronizer of the ring reset synchronizer's second stage, and acknowledges without a copy a request that is already high at its first sample after its own reset. The ring then transfers the register as it is.
     - ``+test=both_resets``, ``+test=ring_reset`` and ``+test=core_reset`` (``runs/top-route-9.rst``), also from gatesim's random starts.
   * - 47
     - The plan did not say when the core starts to listen after its own reset, so a design whose ring-state synchronizer was not cleared with the request synchronizer would take the request synchronizer's reset value as a low sample and copy an older transfer.
     - minor
     - Stated: both synchronizers are cleared by the core's reset, the ring's state to "in reset", so the first sample of the request is a valid one.
     - Document; ``+test=core_reset``.
   * - 48
     - Bit 0 of ``ring_status`` during ``rst_n``, and after a transfer acknowledged without a copy, was not stated.
     - minor
     - Stated: bit 0 is also set while the ring sees the core's request, which is high from the core's reset until it copies a transfer.
     - Document; the bench's polls of ``ring_status``.
   * - 49
     - "Uses the written value" is false for two writes back to back, and when a reset comes between the write and the frame.
     - minor
     - The frame uses that value or a later one, unless a reset comes between.
     - Document.
   * - 50
     - Both resets and power-up had no bound in cycles.
     - minor
     - Within 12 ``ring_clk`` cycles after the later of the two domains leaves reset.
     - Document; ``+test=both_resets``.
   * - 51
     - "Ring access during ``ring_rst_n``: ignored" contradicts the reset timing, which accepts inputs until the reset reaches the logic, and an answer cut off there was not described.
     - minor
     - The row gives both parts.
     - Document.
   * - 52
     - "If it rises at least 100 ps before that edge" refers to the fourth edge and is always true, and a reset change close to an edge was not described.
     - minor
     - Edges are counted from the first one at least 100 ps after the change, and a closer change may count from that edge or the next.
     - Document.
   * - 53
     - "Within three ``clk`` cycles after ``ring_rst_n`` falls" leaves out the wire to the core's synchronizer. Other wording: the core listens two ``ring_clk`` edges before the ring leaves reset, which is harmless since the reset holds the request low; the way the core's request reaches the ring was not described; "may start only after" read as an order rule; the ring reset bullet left out the value of a transfer cut short; the minimum length of ``ring_rst_n`` did not say that the clock runs; the snapshot handshake did not say whether the new rules apply to it.
     - minor
     - Each stated. The outcomes also stand in both the specification and the interface description, as before.
     - Document.

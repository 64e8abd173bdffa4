Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it. Each finding below was worked through as a concrete case, and the fix is in
the specification (``doc/plan.rst``). The last column names the test or run
that covers the case in this repository. Bench runs are named by their
``+test`` argument, and assertions by the module that holds them.

Plan review
-----------

====  ===========================================  ========  =========================================  =========================================
#     Failing case                                 Severity  Fix                                        Covered by
====  ===========================================  ========  =========================================  =========================================
1     Component 0 proposes positions 130, 140,     serious   Plane address and write word driven        ``flip_unit`` assertion on proposal to
      150: three reads of one plane half. With              straight from the flip unit's registers,   first write; ``+test=anchors`` (three
      registered macro inputs and outputs the               only read data registered. First write at  bits in one half); placed timing of the
      first write lands at edge 7.                          edge 5.                                    macro paths at SS.
2     Commits in flight overrun the unload near    serious   Cut-off at cycle 1,005 (1,020 less the     ``+test=cutoff``, ``+test=errors_high``;
      cycle 1,020.                                          15-cycle backtrack). The running proposal  ``flip_unit`` assertion of no plane
                                                            finishes, later results are discarded,     access from cycle 1,020.
                                                            the status gives the retired count.
3     Whole-row lazy anchor clear exposes a stale  serious   510 valid bits, one per row half.          ``+test=anchors`` (lazy-clear case).
      anchor of frame f-4 in the other half.
4     Config change in mid-decode, and a core      serious   Sampling at each partition's ``ld_sof``;   ``+test=ring_reset``, ``+test=core_reset``,
      reset alone returning the core copy to                the configuration is transferred again     ``+test=both_resets``, ``+test=passes``.
      defaults.                                             after either reset.
5     A dropped command word swaps the framing of  serious   ``sop`` marks command words; a data word   ``+test=ring``, ``+test=ring_reset``.
      every later packet.                                   without a command word is dropped.
6     Early ``in_sof`` gives a partition a new     serious   255-cycle slots; the early frame is        ``+test=format``.
      ``ld_sof`` 865 cycles after its last.                 dropped and counted, the open frame is
                                                            marked.
7     Unequal register depth makes unloads of      serious   Equal ``ld_`` and ``ul_`` depth for every  ``+test=workload`` (back-to-back frames
      consecutive frames collide at the return              partition.                                 through all four partitions). No bench
      mux.                                                                                             check of one ``ul_valid`` at a time: the
                                                                                                       bench cannot see inside the top.
8     Status too narrow (about 44 bits needed).    serious   64-bit status, every field sized for its   ``+test=errors_high``, ``+test=cutoff``.
                                                            largest value.
9     A three-entry flip log cannot undo five net  serious   Net log of at most four; a commit that     ``+test=anchors`` (five-flip case).
      flips.                                                would exceed it is vetoed.
10    Two proposals on one plane word lose an      serious   Proposals run one at a time, and a         ``+test=anchors``; commit-pipeline
      update.                                               proposal reads only after the previous     Murphi model.
                                                            one's writes.
11    Crossing updates 37, 41, 37 on one bank      serious   Write port driven from the modify logic;   ``flip_unit`` assertion of no same-cycle
      lose one update with registered regfile               the schedule never reads a word in the     read and write of one bank word;
      inputs.                                               cycle it is written. The closest such      commit-pipeline Murphi model (empty
                                                            sequence the schedule allows spans 11      bypass set); ``+test=anchors`` (bank 1
                                                            cycles.                                    updates 37, 41, 37).
12    Top channels cannot carry the planned        serious   Horizontal top runs on M2, M4 and M6 in    Floorplan check of the top; top global
      buses.                                                channels and margins, one broadcast        route.
                                                            ``ld_data`` bus, OR-merged ``ul_``.
13    IR split of 1% and 2% fails at the top.      serious   Bumps every 50 um per rail as points       ``signoff`` ir at both levels and the
                                                            along the straps; 0.5% and 2.5%.           project's sum of the two drops.
14    A fifth or sixth decoder never gets work.    minor     DECODERS chosen among 2, 3 and 4.          Cell counts at first synthesis.
====  ===========================================  ========  =========================================  =========================================

Second review
-------------

====  ===========================================  ========  =========================================  =========================================
#     Failing case                                 Severity  Fix                                        Covered by
====  ===========================================  ========  =========================================  =========================================
15    Components 5, 6 and 7 share a slot. If the   serious   A pass starts only after every result of   Message model in Murphi (passes never
      next pass is issued before component 5                the previous pass has retired (seven       overlap); ``model/`` self-test;
      commits, every later pass reads old                   drain slot times and one snapshot slot     ``+test=errors_low``.
      syndromes of 6 and 7 and all eight passes             time).
      are lost.
16    The reset synchronizer's output falls at     serious   Two more flip-flops without asynchronous   ``reset_sync``; crossings check of the
      any time and feeds the D inputs of the                clear follow the synchronizer, so the      reset; ``+test=core_reset``.
      synchronously reset output registers, which           reset reaches the logic only at an edge.
      can go metastable.
17    The top IR analysis has no stated load for   serious   Each partition enters the top analysis     ``signoff`` ir of the top, whose report
      the four partitions (about 99 mW).                    with the power of its own signed-off run,  must show the partitions' current.
                                                            over its M6 supply pins.
====  ===========================================  ========  =========================================  =========================================

top-route-4: the top's tree aimed at the view's latency, trimmed on the extracted wires
======================================================================================

Flat timing of top-route-3 put the partitions' registers 28 to 76 ps ahead of
the top's at SS, and missed hold by 19.3 ps at FF. Three causes were found.

* The top's tree aimed at 344.8 ps of partition latency, the mean register
  latency of the partition's routed clock report. That report drives the
  partition's clock port from the SDC's BUFx4, which the top replaces with a
  BUFx12 beside the pin. The partition's timing view, written without a
  driving cell, gives 308.3 ps at SS (late) and 166.1 ps at FF (early).
* The tree is balanced on estimated wires. On the routed top-route-3,
  extraction put the partition pins 6 to 79 ps and the top's registers
  65 ps earlier than the placement estimate did, and the trial global route
  still differed by 5 to 49 ps.
* Flat timing read each partition's parasitics beside the top's, so every net
  that crosses a partition edge (1,264 drivers) lost its wire inside the
  partition. The clock stage into P1 took 23.5 ps flat against 42.7 ps in
  the partition alone. ``flow/checks/stitch_spef.py`` now joins the two, and
  the check fails on any partial annotation.

The tree now aims at the view's latency, and the ECO stage trims it on the
extracted routed top (``flow/hpcd/clock_trim.tcl``). The buffers from the
port to each partition pin, and the root delay line, take the RVT or SLVT
cell of the same outline, chosen one swap at a time to lower the worst skew
at SS plus twice the worst at FF. In the first ECO run the trim's swaps were
taken as the starting point of the swap list and were not applied; the
stage was fixed and run again on the same routed database::

    cts: delay line of 9 buffers, top registers at 621.0 ps
    cts: on the trial route the top registers are at 644.8 ps and the partition pins up to 267.6 ps, 29.3 ps a line buffer; 2 buffers dropped
    clock trim before, top minus partition at SS/FF: u_part0/clk -19.8/-20.1 u_part1/clk -8.4/-3.2 u_part2/clk -23.0/-18.3 u_part3/clk 23.6/3.0
    clock trim after, top minus partition at SS/FF: u_part0/clk 5.1/-11.6 u_part1/clk -4.7/-1.9 u_part2/clk -0.2/-10.9 u_part3/clk -3.9/-6.6
    clock trim: 11 buffers swapped, cost 63.8 to 28.3 ps

Flat timing of the untrimmed layout, with stitched parasitics, still missed
setup by 36.2 ps on ``ld_data[97]`` into P3's ``row_data[97]``, a path that
the partition's view passed by 34.2 ps. The view's input checks are scalar
figures taken with an ideal edge at the pin, and the top's driver does not
see the partition's own port wire through them. The ECO session therefore
adds 40 ps of setup uncertainty at the partitions' clock pins before its
threshold voltage swaps (``flow/hpcd/boundary_margin.tcl``)::

    boundary margin: worst slack into the partitions 34.2 ps, -5.8 ps with the margin
    eco: 13 drivers of nets over the slew limit swapped to a lower threshold voltage
    swapped ss: setup 5.3 ps, tns 0.0 ps, hold 24.7 ps
    swapped ff: setup 257.3 ps, tns 0.0 ps, hold 0.7 ps
    eco_apply: 48 cells swapped to another threshold voltage

Global routing ended with no overflow at +3.4 ps setup and +11.1 ps hold at
FF, and detailed routing took 30.7 minutes at 12 threads (13.4 GB) with no
router violations. The same slew step took the nets over the 200 ps repair
limit from 27 to 10, and sign-off found no pin over the library's 320 ps.

=============================  ============================  ===========================  ============================
Figure                         top-route-3                   top-route-4, untrimmed       top-route-4, trimmed
=============================  ============================  ===========================  ============================
Flat setup, func SS            -14.2 ps (unstitched)         -36.2 ps                     +0.3 ps
Flat hold, func FF             -19.3 ps (unstitched)         +5.0 ps                      +5.0 ps
Flat register means at SS      top 567.6, P0 to P3           top 540.6, P0 to P3          top 544.4, P0 to P3
                               528.2, 521.2, 539.1, 491.8    555.5, 543.9, 559.0, 512.2   535.0, 543.9, 540.6, 543.4
Sign-off setup, SS             +5.9 ps                       +5.3 ps                      +5.3 ps
Sign-off hold, FF              +1.8 ps                       +5.0 ps                      +5.0 ps
Slew over 320 ps               1 pin (343 ps)                none                         none
=============================  ============================  ===========================  ============================

The top-route-3 flat figures were read without the stitch, so they are
optimistic on every boundary net. The untrimmed column is the timing-only
sign-off run ``top_timing4`` and the flat check on its parasitics; the
trimmed column is top-signoff-4 and the flat check on its parasitics. Flat
timing passes in func and shift at SS and FF, but only by 0.3 ps on
``ld_data[118]`` into P3, so the margin into the partitions leaves little to
spare.

Sign-off
--------

``signoff run signoff/hpcd.toml -j 8 --record`` (top-signoff-4) passed 27
checks. Its ``mutants`` check did not run, since the bench's script could not
be started::

    ERROR mutants      0 of 1 items passed, 1020 s
            error run: the bench did not start: prlimit: failed to execute /var/cache/hpcd-build/signoff/hpcd/mutants/bench0/test=passes.sh: Text file busy

The whole run was repeated unchanged at ``-j 6`` (top-signoff-5), and
``mutants`` passed there (27 of 30, control 14 of 20, the survivors of
top-signoff-2)::

    SIGNOFF OPEN hpcd (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The one open item is the drop that ``signoff run`` reads at the partitions'
lumped supply nodes (3.45% and 3.43%), a ``tool:`` row. ``make
check-ir-top``, which spreads the partitions' and macros' power over their
own pins, reads 2.236% VDD and 1.164% VSS, and the summed drop with the
partition's 0.636% and 0.642% is 2.872% and 1.806%. DRC passed on 361 of
1,802 windows, and the port registers lie within 21.2 ps of the mean clock.

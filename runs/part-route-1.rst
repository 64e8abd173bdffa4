part-route-1: the partition routed, extracted and streamed
==========================================================

The globally routed partition of part-cts-1 was routed in detail on M2 to M6
at 12 threads in 71 minutes, with a peak of 25.4 GB. The router's violations
fell from 19,863 after the first pass to 3,897, 3,139, 112, 8 and none::

    detail_route: routed in 4186 s
    detail_route: 0 router violations
    Total wire length = 485223 um.
    Total number of vias = 801811.

The finish stage (4.7 minutes) placed fill of each threshold voltage, found
no antenna violation, wrote the database, DEF and netlist, extracted the
parasitics with the platform's rules, and streamed the GDS with the macros
as empty cells, since the platform has no layout for either macro::

    ss: setup -24.3 ps, tns -303.8 ps, hold 20.5 ps
    ff: setup 245.2 ps, tns 0.0 ps, hold 5.8 ps
    finish: clock pin slew at most 79.3 ps

The worst path after extraction no longer ends at a clock-gate enable. It
runs inside decoder 1 from stage 5 to stage 6, through the bit locator, and
the two stages' gated clocks differ by 68 ps, the capture stage being the
earlier (204 ps against 272 ps)::

    Startpoint: decoders[1].u_decoder.d5_position_0[2]$_SDFFE_PN0P_
    Endpoint: decoded_cross_delta[112]$_SDFF_PN0_
                             -24.3   slack (VIOLATED)

=====================  ==============  ==============  ==============
Figure                 global route    detailed route  extracted
=====================  ==============  ==============  ==============
WNS at SS              -14.2 ps        not timed       -24.3 ps
TNS at SS              -22 ps          not timed       -304 ps
Hold at FF             +12.0 ps        not timed       +5.8 ps
Router violations      not run         0               0
=====================  ==============  ==============  ==============

``signoff run`` of the timing and layout groups on this database gave::

    FAIL  slack        35 of 36 items passed, 370 s
            fail setup/func/SS: -0.02429 ns (at least 0), decoders[1].u_decoder.d5_position_0[2]$_SDFFE_PN0P_/QN to decoded_cross_delta[112]$_SDFF_PN0_/D; 58 of 15141 endpoints miss, by 0.3038 ns in all
    FAIL  electrical   11 of 13 items passed, 369 s
            fail slew/func/FF: 13 pins over; worst _090878_/A 0.3263 ns (at most 0.32), _090937_/A 0.3262 ns (at most 0.32)
    PASS  corners, parasitics, clocks, sdc, constrained, exceptions
    PASS  placement, grid, macros, routing
    N/A   antenna      the kit has no antenna rules

The checks of function, logic, power, drop, DRC and LVS were not run on it.
Both misses stand in ``signoff/pending``.

Balancing the gated subtrees of one decoder against each other, or moving
the bit locator ahead of stage 5, would take the 24 ps back. Neither was
tried in this run. The fast-corner hold of 5.8 ps is under the 12 ps margin
the tree stage repaired to, and flat timing of the top takes a few
picoseconds more. The SRAM views are typical only, so every figure that
involves a macro path is an estimate.

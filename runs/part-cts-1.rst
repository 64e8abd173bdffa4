part-cts-1: clock tree and global routing of the partition
==========================================================

The placed partition of part-place-6 took its clock tree in 11 minutes at 8
threads (54 s for the tree, 314 s for repair). The tree builder put the
twelve macro clock pins aside, built one BUFx12, BUFx8 and BUFx4 tree in LVT
with the 21 clock gates as sinks, and each macro was then hung on a leaf of
the ungated tree through a BUFx12 of its own. The SDC was read again once
the tree was built, so the port budgets count from the mean clock arrival.
Setup repair fixed 41 endpoints with 21 buffers, and hold repair at a 12 ps
margin fixed 1,353 endpoints, most of them shift paths from one scan flop to
the next, with 2,237 hold buffers (+1.2% area)::

    ss: setup -16.5 ps, tns -53.9 ps, hold 24.4 ps
    ff: setup 251.8 ps, tns 0.0 ps, hold 8.5 ps

The latency spreads from 155 ps at the plane macros to 386 ps at the snapshot
flops. Global routing on M2 to M6, with the platform's 0.25 derating on every
layer, left no overflow, at 48% of M2, 44% of M3 and 23% of M4. Timing on the
routed parasitics was -35.3 ps before repair and -14.2 ps after (216 s). The
stage took 24 minutes, most of it in pin access::

    M2              546981        261666           47.84%             0 /  0 /  0
    Total          2795103        815156           29.16%             0 /  0 /  0
    ss: setup -14.2 ps, tns -21.9 ps, hold 29.3 ps
    ff: setup 253.8 ps, tns 0.0 ps, hold 12.0 ps

The worst path is the one the per-stage gates were made for: an anchor read
of plane Y through the veto logic into the enable of the output stage's gate
of decoder 1. The macro's clock arrives at 321 ps, 120 ps after the gate's
at 201 ps, and the gate's setup takes 70 ps::

    321.0 ^ u_planes.u_plane_y_lower.u_macro/clk (fakeram_256x64)
    560.8 ^ u_planes.u_plane_y_lower.u_macro/rd_out[4] (fakeram_256x64)
    1057.7 ^ decoders[1].u_decoder.stage_gates[6].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                             -14.2   slack (VIOLATED)

=====================  ==============  ==============  ==============
Figure                 placement       clock tree      global route
=====================  ==============  ==============  ==============
WNS at SS              +14.1 ps        -16.5 ps        -14.2 ps
TNS at SS              0               -54 ps          -22 ps
Hold at FF             +1.2 ps         +8.5 ps         +12.0 ps
Overflow               not run         not run         0
=====================  ==============  ==============  ==============

Hanging the anchor macros on an earlier leaf, or the gates on a later one,
would take the 14 ps back; that is left to the ECO stage on the routed
database. Parasitics are estimates from placement and global routing, not
extraction.

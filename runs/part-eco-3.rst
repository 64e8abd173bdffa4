part-eco-3: register threshold swaps on the routed partition
=============================================================

The ECO stage of part-route-2 swapped 69 cells to a faster threshold
voltage and left one endpoint at -0.4 ps, u_engine.kind[0] to
decoders[0].issue_valid. Every cell of that path between the two registers
was already SLVT. The two registers were LVT, because the resizer's swap move
leaves registers alone. The SLVT scan flop has the same outline and pins
(SDFHx1_ASAP7_75t_SL, 1.35 um wide).

``flow/eco.tcl`` now takes each register at either end of a failing path,
after the resizer's swaps, and gives it the next faster flavour of the same
outline. A swap is kept only if the total negative slack at SS shrinks and
hold at FF stays met. The stage's log on the routed partition::

    routed ss: setup -16.3 ps, tns -150.9 ps, hold 26.3 ps
    routed ff: setup 248.8 ps, tns 0.0 ps, hold 8.4 ps
    eco: 1 registers swapped to a lower threshold voltage
    swapped ss: setup 6.1 ps, tns 0.0 ps, hold 26.3 ps
    swapped ff: setup 246.1 ps, tns 0.0 ps, hold 8.4 ps
    eco_apply: 70 cells swapped to another threshold voltage

One register was swapped, the launching u_engine.kind[0]. Its clock-to-output
fell enough that the worst endpoint moved to decoded_cross_delta[102] at
+6.1 ps. The stage keeps every wire, so the finish stage and the views were
run again from the same routed database. ``signoff run`` on the result
(part-signoff-4) measured the same figures:

=====================  ===================  ====================
Figure                 part-route-2 swaps   part-eco-3
=====================  ===================  ====================
Setup at SS            -0.4 ps, 1 endpoint  +6.1 ps
Hold at FF             +8.4 ps              +8.4 ps
Cells swapped          69                   70
Nets routed again      0                    0
=====================  ===================  ====================

part-signoff-4 failed only on the pending row of the old setup miss, which
no longer failed; the row was removed and the whole run was repeated
(part-signoff-5).

The same stage also swaps, with the same rule, the driver of any net over
the slew limit. The partition has none, so the step changes nothing there.

part-route-4: the partition with spare tie nets renamed and the hold stage
========================================================================

The partition was rebuilt from its placement stage after the spare step
named each group's tie net ``spare_G_tie``, and then went through the new
hold stage (``flow/hold_eco.tcl``) between the ECO stage and the final
stage. Defaults THREADS=8, ROUTE_THREADS=12, ECO_THREADS=10. Two short
trial sessions of 3 and 4 threads ran beside the detailed route, which took
1 h 32 min and 25.5 GB.

Up to the ECO stage the run repeats part-route-3 in every figure: 49 spare
groups with 735 cells, 168 hold buffers at global routing, 478,338 um of
wire with no router violation, 60 threshold voltage swaps, setup +6.3 ps
at SS and hold +3.5 ps at FF on the extracted wires.

Buffers on the extracted layout
-------------------------------

The first hold stage buffered every endpoint below 12 ps at FF on the
extracted wires and routed only the changed nets, in the scratch session of
the metal-only ECO stage with every other net held special::

    routed:    setup 6.3 ps at SS, hold 3.5 ps at FF, 198 endpoints below 12.0 ps
    estimated: setup 6.3 ps at SS, hold 12.0 ps at FF, 0 endpoints below 12.0 ps
    buffers added: 198 (198 BUFx2_ASAP7_75t_R)
    nets to route: 1894, 0 of them dropped by the repair, 1498 over the new buffers

A trial on a copy of part-route-3 with only the 396 split nets routed again
stood at 28 violations after its 3rd and 4th iterations, so every net with a
wire on M1 to M3 within 0.2 um of a new buffer was routed as well. The
router's count then fell to 774 after its first optimization iteration, 60
after its third and 18 after its fourth, and stayed between 9 and 18 up to
its 21st, 40 minutes in at 10 threads::

    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0195] Start 21st stubborn tiles iteration.

It was stopped. Held wires cannot move, so the router cannot clear a
conflict with them, and each round costs a full first pass over the block.

Threshold voltage swaps
-----------------------

The 20 worst endpoints of part-route-3 lose their hold between the ungated
register tree and the branch behind the syndrome array's clock gate, which
is RVT like every gate that synthesis maps, while the tree's buffers are
LVT. On a copy of part-route-3's ECO database the gate alone as LVT gave
+7.9 ps, and as SLVT +8.9 ps, with setup unchanged. The hold stage now
swaps threshold voltages only, clock gates first, then the launch registers
and the other cells of the paths below 12 ps, and keeps a swap where it
lowers the summed shortfall without costing setup below 5 ps or hold::

    hold_eco: routed, setup 6.3 ps at SS, hold 3.5 ps at FF, 198 endpoints below 12.0 ps, 317.0 ps short in all
    hold_eco: 2 clock gates swapped, setup 6.4 ps at SS, hold 8.9 ps at FF, 134 endpoints below 12.0 ps, 90.3 ps short in all
    after:  setup 6.4 ps at SS, hold 8.9 ps at FF, 114 endpoints below 12.0 ps, 70.2 ps short in all
    22 cells swapped in 478 s, 2 of them clock gates

The gates are ``u_array.u_accumulator_gate`` (to SLVT) and decoder 0's
stage 6 gate (to LVT). One launch register (``u_flip.bit_access_q``) went
to RVT, and 19 input buffers of ``ld_`` ports to RVT. The stage took
8 min 41 s and no wire changed.

Figures
-------

===================================  ===================  ===================
Figure                               part-route-3         part-route-4
===================================  ===================  ===================
final: setup SS                      +6.3 ps              +6.4 ps
final: hold FF                       +3.5 ps              +8.9 ps
hold endpoints below 12 ps           198                  114
spare tie nets                       ``spare_G_low``      ``spare_G_tie``
===================================  ===================  ===================

Sign-off
--------

``signoff run signoff/hpcd_part.toml -j 4`` on this build (part-signoff-8),
beside the top's flow::

    SIGNOFF PASS hpcd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.006382 hold_slack_ns=0.008882 ... power_mw=67.338 ...

With the tie nets renamed, ``rtl``, ``equiv``, ``structure``,
``crossings``, ``power``, ``ir``, ``parasitics`` and ``gatesim`` pass
again. The figures against release 1.1:

=========================================  ==============  ==============
Figure (signoff)                           release 1.1     part-signoff-8
=========================================  ==============  ==============
setup, func SS                             +6.1 ps         +6.4 ps
hold, func and shift FF                    +8.4 ps         +8.9 ps
port clock skew at SS (limit 47.05 ps)     21.7 ps         29.2 ps
slew at SS (limit 320 ps)                  not recorded    295.7 ps
drop VDD, VSS (limit 0.75%)                0.636, 0.642%   0.644, 0.641%
mutants, all and control                   27/30, 18/20    29/30, 18/20
power at the workload (estimate)           67.0 mW         67.3 mW
=========================================  ==============  ==============

The port skew was 22.0 ps in part-route-3. The two clock gate swaps are the
only change to the clock network since then, so they moved it, and the
latest port register (``ul_data[11]`` at 348.3 ps against a mean of
319.1 ps at SS) was not traced further. The figure stays within its limit. The drop
and power figures rest on the SRAMs' stated power and are estimates; paths
through the SRAMs rest on their typical-only views.

part-place-5: one clock gate for each decoder stage
===================================================

A first clock tree built on the single-gate netlist of part-place-4's
predecessor showed the decoder gate missing its enable setup by about 100 ps::

    repair_timing ... -99.889 ps worst, at u_decoder_gate.u_icg/ENA

The gate clocked about 2,240 flops, so the tree builder placed it near the
root and balanced its subtree against the ungated flops. Its clock pin then
saw the clock about 100 ps ahead of the anchor macros that launch the slot
end, and ``advance`` had that much less time. The RTL of commit 0123b1c gives
each decoder stage and the read capture a gate of its own (eight for each
decoder, at most about 220 flops each) and splits the snapshot gate in four,
so every gate sits one or two buffer levels above its flops. The partition
synthesized to 64,956 cells with 21 clock gates.

Timing-driven global placement took 16 minutes at 8 threads and ended at
+26.2 ps. Setup repair took 9 s. The worst path now runs from a syndrome bank
into the flip unit's anchor word register::

    Startpoint: u_banks.banks[3].u_bank.u_macro
    Endpoint: u_flip.anchor_word[1][6]$_SDFFCE_PN0P_
                              25.7   slack (MET)

=====================  ==============  ==============
Figure                 part-place-4    part-place-5
=====================  ==============  ==============
Cells at synthesis     64,761          64,956
WNS at SS              +29.6 ps        +25.7 ps
TNS at SS              0               0
Hold at FF             -2.1 ps         +1.0 ps
Cell area              11,515 um2      11,569 um2
=====================  ==============  ==============

Clocks are still ideal, so the gate's benefit shows only after the tree. The
netlist has no scan flops.

part-route-3: the partition with spare groups
=============================================

The partition was rebuilt from its placement stage with the spare step
(Changes in metal, section Spare groups) and the flow's clock aims counting
clocked registers only. Synthesis, floorplan, grid and global placement are
byte for byte those of release 1.1. Defaults THREADS=8, ROUTE_THREADS=12,
ECO_THREADS=10. The first detailed route was killed by the kernel's
out-of-memory handler 41 minutes in, while another detailed route of 21 GB
ran beside it, and was started again alone.

Spares
------

::

    spares: 49 groups on the 22.0 um lattice, 0 more to bring every logic cell within 20.0 um
    spares: 49 groups, 735 cells, 1.20% of 61470 logic cells; 0 revision bits with a tie high beside them
    utilization        PASS  cells 8486 um2 of which spares 92.9 um2, macros 3745 um2, core 23347 um2, utilization 52.39%, 51.99% without spares
    hpcd_part: 49 groups, 735 spares, 64610 logic cells, 0 revision bits
      farthest from a AO22x1 spare: 16.41 um, u_planes.anchor_valid\[488\]$_SDFFE_PP0P_ at (156.90, 134.87)
      farthest from a SDFHx1 spare: 15.21 um, decoded_cross_delta\[129\]$_SDFF_PN0_ at (45.82, 68.98)
    spares: PASS

The last lines are ``make check-spares`` on the final database: every spare
stands where it was placed, with its cell, its tie net and its open output,
and no logic cell is more than 16.41 um from a spare of any type. The 98
spare flops joined the register tree (``clk_regs`` 2,732 sinks against
2,634).

The check was seen to fail on two bad copies of the final database, made by
``tests/cases/spare_faults.tcl``: with ``spare_5_inv_0/Y`` driving
``spare_5_nand2_0/A`` it reported ``spare_5_inv_0/Y is connected to
spare_fault_net`` and ``spare_5_nand2_0/A is not on spare_5_tie``, and with
group 7 removed it reported each of its 15 cells missing. Both runs exited
with an error.

In this build the tie net of each group carried the name of its tie cell
(``spare_G_low``). The netlist that ``signoff run`` writes from the
database then holds a cell and a wire of one name, which its Yosys refuses::

    ERROR rtl          0 of 1 items passed, 32 s
            error run: yosys exited with 1: .../layout/final.v:282116: ERROR: Cannot add cell `\spare_0_low' because a signal with the same name was already created at .../layout/final.v:43280.7-43280.18!

``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and ``ir``
failed on it. The spare step now names the net ``spare_G_tie``. The figures
below and the check runs above are from this build with its 49 tie nets
renamed on a copy of the final database, which changes no shape.

Figures
-------

===================================  ===================  ===================
Stage and figure                     release 1.1          part-route-3
===================================  ===================  ===================
clock tree: setup SS, hold FF        +9.9 ps, +8.6 ps     +13.9 ps, +11.0 ps
global route: setup SS, hold FF      +4.9 ps, +12.0 ps    +5.0 ps, +12.0 ps
global route: hold buffers added     147                  168
global route: usage, overflow        28.81%, 0            28.90%, 0
detailed route: wire, violations     477,206 um, 0        478,338 um, 0
ECO: threshold voltage swaps         70                   60
final: setup SS                      +6.1 ps              +6.3 ps
final: hold FF                       +8.4 ps              +3.5 ps
final: cell area                     12,476 um2           12,578 um2
final: mean register clock latency   344.8 ps             349.0 ps
final: clock pin slew                not recorded         85.6 ps
===================================  ===================  ===================

Hold at FF
----------

Hold fell from +8.4 ps to +3.5 ps. The endpoints' hold at FF was read at
global routing (estimate) and on the final database (extracted)::

    3.5 u_array.above[1395]$_DFF_P_/SI grt 13.0 from row_data[117]$_DFF_P_/QN
    3.6 u_array.above[1046]$_DFF_P_/SI grt 12.0 from row_data[127]$_DFF_P_/QN
    4.0 u_array.above[2830]$_DFF_P_/SI grt 14.0 from u_engine.retired[0]$_SDFF_PP0_/QN

The worst seven endpoints are scan hops into the syndrome array, each of
which read 12 to 14 ps at global routing, just above the 12 ps margin of
hold repair there, and lost up to 13.1 ps to extraction. This is the loss
that the top shows (Changes in metal, section Other changes). 198 endpoints
end below 12 ps. An 18 ps margin, as at the top, would add buffers on the
3,308 endpoints that read below 18 ps at global routing, so it was not
taken for the partition. The hold figure of release 1.1 is not held.

The worst 20 paths were traced at both stages. Each is launched from the
ungated register tree and captured through the syndrome array's clock gate
(``u_array.u_accumulator_gate``), and the two trees part at the ``clk``
port, so no pessimism is removed. The cells are the same at both stages.
On average the launch clock arrives 18.8 ps earlier once extracted, the
capture clock 12.0 ps earlier and the data 1.8 ps earlier, so 6.7 ps of the
8.6 ps loss is skew between the two trees. The gate's input net
(``clknet_leaf_0_clk``) runs 60 um of default-rule M5 beside signal wires
and extracts at 14.35 fF (11.42 fF of it coupling) against 11.19 fF
estimated, which makes the gate the one stage that gets slower. With the
extracted parasitics of the 935 default-rule clock nets put into the
global route's timing, the mean loss of these 20 paths falls from 8.4 ps
to 0.5 ps, and with that one net alone to 3.4 ps.

Per-layer values fitted to the extraction do not help. With them the loss
grew to 9.7 ps, and setup at global routing became optimistic by up to
61.7 ps, since the estimate's excess on short nets (a stub to the centre
of each routing cell) and its high resistance balance each other on
signal nets. The loss is therefore a property of the clock nets that feed
clock gates, and the fix is open: a wider rule or a shorter route for those
nets, or hold repaired on the extracted database in the ECO stage with the
changed nets routed alone. A larger margin at global routing would take
about 9 ps more and reach about 5,000 endpoints.

Sign-off
--------

``signoff run signoff/hpcd_part.toml -j 4`` on this build (part-signoff-7)::

    SIGNOFF FAIL hpcd_part (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every failure but ``record`` is Yosys refusing the tie nets' names, or
extraction not matching those nets, and ``record`` fails because ``power``
gave no figure. The checks that read the layout and the timing passed:
setup +6.3 ps at SS, hold +3.5 ps at FF, port skew 22.0 ps, routing, DRC (0
violations), LVS, placement, clocks, electrical, and mutants 29 of 30 and 18
of 20. On the copy with the tie nets renamed (``spare_G_tie``), ``rtl``,
``equiv``, ``structure``, ``crossings``, ``power``, ``ir``,
``parasitics`` and ``gatesim`` passed, in ``signoff run --only`` runs of
their own.

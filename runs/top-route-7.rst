top-route-7: the top with the strip trunk fixed and the hold stage
==================================================================

The top was rebuilt from its floorplan against the partition of
part-route-4 and its views, with the output strip's clock trunk corrected,
the hold margin at global routing back at 12 ps, and the new hold stage.
Defaults THREADS=8, ROUTE_THREADS=12, ECO_THREADS=10. The partition's
sign-off run (part-signoff-8) ran beside it at 4 cores.

Cause of top-route-6's hold repair
----------------------------------

In top-route-6 the write data register ``u_output.u_bank0_high.write_data[62]``
was clocked 250 ps after its launch register at FF, through a leaf buffer
whose input slew was 1,283 ps. That leaf buffer hung on the output strip's
trunk, which drove 62 leaf buffers from all over the top::

    cts: strip trunk of 2 buffers over 111 um from clk after 0 waiting buffers to 62 leaf drivers (11 tree buffers removed), strip registers 255.2 to 741.1 ps, top mean 550.7 ps

The trunk takes every fixed flop as a strip register, and the spare flops
are fixed as well. On a global route of top-route-6's tree the path stood at
-24.3 ps of hold, so an 18 ps margin needed 42 ps more delay on a path with
31.3 ps of setup slack, and the repair went round. With the spare flops left
out by name, a trial on part-route-3's views gave the strip of release 1.1
again::

    cts: strip trunk of 4 buffers over 355 um from clknet_clock_delay_6 after 4 waiting buffers to 23 leaf drivers (4 tree buffers removed), strip registers 544.7 to 571.0 ps, top mean 556.6 ps

On that trial's tree, hold repair at global routing with an 18 ps margin
found 1,797 endpoints, reached +12.2 ps after about 400 passes, and then
went round without end on the scan hop into ``u_input.port_data[54]``::

     1690 |       0 |     108 |            0 |    +0.1% |  12.238 |   0.000 | u_input.port_data[54]$_DFF_P_/SI

With the 12 ps margin of release 1.1 it found 255 endpoints, added 332
buffers in 164 s and ended at setup +6.2 ps at SS and hold +11.8 ps at FF.

The run
-------

===================================  ==================  ==================
Stage and figure                     release 1.1         top-route-7
===================================  ==================  ==================
spares: groups, cells, share         none                46, 698, 5.07%
clock tree: delay line buffers       9                   6 (2 dropped on the trial route)
clock tree: strip leaf drivers       20                  23
clock tree: hold buffers             1,906               1,773
global route: hold endpoints, added  220, 218            280, 284
global route: setup SS, hold FF      +5.8 ps, +12.0 ps   +6.1 ps, +12.0 ps
detailed route: wire, violations     not recorded        381,573 um, 0
routed, extracted: hold FF           not recorded        -4.4 ps
ECO stage: setup SS, hold FF         not recorded        +13.2 ps, -4.5 ps
hold stage: hold FF                  no such stage       -0.6 ps
final: setup SS, hold FF             +6.1 ps, +2.3 ps    +23.2 ps, -0.6 ps
===================================  ==================  ==================

The ECO stage's setup figure counts the 10 ps boundary margin into the
partitions, the final figure does not. The hold stage swapped 105 cells:
the counter snapshot's clock gate to SLVT (hold -4.5 to -0.7 ps), 7 launch
registers and 97 path cells to RVT, which took the endpoints below 12 ps
from 462 to 322 and the summed shortfall from 2,397 ps to 1,330 ps, but
left the worst endpoint at -0.6 ps::

    -0.6 u_input.port_data[95]$_DFF_P_/SI <- u_input.port_data[106]$_DFF_P_/QN
     0.1 u_input.deal_data[98]$_SDFF_PN0_/D <- u_input.port_data[98]$_DFF_P_/QN
     0.1 snapshot_data[117]$_DFF_P_/SI <- u_counters.failures[22]$_SDFF_PN0_/QN

The worst endpoints are in the input stage (the port registers and their
scan hops) and scan hops into the counter snapshot, which lies behind a
clock gate. Each read +12 ps or more at global routing and lost up to
16.4 ps to extraction. On a copy of the ECO database, swapping the buffers
of every gated branch as well took the endpoints below 12 ps to 265 but the
worst stayed at -0.7 ps, so that step was not kept.

Sign-off of the timing
----------------------

``signoff run signoff/hpcd.toml --only parasitics,slack,corners,clocks,electrical,sdc,constrained``
with its own output folder (top-timing-7), on the partition's views of
part-route-4::

    fail hold/func/FF: -0.000601 ns (at least 0), u_input.port_data[106]$_DFF_P_/QN to u_input.port_data[95]$_DFF_P_/SI; 1 of 6822 endpoints miss, by 0.000601 ns in all
    fail hold/shift/FF: -0.000601 ns (at least 0), u_input.port_data[106]$_DFF_P_/QN to u_input.port_data[95]$_DFF_P_/SI; 1 of 6826 endpoints miss, by 0.000601 ns in all
    port_skew/func/SS/clk 0.037906 ns (at most 0.04705), u_input.port_data[63]$_DFF_P_/CLK at 0.5448, mean 0.5069; 0 of 322 port registers over
    figures: period_ns=0.941 setup_slack_ns=0.023182 hold_slack_ns=-0.000601 timed_endpoints=14082

Setup at SS is +23.2 ps in both modes, and clocks, electrical, corners,
constrained and sdc pass. Hold at FF misses by 0.6 ps on one endpoint, and
the port skew at SS is 37.9 ps against 21.3 ps in release 1.1, with the
input stage's port registers latest. Both point at the input stage's clock,
which was not traced in this run. The whole sign-off run of the top was
not made.

The spare check fails on the top's final database: a buffer that repair
added on a long wire at the east edge (``wire8431`` at (520.29, 200.21))
lies more than 30 um from every spare, against the check's 25 um bar. The
partition passes with every logic cell within 16.41 um of each spare type.

Trial ECO
---------

``make eco-synth metal-eco LEVEL=hpcd ECO=trial-1`` on a copy of this
top's final database, with the change list of ``eco/trial-1/changes.tcl``::

    spares used (4):
    revision_high_0 TIEHIx1_ASAP7_75t_R drives revision bit 0 (u_registers.metal_revision_value\[0\])
    spare_43_buf_0 BUFx2_ASAP7_75t_R (308.826, 335.070) 5.0 um from the loads: A from _07395_, Y drives eco_ring_out_data_3
    spare_43_inv_0 INVx2_ASAP7_75t_R (308.880, 335.340) 6.0 um from the loads: A from _04334_, Y drives eco_ring_out_data_12_n
    spare_43_inv_1 INVx2_ASAP7_75t_R (308.664, 335.340) 6.0 um from the loads: A from eco_ring_out_data_12_n, Y drives eco_ring_out_data_12
    routing: 18409 nets held as special nets with 342529 shapes
    router violations: 0, 0 of them on a changed net
    routed in 77 s
    111743 instances, 18409 held nets and 2 special nets compared in 29 s
    no difference

The seven nets routed are the revision bit's net, group 43's tie net, and
the driver and new nets of the two data bits. ``signoff run
eco/trial-1/hpcd_trial.toml --only frozen,equiv,gatesim`` with its own
output folder (trial-eco-2)::

    PASS  equiv        6 of 6 items passed, 74 s
    PASS  frozen       3 of 3 items passed, 86 s
    PASS  gatesim      24 of 24 items passed, 220 s

``frozen`` found 0 changes to base layers, pins and outline, with
``nets_rerouted`` 7, ``cells_added`` 1 and ``cells_removed`` 1; the added
and removed cell were not identified, and the stage's own compare found
every instance with its master, place and orientation. ``equiv`` proved
213 outputs and 2,994 registers equal to the RTL with revision bit 0 set,
and ``gatesim`` ran every test on the synthesized and final netlists, the
ring test with ``+revision=1``. The trial's whole sign-off run was not
made.

Flat timing
-----------

``make flat-timing`` on the top's netlist and parasitics of top-timing-7
and the partition's of part-signoff-8 (flat-7)::

    mode   corner    setup WNS    setup TNS     hold WNS     hold TNS
    func   ss              6.5          0.0          6.2          0.0
    func   ff            239.8          0.0         -0.6         -0.6  negative
    shift  ss           4966.3          0.0         16.4          0.0
    shift  ff           4949.3          0.0         -0.6         -0.6  negative

The worst hold path is the same top scan hop in the input stage as through
the views. Flat timing first failed on 3,396 drivers without parasitics,
every one an open output of a spare cell or of a revision tie high, which
the signed-off netlists give a net of its own but no wire. The check now
leaves such a driver out where nothing else is on its net, and fails on
any other. On a copy of the joined FF parasitics with the first net's
section removed it failed as it should::

    flat timing: 3397 unannotated drivers, 3396 of them open spare and revision outputs, 0 partially unannotated
    Error: flat_timing.tcl, 126 flat timing: .../flat_bad_FF.spef leaves 1 drivers unannotated, such as {u_counters.acknowledge$_SDFFE_PN0P_/QN}, and 0 partially unannotated

Open
----

The top's hold at FF (-0.6 ps through the views and flat), its port skew
(37.9 ps at SS, within the 47.05 ps limit, 21.3 ps in release 1.1), and
the spare check's reach at the east edge are open and stand in
``signoff/pending``. The partition of part-route-4 is signed off.

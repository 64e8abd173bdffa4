top-route-8: the top's register tree balanced for hold, spares after repair
===========================================================================

The top was rebuilt from its global route against the partition of
part-route-4, with two changes: the ECO stage's clock trim now balances the
branches of the top's register tree for hold on the extracted wires, and
spare groups are added after the repair on the global route. Defaults
THREADS=8, ROUTE_THREADS=12, ECO_THREADS=10. The partition's stages were
up to date and were not run.

Cause of the top's hold at FF
-----------------------------

The worst hold paths of top-route-7 at FF were register-to-register hops
without logic, in the input stage and into the counter snapshot. Their
launch and capture registers sit a few microns apart but hang on different
branches of the top's register tree. The early clock arrival of every top
register at FF was read on the global route's estimate (5_1_grt) and on
the extracted layout (6_final) of top-route-7. Extraction put every
register earlier, by 0.3 to 31.7 ps (median 12.6 ps), and it moved two
branches that the estimate had balanced by different amounts:

===============================  ===========  ============  ===========  ============
Register                         Estimate ps  Extracted ps  Leaf buffer  Branch
===============================  ===========  ============  ===========  ============
u_input.port_data[98] (launch)   292.0        269.0         leaf_143     clkbuf_1_1_*
u_input.deal_data[98] (capture)  295.1        286.8         leaf_150     clkbuf_1_0_*
u_input.port_data[106] (launch)  291.0        268.4         leaf_141     clkbuf_1_1_*
u_input.port_data[95] (capture)  295.3        286.5         leaf_144     clkbuf_1_0_*
===============================  ===========  ============  ===========  ============

Along branch 1_1 each net's wire capacitance extracted at about half of the
estimate, while along branch 1_0 it matched within 10%::

    net                     estimate fF  extracted fF
    clknet_1_1_0_clk_regs     8.98         4.11        43 um of M4 alone
    clknet_2_2_0_clk_regs     6.89         3.78
    clknet_3_4_0_clk_regs     8.79         4.67
    clknet_3_2_0_clk_regs     8.46         7.57        in the hub, beside signal wires
    clknet_4_4_0_clk_regs     6.39         6.81

The global route estimates every wire with the platform's one capacitance
per layer (0.189 fF/um on M4), which suits a wire with neighbours. A clock
wire that runs alone has little coupling and extracts at about 0.095
fF/um. Hold repair at global routing had buffered these paths to its 12 ps
margin on the estimate, and the skew that extraction added took them to
-0.6 ps.

Fix
---

The top's clock trim in the ECO stage (``flow/hpcd/clock_trim.tcl``) now
ends with a branch balance on the extracted wires. The leaf and branch
buffers that clock either end of a path below the 12 ps hold target at FF,
leaves first, each take the threshold voltage that leaves the least summed
shortfall below the target, where setup at SS stays above 15 ps (the hold
stage's 5 ps floor plus the 10 ps boundary margin, which that session
applies only later), hold at FF gets no worse and no slew miss is added.
The partition trunks, the delay line and the strip trunk keep the trim
that aims them at the partitions. On top-route-7's routed database the
ECO and hold stages with this balance ended at hold +7.7 ps and setup
+40.6 ps (the flow's own analysis), against -0.6 ps and +13.2 ps.

Repair on the global route had put repeaters on the partition buses in the
east margin, where no logic stood at placement, so one repeater lay over
30 um from every spare. ``flow/hpcd/repair_spares.tcl`` now runs in the
top's global-route stage after repair: it adds groups at the logic cell
furthest from any group until every logic cell lies within the 20 um
reach, legalizes the new cells with every other cell held in place, clocks
the spare flops from the nearest leaf of the ungated register tree and
routes the new nets incrementally. The spare check reads the joined list
(``5_1_spares.rpt``).

The run
-------

====================================  =====================  ===========================
Stage and figure                      top-route-7            top-route-8
====================================  =====================  ===========================
global route: hold endpoints, added   280, 284               280, 284
global route: setup SS, hold FF       +6.1 ps, +12.0 ps      +6.1 ps, +12.0 ps
spares after repair                   none                   9 groups, 135 cells
detailed route: wire, violations      381,573 um, 0          381,877 um, 0
routed, extracted: setup SS, hold FF  not recorded, -4.4 ps  +26.5 ps, -3.2 ps
clock trim: trunk buffers, cost       not recorded           12, 139.1 to 52.5 ps
branch balance: buffers, hold FF      no such step           167 of 240, -3.3 to +7.1 ps
ECO stage: setup SS, hold FF          +13.2 ps, -4.5 ps      +42.5 ps, +7.7 ps
hold stage: cells swapped             105                    26
final: setup SS, hold FF              +23.2 ps, -0.6 ps      +42.5 ps, +8.3 ps
====================================  =====================  ===========================

The ECO stage's setup figure counts the 10 ps boundary margin into the
partitions. The branch balance took the summed shortfall below 12 ps from
2,249 ps to 115 ps. Of its 167 swaps, 103 took a buffer to SLVT and 64 to
RVT. Setup at SS rose as well, from +13.2 ps to +42.5 ps at the ECO stage;
the setup paths were not traced.
The hold stage then swapped the counter snapshot's clock gate to SLVT, three
registers and 22 path cells, 13 of them input buffers of the ring ports
(next section).

Hold at the ring inputs
-----------------------

The first build of this run (hold stage without the ring margin below) was
taken through ``make flat-timing``. Flat timing in shift mode at FF held by
2.6 ps only, on a ring input::

    func   ff            239.8          0.0          8.3          0.0
    shift  ff           4947.9          0.0          2.6          0.0

    2.6  ring_in_data[1] (input port clocked by ring_clk) -> register_address[1]$_DFF_P_/D
    4.0  ring_in_data[2] -> register_address[2]$_DFF_P_/D
    5.9  ring_in_data[10] -> ring_out_data[10]$_SDFF_PN0_/D

The ring inputs' budgets count from the ring register nearest the mean
clock arrival (``at_mean_arrival`` of the sign-off command's SDC helper).
Flat timing in shift mode at FF took ``register_address[7]``, clocked at
95.6 ps, while the flow's sessions, which load both corners, took
``u_registers.snapshot[101]``, and there the same path held by 12.3 ps, so
the hold stage never saw it. The top's margins (``flow/hpcd/boundary_margin.tcl``,
read by the ECO and hold stages) now give the 34 registers that the ring
inputs reach 10 ps more hold uncertainty, which took the path to 2.4 ps in
those sessions::

    boundary margin: worst hold slack from the ring inputs 12.4 ps, 2.4 ps with the margin, at 34 registers

The hold stage then swapped 13 of the ring inputs' buffers to RVT. Read
without the margin, ``ring_in_data[1]`` into ``register_address[1]`` went
from 12.3 ps to 15.4 ps.

The nine groups after repair stand at the east margin (y = 172.7, 199.1,
220.5 and 316.9 um), in the margin north of P0 and P1 and in the hub. The
spare check passes on the final database: 55 groups and 825 spares with
the eight revision tie high cells beside them, 17,141 logic cells, every
logic cell within 20.51 um of a spare of each type (at
``clkbuf_5_25_0_clk_regs``), against the 25 um bar.

Sign-off
--------

``signoff run signoff/hpcd.toml -j 6`` (top-signoff-8), the whole run, on
the partition's views and report of part-route-4 and part-signoff-8::

    SIGNOFF FAIL hpcd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
            fail cell_area_um2: 2707.9, recorded as 2600.4 (within 52)
            fail setup_slack_ns: 0.042464, recorded as 0.005294 (within 0.0188)

Every check of the design passed. ``record`` failed because
``runs/signoff.csv`` still held the top's figures of release 1.0, from
which setup and cell area have moved. They were renewed by ``signoff run
signoff/hpcd.toml --record --only size,placement,slack,routing`` with its
own output folder (record-8), which wrote eight figures. The whole run was
not repeated after that. From the whole run:

=====================================  ====================  =====================
Figure                                 release 1.1           top-signoff-8
=====================================  ====================  =====================
setup at SS, func (views)              +6.1 ps               +42.5 ps
hold at FF, func and shift (views)     +2.3 ps               +8.3 ps
port skew at SS, clk                   21.3 ps               27.0 ps
slew, worst of 320 ps                  315.3 ps              286.5 ps
drop, VDD and VSS (signoff ir)         0.956%, 0.819%        0.961%, 0.824%
mutants, all and control               27 of 30, 14 of 20    27 of 30, 15 of 20
coverage, lines and branches           99.7%, 97.7%          99.7%, 97.7%
power at the workload (estimate)       305.9 mW              308.1 mW
DRC, LVS, routing                      pass                  pass, 258 rules; 0 violations, shorts, opens
=====================================  ====================  =====================

The hold figure through the views is the return mux's scan hop
``u_return.low_data[69]`` into ``low_data[64]`` in both modes. The worst
setup path is ``u_output.fetched_bank`` into ``out_data[30]``. Port skew
at SS is 27.0 ps against 37.9 ps in top-route-7. The input stage's port
registers were the latest there (``u_input.port_data[63]`` at 544.8 ps
against a mean of 506.9 ps) and are the earliest now (``port_data[76]`` at
480.9 ps against 507.9 ps), after the branch balance swapped buffers of
their branches. That was read from the two reports and not traced further. The project's
checks beside it passed: SLVT 0.9% of the top's standard cells (13.4% in
the partition), the spare check, scan shift through the four chains of
8,001 to 8,005 flops with 512 bits each, and the four-state simulation on
the RTL and the final netlist.

Flat timing
-----------

``make flat-timing`` on the top's netlist and parasitics of the whole
sign-off run below and the partition's of part-signoff-8 (flat-8)::

    mode   corner    setup WNS    setup TNS     hold WNS     hold TNS
    func   ss              6.5          0.0         10.7          0.0
    func   ff            239.8          0.0          8.3          0.0
    shift  ss           4960.6          0.0         10.7          0.0
    shift  ff           4947.9          0.0          5.6          0.0

Hold at FF is +8.3 ps in func mode, on a scan hop in the return mux
(``u_return.low_data[69]`` into ``low_data[64]``), and +5.6 ps in shift
mode on ``ring_in_data[1]`` into ``register_address[1]``. Setup at SS,
+6.5 ps, is the partition's own worst path, as in flat-7.

Views and drop
--------------

``make check-views`` on flat-8's joined parasitics, ten worst paths per
list, view against flat timing at the ports (positive is optimistic, bar
10 ps)::

    hpcd in setup: 149 paths, pass        most optimistic +3.2 at ring_in_data[3]
    hpcd out hold: 210 paths, pass        most optimistic +2.2 at ring_out_data[1]
    hpcd_part in setup: 540 paths, pass   most optimistic +7.8 at u_part1/cfg_max_passes[0]
    hpcd_part out hold: 692 paths, pass   most optimistic +5.2 at u_part1/ul_data[97]

On release 1.1's databases with its views the same lists read +37.2,
+21.4, +82.4 and +76.6 ps. ``make check-ir-top`` gives 0.779% on VDD and
0.834% on VSS, and the summed drop of ``make check-ir`` is 1.423% and
1.475% against the 3% limit.

Trial ECO
---------

``make eco-synth metal-eco LEVEL=hpcd ECO=trial-1`` on a copy of this
top's final database took the same four spares as on top-route-7 (the
tie high cell of revision bit 0 and three cells of group 43) and routed the same seven nets, with 18,418 nets held, 0
router violations and no wire difference against the final database.

``signoff run eco/trial-1/hpcd_trial.toml -j 4`` with its own output
folder (trial-eco-3), the whole run of the copy::

    SIGNOFF FAIL hpcd-trial-1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
            error run: runs/signoff.csv has no row for hpcd-trial-1: run once with --record, and commit it

``frozen`` found 0 changes to base layers, pins and outline against this
top's final database, with ``nets_rerouted`` 7, ``cells_added`` 1 and
``cells_removed`` 1. ``equiv`` proved 213 outputs and 2,994 registers
equal to the RTL with revision bit 0 set, ``gatesim`` passed the ring test
with ``+revision=1`` on the synthesized and final netlists, and slack,
DRC, LVS, routing and the drop passed with the figures of top-signoff-8
(setup +42.5 ps, hold +8.3 ps). ``record`` had no figures of the trial to
compare with. They were written by ``signoff run
eco/trial-1/hpcd_trial.toml --record`` with ``--only
bench,size,placement,slack,routing,power,exceptions`` (trial-record-3)
and ``--only constrained`` (trial-record-3b), each with its own output
folder, and the whole run of the trial was not repeated after that.

The top's ECO, hold and final stages were run once more after a comment in
``flow/hpcd/clock_trim.tcl`` changed, and gave the same final netlist, DEF
and swap lists byte for byte.


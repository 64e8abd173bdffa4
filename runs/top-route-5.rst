top-route-5: the top rebuilt on the new grid
============================================

The top was rebuilt from its grid stage on the grid of trial G5
(``runs/top-grid-1.rst``), with the partition, the RTL, the constraints and
every other flow script as in release 1.0, at the recorded thread counts::

    make top-pdn top-bumps
    make top-grt
    make top-final top-check views
    signoff run signoff/hpcd.toml -j 6                 (top-signoff-6)
    make check-slvt scan-shift four-state check-ir-top check-ir flat-timing

``make top-pdn`` first found the partition's placement stamps out of date
and ran its placement, ECO, final and view stages again. Their netlist, LEF,
Liberty views and final timing report came out byte for byte those of
release 1.0, and the partition's sign-off was run again for a report of a
later date than its database (part-signoff-6, SIGNOFF PASS, 29 checks,
setup +6.1 ps at SS, hold +8.4 ps at FF, drop 0.642%).

Placement and the tree did not move. The instance positions after global
placement, after legalization and after the tree are the same as release
1.0's, and so are the placement and tree timing reports. The grid reaches
the top's flow only from global routing on, through the M7 over the
partitions:

===========================  ==========================  ==========================
Figure                       release 1.0                 top-route-5
===========================  ==========================  ==========================
M7 resource, global route    638,258                     647,716
M7 demand (use)              7,555 (1.18%)               8,625 (1.33%)
Overflow                     0                           0
Global route, after repair   SS +3.4 ps, FF hold +11.1   SS +5.8 ps, FF hold +12.0
Detailed route               30.7 min, 0 violations      29.3 min, 0 violations
Routed, extracted            SS -9.9 ps, FF hold +0.9    SS -23.3 ps, FF hold +2.2
Clock trim                   11 swaps, 63.8 to 28.3 ps   9 swaps, 64.7 to 28.5 ps
Into the partitions          34.2 ps, -5.8 with margin   47.9 ps, +7.9 with margin
After the ECO                SS +5.3 ps, FF hold +0.7    SS +6.1 ps, FF hold +2.2
===========================  ==========================  ==========================

Global routing saw 1.5% more M7 resource than in release 1.0 although the
grid adds the centre pair over each partition. Why its count of the blocked
M7 rose was not looked into. The router used 1,070 more units of M7 than in
release 1.0, still 1.33% of the layer.

Drop
----

Both analyses now pass with wide margin, and VDD and VSS read nearly the
same:

============================  ======================  ======================
Figure                        release 1.0             top-route-5
============================  ======================  ======================
``signoff run`` ir, VDD       3.449% (24.1 mV, P1)    0.956% (6.69 mV, P3)
``signoff run`` ir, VSS       3.431% (24.0 mV, P2)    0.819% (5.73 mV, P0)
``check-ir-top``, VDD         2.236%                  0.774%
``check-ir-top``, VSS         1.164%                  0.829%
``check-ir``, summed          2.872% / 1.806%         1.410% / 1.471%
Bumps, VDD / VSS              94 / 76                 80 / 73
============================  ======================  ======================

The partitions' nodes read 5.2 mV on VDD and 5.7 mV on VSS, P3 6.7 mV on
VDD, since its pins stand 4.32 um off the M8 pitch of the other three.
About 82 of the 93 mA that leave each centre line now run less than 1 um
of M6 (``ir/top-route-5-signoff-VDD.txt``). The worst ``check-ir-top``
point on VDD is the L's inner corner (275.2, 183.9), and on VSS a P0 pin
at its south-east corner. The drawings on the same 0 to 25 mV scale as
``top-grid-1``:

.. image:: ir/top-route-5-signoff-VDD.png
   :width: 49%
.. image:: ir/top-route-5-signoff-VSS.png
   :width: 49%
.. image:: ir/top-route-5-ir-top-VDD.png
   :width: 49%
.. image:: ir/top-route-5-ir-top-VSS.png
   :width: 49%

Sign-off and checks
-------------------

top-signoff-6, the whole ``signoff run`` of this layout at ``-j 6``, took
88.6 minutes::

    SIGNOFF FAIL hpcd (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Every check but ``electrical`` passed, the drop and the kit's DRC deck (361
of 1,802 windows) among them, with setup +6.1 ps at SS and hold +2.3 ps at
FF through the partition's views, port skew 21.3 ps, mutants 27 of 30 and
14 of 20, and 305.9 mW at the workload (an estimate). ``electrical``
found two pins over the library's 320 ps at SS::

    fail slew/func/SS: 2 pins over; worst _13188_/B 0.3734 ns (at most 0.32), _13179_/B 0.3401 ns (at most 0.32)

Each sits at the end of a 165 um net from a BUFx2 repair buffer in the
east edge strip (``place5702``, ``place5692``). Both nets run the same
layers and length as in release 1.0 (about 122 um of M5), but extraction
gives them 39.5 and 36.2 fF against 29.0 and 25.7 fF there. Why the
capacitance rose was not found. The ECO stage had tried each driver at the
lower threshold voltage (347 and 315 ps) and kept neither, since it kept a
swap only when the count of pins over its 200 ps repair limit fell.

Flat timing also missed setup by 0.7 ps at SS, on the path that release 1.0
passed by 0.3 ps (``ld_data[118]`` into P3's ``row_data[118]``). The ECO
session's 40 ps margin into the partitions left that path at +7.9 ps, and
flat timing read it 48.6 ps worse than the partition's view. The other
checks passed: SLVT 13.6% and 0.4%, every scan chain shifts 512 bits, the
four-state run finds every control output known after reset, and flat
hold is +2.3 ps at FF in both modes.

ECO fix
-------

Two changes to the ECO stage answer both misses:

* ``flow/eco.tcl`` keeps a driver's swap to a lower threshold voltage when
  its net's worst slew falls, and then makes a buffer or inverter that is
  still over the limit stronger in place: the next cell of its family that
  keeps the origin, fits the free row beside it and has the old wire ends
  on its pins, so that no wire changes.
* ``flow/hpcd/boundary_margin.tcl`` raises the setup margin into the
  partitions from 40 to 50 ps, after the 48.6 ps that flat timing found.

Global and detailed routing of this layout do not depend on either, so the
new ECO stage was run by hand on a copy of top-route-5's routed database
(``build/slewfix``)::

    boundary margin: worst slack into the partitions 47.9 ps, -2.1 ps with the margin
    eco: 17 drivers of nets over the slew limit swapped to a lower threshold voltage
    eco: place5702 from BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL in place, 346.5 to 301.0 ps
    eco: 1 drivers of nets over the slew limit made stronger in place
    swapped ss: setup 6.1 ps, tns 0.0 ps, hold 19.1 ps
    swapped ff: setup 251.4 ps, tns 0.0 ps, hold 2.2 ps
    eco_apply: 40 cells swapped to another threshold voltage

``signoff run --only electrical,routing,placement,slack,parasitics,clocks``
on that layout passed every one of those checks (setup +6.1 ps at SS, hold
+2.3 ps at FF through the views, port skew 21.3 ps, no router violation,
short or open). Flat timing on its parasitics (``make flat-timing``, ``FLAT_TOP`` set to
that run) passed: func SS setup +6.1 ps and hold +19.1 ps, FF hold +2.3 ps
in both modes, against -0.7 ps setup before the fix and +0.3 ps in release
1.0. The worst hold at FF is a scan hop between two of the top's registers
(``slot_format_error`` to ``u_input.beat[2]``'s scan input), +2.3 ps
against +5.0 ps in release 1.0, and was not repaired. The drc, lvs,
equivalence, gate-level and drop checks were not run on that layout. The
fixed stage goes into the next whole ``make signoff``.

An ECO that re-routed a stronger buffer was tried first on the same copy:
the incremental global route took 8 s, but ``detailed_route`` on the routed
top was at 60% of its first pass after 15 minutes at 4 threads with 46
markers, and was stopped.

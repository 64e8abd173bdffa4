top-route-3: trial-route check of the clock line, and the top's sign-off
========================================================================

The top was built again from placement with the three fixes that
top-signoff-2 called for (``runs/top-route-2.rst``): the re-stitch removes
the buffers that placement's repair had put on the first stitch (95 of
them), repair at global route aims at 200 ps of slew, and the tree checks
its delay line on a trial global route::

    cts: on the trial route the top registers are at 670.7 ps and the partition pins up to 267.6 ps, 28.9 ps a line buffer; 2 buffers dropped

The line therefore holds 8 BUFx4. The tree stage reads -963.1 ps on one
endpoint, the scan path from P3's ``scan_out[0]`` to the first of the top's
flops in the strip, which had lost its placement buffers with the first
stitch. Repair at global route buffers it (+4.6 ps, hold +11.8 ps at FF).
Detailed routing took 29.8 minutes at 12 threads (13.5 GB) with no router
violations, and the swap stage made 9 swaps.

Sign-off
--------

``signoff run signoff/hpcd.toml -j 8 --record`` ran every check except
``drc``, ``mutants`` and ``coverage`` (top-signoff-3). ``drc`` ran in a run
of its own, and ``mutants`` and ``coverage`` read only the RTL and bench,
which did not change from top-signoff-2, where they passed (control mutants
14 of 20, lines 99.7%).

==================  =====================  =====================================================
Check               top-signoff-2          top-signoff-3
==================  =====================  =====================================================
slack               met in every mode      met in every mode: setup +5.9 ps at SS, hold +1.8 ps
                                           at FF
clocks              met                    met, port-register skew 26.8 ps against 47 ps
structure           1 undriven pin         met
electrical          7 pins over 320 ps     1 pin over, 343 ps at ``_13179_/B``
equiv, rtl          met                    met
ir                  partitions left out    3.45% VDD, 3.43% VSS at the partitions' supply nodes
gatesim, lvs,       met                    met
routing, crossings
drc                 met, 361 windows       in a run of its own (see below)
==================  =====================  =====================================================

``equiv``, ``rtl``, ``slack`` and ``clocks`` fail only because the pending
rows of top-signoff-1 had nothing left under them; those rows are removed.
The verdict line was::

    SIGNOFF FAIL hpcd (not signed off): 19 passed; failed: equiv, rtl, slack, clocks; open: ir, electrical, levels; not applicable: record; not run: coverage, mutants, frozen, antenna, drc, rebuilt, faults

The drop analysis feeds each partition's 96 mA through one node at the
middle of each of its M6 pin straps, so the partition nodes read 24 mV.
``make check-ir-top`` spreads the same power along the pins::

    VDD    2.259%  15.81 mV  u_output.u_bank0_high.u_macro (285.70, 301.97)   3.19 mV   0.869%   6.08 mV  2.25%  over
    VSS    1.201%   8.41 mV  u_output.u_bank0_high.u_macro (285.70, 301.58)   2.97 mV   1.047%   7.33 mV  2.25%

and ``make check-ir`` adds the partition's 0.64% for 2.90% and 1.84%,
inside 3%. The worst top point is an output buffer macro, whose 6 mW is fed
through its pin centres in the same way.

Clock balance
-------------

Flat timing on the sign-off netlists and parasitics gives the mean clock of
each group of registers::

    flat timing func ss: mean clk register clock arrival in ps, top 567.6, u_part0 528.2, u_part1 521.2, u_part2 539.1, u_part3 491.8
    flat timing func ff: mean clk register clock arrival in ps, top 340.9, u_part0 323.1, u_part1 307.3, u_part2 326.5, u_part3 302.3

=======================  =============  =============
Flat timing (func)       top-route-2    top-route-3
=======================  =============  =============
Setup at SS              -17.3 ps       -14.2 ps
Hold at SS               -72.0 ps       -4.1 ps
Hold at FF               -57.3 ps       -19.3 ps
Top minus partitions SS  88 to 141 ps   28 to 76 ps
Top minus partitions FF  45 to 78 ps    14 to 39 ps
=======================  =============  =============

The trial route still gives the trunks' pins about 40 ps later than
extraction, and the partitions were equalized on the placement estimate,
so P3, on the longest trunk, is the earliest. Sign-off, which times each
partition by its model, meets hold, because the model keeps one
clock-to-output arc a pin, from the slowest path behind it. A model with
each output's fastest arc as well, or the line and the partitions' waits
set from extraction, would close the rest.

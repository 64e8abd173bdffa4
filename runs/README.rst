Runs
====

Every run that decided something has a record here. Slack is at SS (0.63 V,
100 C) with 5% OCV, 10% on the typical-only SRAMs, 28 ps setup uncertainty and
ideal clocks before the clock tree, from ``report_placement_timing`` in
``flow/common.tcl``. Hold is at FF. No run has reached global routing yet, so
overflow and DRC counts are not available.

=======================  =========  =================  ======  ===========  =====  ========  ========  ======================
Run                      Level      Stage reached      WNS ps  TNS ns       Hold   Overflow  DRC       Cell area, utilization
=======================  =========  =================  ======  ===========  =====  ========  ========  ======================
part-place-1             hpcd_part  placement          -610.7  -1,349.8     +4.0   not run   not run   15,010 um2, 55%
part-place-2             hpcd_part  placement          -255.7  -111.1       +4.1   not run   not run   13,856 um2, 51%
part-place-3             hpcd_part  placement          -539.4  -742.3       +4.0   not run   not run   11,891 um2, 52%
=======================  =========  =================  ======  ===========  =====  ========  ========  ======================

Runs 1 and 2 used DECODERS = 4 and timing-driven global placement. Run 3 is
the placement that CI makes, with DECODERS = 2 and without the timing-driven
reweighting. No run has had timing repair. The records are
``part-place-1.rst`` to ``part-place-3.rst``, and ``hpcd_part_place.png`` is
the layout of part-place-2.

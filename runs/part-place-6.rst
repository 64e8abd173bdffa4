part-place-6: the partition with scan flops and chains
======================================================

The flow of commit 2b2a511 swaps every flop for SDFH before the floorplan,
so the core is sized with the scan flops, and stitches four chains by
location after global placement. The floorplan grew by 4.5% in area::

    floorplan: cells 8421 um2, macros 3745 um2, core 155.520 x 150.660 um, utilization 51.9%
    scan swap: 7257 flops swapped, 0 left out
    scan stitch: 7257 flops on 4 chains, 0 lockup latches

The chains hold 1,814, 1,814, 1,814 and 1,815 flops, with 3,581 to 4,295 um of
wire from pin to pin. Global placement took 19 minutes at 8 threads and ended
at +1.4 ps; setup repair took 17 s. The floorplan check passed every section::

    utilization        PASS  cells 8394 um2, macros 3745 um2, core 23431 um2, utilization 51.8%
    placement_report   PASS  setup 14.1, tns 0.0, hold 1.2, area 12140 um^2 52% utilization

The worst path starts at the lower anchor macro of pair Y and ends in the
engine's retired count, which the slot end gates.

=====================  ==============  ==============
Figure                 part-place-5    part-place-6
=====================  ==============  ==============
Scan flops             none            7,257
WNS at SS              +25.7 ps        +14.1 ps
TNS at SS              0               0
Hold at FF             +1.0 ps         +1.2 ps
Cell area              11,569 um2      12,140 um2
=====================  ==============  ==============

This meets the placement target of about -47 ps with ideal clocks, scan
flops, clock gates, OCV and uncertainty in. The shift paths are timed in the
flow with the shift budget on ``scan_en`` (constraints/hpcd_part.sdc, flow
mode); sign-off times them in the shift mode.

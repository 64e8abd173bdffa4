top-place-1: the top placed with four partition views
=====================================================

The top of commit 2b2a511 was floorplanned as the L of the plan (522.7 by
338.0 um, inner corner at 187.5, 171.2 um, the equalizer tile 17.7% of the
bounding box) around four ``hpcd_part`` abstracts from part-place-6, with the
partitions' timing views from that placement and an estimated tree. Its own
2,980 flops were swapped for scan flops, with 14 synchronizer stages left
plain, and stitched into four chains, each through the matching chain of P0
to P3 in turn, with one lockup latch where chain 0 leaves the ``ring_clk``
flops. The floorplan check passed every section::

    utilization        PASS  cells 2254 um2, macros 101897 um2, core 143561 um2, utilization 72.5%
    keep_outs          PASS  22618 cells clear of 8 macro keep-outs, equalizer tile clear, widest channel 11.880 um
    pin_sides          PASS  130 on the inner edge, 195 on the west edge, 38 on the north edge
    macro_placement    PASS  P0 to P2 in the south arm, P3 above P2, output buffer in the hub, 195 framer pins driven from the strip
    placement_report   PASS  setup -60.9, tns -60.9, hold -5.6, area 104151 um^2 60% utilization

The one violation ran from the last flop of P3's chain 0 to ``scan_out[0]``
against the 470 ps functional output budget::

    329.9  329.9 v u_part3/scan_out[0] (hpcd_part)
    ...
    503.9 v scan_out[0] (out)
          -60.9   slack (VIOLATED)

That path carries only shift data, and sign-off times it in the shift mode
against 2.5 ns. The flow mode of constraints/hpcd.sdc now gives ``scan_in``
and ``scan_out`` the shift budget, as it already did ``scan_en``. The rerun
placed the top at +82.4 ps with no setup violation. Hold at FF reads -5.6 ps
with ideal clocks, and the tree stage repairs it.

==============  ==============  ==============
Figure          First run       Rerun
==============  ==============  ==============
WNS at SS       -60.9 ps        +82.4 ps
TNS at SS       -60.9 ps        0
Hold at FF      -5.6 ps         -5.6 ps
Area            104,151 um2     104,150 um2
==============  ==============  ==============

Stage times at 8 threads on a shared machine: floorplan 1.1 min, grid 4.2 min,
timing-driven global placement 8.3 min, placement 3.4 min. The partition
views rest on placement with an estimated tree and on typical-only SRAM
views, so these figures are estimates until the views come from the routed
partition.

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

top-cts-1: the top's clock tree, and a global route that did not converge
=========================================================================

The placed top of top-place-1 took its tree in 3.5 minutes at 8 threads,
with the same script as the partition: the eight output-buffer macro clock
pins hung on the register tree, the SDC read again after the tree, setup
repair of 33 endpoints and hold repair of 1,045 endpoints with 2,247 hold
buffers, most of them on the shift paths between chain flops::

    ss: setup 12.0 ps, tns 0.0 ps, hold 15.2 ps
    ff: setup 297.2 ps, tns 0.0 ps, hold 9.9 ps

The partitions enter as their timing views from placement with an estimated
tree, so the balance between the top's tree and the partitions' insertion
delay is an estimate until the views come from the routed partition.

Global routing on M2 to M7 with the 0.25 derating did not converge. After 50
extra iterations and 27 more of a second round (about 40 minutes) the run
was stopped. A separate run with five iterations and congestion allowed
gave::

    M2             1343516        203188           15.12%             5 /  1 / 14826
    M3             1652684        226146           13.68%             0 /  7 / 46366
    M4             1262281        165823           13.14%             5 /  1 / 1363
    M7              819925          2640            0.32%             0 /  2 /  5
    Total          7136351        683214            9.57%            13 / 14 / 65065

The overflow lies in gcells of zero capacity inside the partition outlines,
where the partitions' abstracts block M1 to M6, one or two nets to a gcell,
while M7 over them carries 0.3% of its tracks. The report names 1,832 nets.
The ones with the most overflowing gcells are the D inputs of the
``out_data`` registers, which the floorplan fixes in the output strip, each
driven by a repair buffer on its way from the output buffer in the hub
(``place5120`` to ``out_data[57]``, about 200 gcells each), and a tie cell
whose three loads lie far from it (375 gcells). So the 195 framer nets cross
P0 on its blocked layers instead of running west in a margin or channel
beside it. The next step is a routing corridor for them from the hub to the
strip, checked against its tracks like the channels, and tie cells placed
next to their loads. The top has no detailed routing yet.

=====================  ==============  ==============
Figure                 top-place-1     top-cts-1
=====================  ==============  ==============
WNS at SS              +82.4 ps        +12.0 ps
TNS at SS              0               0
Hold at FF             -5.6 ps         +9.9 ps
Global route overflow  not run         65,065, not converged
=====================  ==============  ==============

part-place-4: boundary registers, gated decoder stages and setup repair
=======================================================================

Part-place-3 showed two causes. Every endpoint of the partition was reached
from the ``rst_n`` port with its 376 ps input budget, and the remaining
violations ran from an anchor read through the veto logic into ``advance``,
which enabled about 2,800 decoder registers. The RTL of commit f587bff
registers ``rst_n``, ``ld_valid`` and ``ld_sof`` at the partition boundary
(the top sends them one stage earlier, so no partition cycle moves) and clocks
the decoder stages through a clock gate opened by ``advance`` instead of
enabling each register. The flow gained setup repair after legalization
(``repair_timing -setup -setup_margin 10``, 14 s), and global placement was
timing driven (19 minutes at 8 threads).

The worst path after repair starts at the anchor macro and ends in the issue
pipeline::

    239.8  239.8 v u_planes.u_plane_x_lower.u_macro/rd_out[48] (fakeram_256x64)
    ...
    875.9 v u_engine.pipe_group[4][3]$_SDFFCE_PN0P_/D (DFFHQNx1_ASAP7_75t_L)
           29.6   slack (MET)

The first attempt failed the floorplan check (``the halves of pair x are not
stacked together``). The smaller netlist gave a smaller core, and snapping
each half of a pair to the 2.16 um grid on its own opened a 5.52 um gap
between them, against 4.32 um of halos. The upper half is now placed one grid
step clear of the halos above the snapped lower half, and the run was
repeated. Its figures were the same to 0.1 ps::

    macro_placement    PASS  pair x on the west edge, pair y on the east edge, each stacked, banks along the south edge
    placement_report   PASS  setup 29.6, tns 0.0, hold -2.1, area 11515 um^2 52% utilization

=====================  ==============  ==============
Figure                 part-place-3    part-place-4
=====================  ==============  ==============
Cells at synthesis     66,673          64,761
WNS at SS              -539.4 ps       +29.6 ps
TNS at SS              -742 ns         0
Hold at FF             +4.0 ps         -2.1 ps
Utilization            52.5%           51.6%
=====================  ==============  ==============

Clocks are ideal here and the netlist has no scan flops yet. A first clock
tree on this netlist's predecessor showed the single decoder gate missing its
enable setup by about 100 ps, because its clock sat above a 2,240-flop
subtree. That led to one gate for each decoder stage (commit 0123b1c), which
part-place-5 measures.

part-place-1: first placement of the partition
==============================================

The first full-size partition netlist (89,188 cells with DECODERS = 4) was
placed at 55% utilization with timing-driven global placement, port buffering,
``repair_design`` and legalization. Global placement took 34 of the stage's 36
minutes.

The worst path started at the ``rst_n`` port with the full 376 ps input
budget of the partition SDC and crossed eight levels of buffers to the
synchronous reset of the status register::

    376.4  376.4 ^ input external delay
     79.6  456.0 ^ rst_n (in)
    ...
     41.5 1465.4 ^ _150946_/Y (AND2x2_ASAP7_75t_R)
                -568.7   slack (VIOLATED)

The decoders' middle stages, the plane store's anchor-valid lookup and the
``advance`` net, which enables every decoder stage, made up most of the
remaining violations. Before the next run the plane store's anchor-valid
lookup was split across the access cycle and the next, and the decoder's GF
tables were rebuilt as one-hot row and column lookups with the powers formed
ahead of the first stage. The ``rst_n`` input budget was not changed.

=========  =========  =============
Figure     Before     After (run 2)
=========  =========  =============
WNS        -610.7 ps  -255.7 ps
TNS        -1,350 ns  -111 ns
Hold       +4.0 ps    +4.1 ps
=========  =========  =============

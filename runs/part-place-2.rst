part-place-2: partition after the first timing fixes
====================================================

The same flow on the restructured RTL placed the partition at 51%
utilization. The floorplan check passed every section::

    utilization        PASS  cells 10111 um2, macros 3745 um2, core 27053 um2, utilization 51.2%
    macro_placement    PASS  pair x on the west edge, pair y on the east edge, each stacked, banks along the south edge
    placement_report   PASS  setup -255.7, tns -111131.4, hold 4.1, area 13856 um^2 51% utilization

The worst path now runs from the ``ld_valid`` port, again with a 376 ps input
budget, through the engine's start logic into the pending vector::

    376.4  376.4 ^ input external delay
      2.0  378.4 ^ ld_valid (in)
    ...
      0.0 1160.7 v pending[138]$_SDFFE_PN0P_/D (DFFHQNx1_ASAP7_75t_L)

The partition's inputs are driven by flip-flops in the top's channel stages,
so registering ``ld_valid``, ``ld_sof`` and ``rst_n`` at the partition
boundary, and deriving the input budget from the channel's clock-to-output
and wire delay instead of 40% of the period, are the next fixes. The
``advance`` enable of the decoder pipeline, with about 2,800 loads, is to be
replaced by clock gates. None of these has been run yet.

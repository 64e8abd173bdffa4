part-place-3: the partition as CI places it
===========================================

With DECODERS = 2 the partition synthesized to 66,673 cells, against 89,188
with four decoders. CI places it without timing-driven global placement,
because the reweighting took 34 of the 36 minutes of part-place-1, and the
stage took 3.1 minutes this way. Legalization and electrical repair then took
2.3 minutes, and the floorplan check passed::

    utilization        PASS  cells 8145 um2, macros 3745 um2, core 22664 um2, utilization 52.5%
    keep_outs          PASS  70125 cells clear of 8 macro keep-outs
    placement_report   PASS  setup -539.4, tns -742309.7, hold 4.0, area 11891 um^2 52% utilization

Run directly on the globally placed database, the same check failed
``keep_outs`` (``_062912_ lies within the keep-out of
u_banks.banks\[1\].u_bank.u_macro``), because global placement leaves cells
where the rows are not yet legal, so CI now checks after legalization.

The slack is worse than in part-place-2 because the placement is not timing
driven, and it is not a measure of the RTL. Timing closure is judged on the
timing-driven flow (``make part-place``), which has not been run with two
decoders yet.

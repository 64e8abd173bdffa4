top-route-6: the top with spares, the metal revision and the new views
========================================================================

The top was rebuilt from synthesis on the RTL with the metal revision
register, against the partition of part-route-3 and its views, which the
generator now writes with checks that follow the slews. The global route's
hold margin at the top is 18 ps. Defaults THREADS=8. The run was stopped in
the hold repair of the global route stage, so it records placement, the
clock tree and the start of hold repair only.

Placement
---------

The first placement stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  place4540
    [INFO DPL-0035]  place4539
    [ERROR DPL-0036] Detailed placement failed.

Repair had put two buffers of nets from the hub's north to cells at
y = 174 um into the notch at (268, 289) um. The nearest free site of the
east arm was 28 um away (x = 296 um), beyond the 27 um that legalization
moves a cell by default. With a limit of 60 um at the top both landed at
x = 296.35 um, and placement passed::

    spares: 40 groups on the 30.0 um lattice, 5 more to bring every logic cell within 20.0 um
    spares: 45 groups, 683 cells, 4.96% of 13779 logic cells; 8 revision bits with a tie high beside them
    revision bit 0: u_registers.u_metal_revision.bit_tie\[0\].u_tie at 310.500 282.420, revision_high_0 at 310.338 282.420

Every revision tie low has its tie high in the abutting site of the same
row.

Figures
-------

===================================  ==================  ==================
Stage and figure                     release 1.1         top-route-6
===================================  ==================  ==================
placement: setup SS, hold FF         +55.7 ps, -5.2 ps   +56.1 ps, -21.3 ps
placement: cell area                 103,986 um2         103,987 um2
clock tree: setup SS, hold FF        -986.3 ps, +10.4    -945.7 ps, +4.4
global route, before repair: hold    +0.8 ps             -33.9 ps
hold endpoints below the margin      220 (12 ps)         1,943 (18 ps)
===================================  ==================  ==================

The setup figures after the tree and before repair at global routing come
from the partitions' boundary paths before ``repair_design``, as in every
earlier top run. Hold at FF before repair fell from +0.8 ps to -33.9 ps,
because the partition's fast view now gives each output its early
clock-to-output arrival where the old view gave the late one, so the top
sees the real hold into its return chain.

Hold repair
-----------

Hold repair at global routing started at 30.3 ps below its 18 ps target on
``ld_sof[3]/SI`` with 1,623 ps summed over the endpoints. After 250 passes
it had inserted 253 buffers and stood at 20.0 ps below the target on
``u_output.u_bank0_high.write_data[62]/D``, with 51.5 ps summed, and that
endpoint did not move for more than 30 passes::

    240 |       0 |     238 |            0 |    +0.0% | -20.015 | -51.486 | u_output.u_bank0_high.write_data[62]$_DFF_P_/D

After 1,940 passes it still stood at 20.0 ps below the target on that
endpoint, with 42.3 ps summed, and the buffer count of each pass had
started again from zero, so the repair went round without converging. The
run was stopped there, 38 minutes into the stage, so routing, extraction,
the views' check and sign-off of the top were not run. The next run needs the cause of that
endpoint (a hold path of the output buffer's write data that repair cannot
buffer, perhaps for lack of setup slack), and the hold margin chosen against
the partition's finding in part-route-3: most of the loss from estimate to
extraction is the clock nets that feed clock gates, not the margin.

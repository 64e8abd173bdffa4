# Enderby-HPCD

Enderby-HPCD is the half-product code decoder with anchor protection for one
100G lane of an 800G optical DSP, built in ASAP7 for a 1.0625 GHz core clock.
It takes 128 bits a cycle from the equalizer, deals frames of 32,640 bits
round-robin to four hardened partitions (`hpcd_part`), decodes each frame
iteratively with extended BCH(256,231) components, and releases the 26,565
information bits of each frame from an output buffer exactly 1,310 cycles
after the frame started. The top level is `hpcd`. Every 128-bit memory row is
held in two `fakeram_256x64` macros, because the memory release withdrew the
256x128 shape.

![Routed top](runs/hpcd_route.png)

The picture is the routed top of top-route-9, with the spare groups, on the
grid built for the partitions' current: the equalizer tile's notch in the north-west, P0, P1
and P2 along the south arm, P3 in the east arm beside the hub with its two
output buffer stacks, and the output strip on the west edge. The top's clock
tree is drawn in strong blue, the partitions' clock wires in light blue, and
signal wire density in yellow to red. `runs/hpcd_part_route.png` shows the
routed partition of release 1.0.

**The design on main is signed off at both levels, and is not yet a
release.** Release 1.2 (commit 5940611) is signed off, but its
configuration crossing could give the first frames after power-up a pass
limit of 0 to 3 taken from the ring's state before its reset, and the first
frames after a long `rst_n` the value from before a config write made
during it (review case 46 in `doc/design_review.rst`). Main mends the
crossing at the top (RTL freeze, below) and the top was rebuilt from
synthesis. In a build folder that was empty at the start, the steps of
`make signoff` gave SIGNOFF PASS for the partition, which is unchanged
(part-signoff-9), and for the top (top-signoff-10), and every one of the
project's own checks passed, with the four-state simulation now on the
final netlists (`runs/top-route-9.rst`). The steps ran in `make signoff`'s
order, but by hand, since the top's recorded figures had to be renewed for
the new layout. The first whole run of the top (top-signoff-9) failed the
record check alone, on one such figure. A clean `make signoff` of a clone
of main was not run.

Release 1.2 makes the block ready for changes in metal alone. Both levels
carry spare cell groups (49 in the partition, 56 at the top, every logic
cell within 20 um of a spare of each type), ring register 0x04 reads a
metal revision whose eight bits are each driven by a tie cell, and a
scripted metal-only ECO stage maps
a change list onto the spares and routes only the changed nets
(`doc/eco.rst`). The stage was tried on a copy of the routed top with a
change that sets revision 0x01 and puts three spares into two data nets. The
sign-off command's `frozen` check found no change to the base layers, pins
or outline, `equiv` proved the copy equal to the RTL with that revision, and
the gate-level bench read it back (`runs/top-route-8.rst`). The trial ran on
release 1.2's top, at commit 5940611, and was not run again on the rebuilt
top. Nothing of the trial is released. Hold at FF at the top is +8.4 ps
through the views, and the timing views of both levels are within 9 ps of
flat timing at their ports. The top's power grid was designed
for the current that the partitions and SRAMs draw where the sign-off
analysis feeds them (`runs/top-grid-1.rst`). Release 1.0 (commit 8abbdcf)
was SIGNOFF OPEN at the top on the drop.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, partition | 941 ps, setup met | +6.4 ps, func; +4,690.4 ps in shift | part-signoff-9 |
| Core clock at SS, top | 941 ps, setup met | +15.1 ps on the partitions' timing views, func; +4,890.8 ps in shift | top-signoff-10 |
| Hold at FF | met | partition +8.9 ps; top +8.4 ps, func and shift | part-signoff-9, top-signoff-10 |
| Flat timing of both levels | met | func SS setup +6.5 ps, hold +21.2 ps; func FF hold +8.1 ps; shift SS hold +20.9 ps, FF hold +3.2 ps; the partitions' parasitics joined into the top's | flat-timing in top-route-9 |
| Port clock skew | within 47 ps of the mean | partition 29.2 ps; top 33.6 ps | part-signoff-9, top-signoff-10 |
| Slew, capacitance, fanout | Liberty's limits | met at both levels; slew 299.8 ps (partition) and 254.8 ps (top) at worst against 320 ps | part-signoff-9, top-signoff-10 |
| Throughput | 255 cycles a frame | 255 cycles a frame (`bench_cycles_per_frame`) | top-signoff-10 |
| Frame latency | model's, cycle for cycle | 1,310 cycles; the bench, which checks every output against the model in its cycle, passes on RTL and on the synthesized and final netlists of both levels | part-signoff-9, top-signoff-10 (bench, gatesim) |
| Flip proposal to first plane write | 5 cycles | 5 cycles by the schedule, held by an RTL assertion | bench |
| Syndrome read-modify-write | 1 cycle after the read | held by RTL assertions, no read meets a write of the same word | bench, Murphi cycle model |
| Static IR drop per rail | 0.75% partition, 2.25% top, 3% summed | partition 0.644% and 0.641%; top 0.961% and 1.842% in `signoff run`, 0.770% and 1.848% by `check-ir-top`, which spreads each partition's and macro's power over its own pins; summed 1.414% and 2.489% (VDD, VSS), estimates | part-signoff-9, top-signoff-10, top-route-9 |
| Partition utilization | 52% | 52.39% with the spares, 51.99% without (cells and macros over the core) | floorplan check in top-route-9 |
| Equalizer tile | about a quarter of the box | 24.0% | floorplan check in top-route-9 |
| Channels between partitions | at most 12 um | 11.88 um at the widest; the fullest band holds 57% of its derated tracks (326 nets on 572) | floorplan check in top-route-9 |
| Layers | partition M1 to M6, top M1 to M7, M8 and M9 power only | as set, checked by the floorplan check and `signoff run` routing | top-route-9 |
| Withdrawn 256x128 shape | no instance | none in the database, netlist or platform copy | floorplan check in top-route-9 |
| SLVT share | at most 32% | partition 13.4%, top 0.9% of the standard cells, routed | check-slvt in top-route-9 |
| Spare cells | about 1% of each level, every cell within about 20 um | partition 49 groups, 735 cells, 1.14% of 64,610 logic cells, within 16.4 um; top 56 groups, 840 cells and 8 revision tie cells, 4.90% of 17,304, within 19.9 um | check-spares in top-route-9 |
| Cells | about 26,000 and 12,000 planned | 64,377 a partition, 11,304 at the top at synthesis (DECODERS = 2) | part-signoff-9, top-signoff-10 |
| Coverage on RTL | 90% of lines and branches | partition 99.6% and 97.8%, top 99.7% and 97.7% | part-signoff-9, top-signoff-10 |
| Mutants | 85% of all, 70% of control | top 27 of 30 and 15 of 20, partition 29 of 30 and 19 of 20 | part-signoff-9, top-signoff-10 |
| Scan chains | four a level, every chain shifts | partition 4 chains of 1,814 or 1,815 flops, top 4 chains of 8,001 to 8,006 flops through P0 to P3, each shifts 512 bits on the final netlist | scan-shift in top-route-9 |
| Power at the workload | none given | partition 67.3 mW, top with four partitions 308.1 mW (estimates) | part-signoff-9, top-signoff-10 |

Figures that involve the SRAMs rest on their typical-only timing views, and
power and drop rest on the macros' stated power, so both are estimates. The
top is timed by the partition's timing views, not flat, except in the flat
timing row; `doc/integration.rst` compares the two. The kit's DRC deck
passed on both levels, 258 rules on 52 of the partition's 256 windows and
on 361 of the top's 1,802 windows (part-signoff-9, top-signoff-10). The macros have no
layout in the platform, so both GDS files hold them as empty cells.

`signoff/pending` is empty. The timing views of both levels are within
8.2 ps of flat timing at their ports (`make check-views` in top-route-9,
against 82.4 ps with release 1.1's views), so the top's ECO stage aims
10 ps beyond them into the partitions, against 50 ps in release 1.1
(`doc/eco.rst`).

## Release 1.2

Release 1.2 is commit 5940611. It was built from a clean clone with an
empty build folder and an empty `HOME` by a plain

    make signoff

from 21:41 UTC on 2026-12-27 to 03:21 UTC on 2026-12-28, 5 h 40 min (`runs/release-1.2.rst`):

    SIGNOFF PASS hpcd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 carries the configuration crossing's faults of review case 46,
which main mends. Its four-state simulation ran on the synthesized
netlists, not on the final ones. It contains:

- spare cell groups at both levels (inverters, buffer, NAND2, NOR2, AOI21,
  OAI21, XOR2, AO22 and two scan flops, at RVT, with every input tied), on
  a 22 um lattice in the partition and a 30 um lattice at the top, with
  groups added where a logic cell lies more than 20 um from one, and
  `make check-spares`, which lists every group and fails on a spare that
  is connected or missing;
- the revision register at ring address 0x04, whose eight bits each come
  from a tie low cell with a tie high cell in the abutting site, so that a
  change of metal flips a bit (`doc/interface.rst`, Registers);
- the metal-only ECO stage (`make eco-synth metal-eco LEVEL=.. ECO=..`),
  which maps a change list in `eco/NAME/` onto the nearest free spares,
  routes only the changed nets with every other net held, and has its own
  sign-off configuration with a `frozen` table; its trial in
  `eco/trial-1/` was run on a copy of the routed top and is not released;
- the fixes of release 1.1's review findings: the top's hold at FF (a
  branch balance of the register tree on the extracted wires, a hold
  stage of threshold voltage swaps at both levels, and a hold margin at the
  ring inputs), tests for surviving mutants, and timing views whose checks
  follow the slews (`doc/eco.rst`, Other changes of release 1.2).

The hand-off views of both levels are written by that run into
`build/hpcd_part/views/` and `build/hpcd/views/` (table in
`doc/integration.rst`).

## Release 1.1

Release 1.1 is commit 3bf22ed. It was built from a clean clone with an
empty build folder and an empty `HOME` by a plain

    make signoff

from 21:14 on 2026-12-26 to 02:34 UTC on 2026-12-27, 5 h 20 min
(`runs/release-1.1.rst`):

    SIGNOFF PASS hpcd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition came out byte for byte as in release 1.0. The hand-off views
of both levels are written by that run into `build/hpcd_part/views/` and
`build/hpcd/views/` (table in `doc/integration.rst`).

## Release 1.0

Release 1.0 is commit 8abbdcf. It was built from a clean clone with an empty
build folder by

    make signoff THREADS=8 ROUTE_THREADS=12 ECO_THREADS=10

from 04:23 to 10:19 UTC on 2026-12-26 (`runs/release-1.0.rst`):

    SIGNOFF PASS hpcd_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hpcd (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

`lock` had nothing to compare in the clone. In the project's checkout on
the same commit, `signoff run --only lock` passed for both levels. The
hand-off views of both levels are written by that run into
`build/hpcd_part/views/` and `build/hpcd/views/` (table in
`doc/integration.rst`).

## RTL freeze

The RTL is frozen at commit 6295c73. After it, an RTL change needs a reason
from a report, a review or a failing test. Four have been made, two in
commit 02909fb, one in commit 44f76a1 and one in commit 25a0e96:

| File | Change | Reason |
| --- | --- | --- |
| `rtl/hpcd.v` | `scan_in` reaches P0 through an AND with `scan_en`, and P0 to P3 are chained in series | `equiv` and `rtl` of top-signoff-1 found the 16 partition scan inputs rewired by the top's stitch; the gate keeps the functional input budget out of P0 (review case 22) |
| `rtl/output_buffer.v` | the status store and the status port register hold only the 61 live bits | `rtl` of top-signoff-1 paired 171 registers with the wrong bits, because synthesis dropped the three constant lanes of the store and renumbered the rest |
| `rtl/metal_revision.v`, `rtl/ring_registers.v` | register 0x04 `revision`, eight bits each driven by a tie cell of its own | the review of release 1.1 found no way for software to read which metal revision of the base layers it talks to |
| `rtl/config_cdc.v`, `rtl/reset_sync.v`, `rtl/hpcd.v` | the core side of the configuration handshake listens only while the ring is out of reset, copies only a request that it has seen rise, and acknowledges a request that is already high without a copy; `ring_status` bit 0 also shows the core's request | in release 1.2 the first frames after power-up could take a pass limit of 0 to 3 from the ring's state before its reset reached its logic, and the first frames after a long `rst_n` took the value from before a config write made during it (review case 46) |

The bounding box and the partition outline are fixed with the freeze. The
equalizer tile was widened once after it, when the hub was narrowed to what
it holds (review cases 18 to 26), since a tile of 16.4% did not meet the
"about a quarter" of the requirements:

| Figure | Value |
| --- | --- |
| Die, bounding box | 522.72 x 336.96 um, 176,136 um2 |
| Equalizer tile (north-west notch) | 273.888 x 154.44 um, 42,299 um2, 24.0% of the box (was 187.488 um wide, 16.4%) |
| Outline area | 133,837 um2 |
| Inner corner | (273.888, 182.520) um |
| Partition | 159.84 x 154.44 um at 52.0% utilization |
| Channels between partitions | 10.368 um in x, 11.88 um in y |

## Sizes and DECODERS

The partition holds DECODERS component decoders. At first synthesis with
four decoders a partition held 89,188 cells and the top 11,326, about 368,000
in all against the plan's 116,000. DECODERS is therefore set to 2, the value
that comes nearest: a partition now holds 64,377 cells, the top 11,304 and the
total about 269,000 at synthesis (part-signoff-9 and top-signoff-10). The planned size is the one that needs correcting. The locked limits
plan 52,000 cells for a partition and 24,000 for the top, and synthesis may
hold 1.5 times that, which both levels meet.

## Building

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the bench, coverage and mutants on both levels, the partition through placement, the floorplan check and the early sign-off |
| `make part-place`, `make part-cts`, `make part-grt`, `make part-route`, `make part-eco`, `make part-hold`, `make part-final`, `make part-views` | the partition's flow stages to GDS and its hand-off views; each reruns only when the content of its inputs or its command line changes |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-hold`, `make top-final` | the top's stages to GDS, against the routed partition's views |
| `make scan-shift`, `make four-state` | the scan shift simulation through every chain, and the four-state reset simulation on RTL and on the final netlists of both levels |
| `make check-slvt`, `make check-ir-top`, `make check-ir`, `make flat-timing` | the project's own checks of the SLVT share, the top's drop with each partition's and macro's power spread over its pins, the summed IR drop, and flat timing with the partitions' parasitics joined into the top's |
| `make check-spares`, `make check-views` | the spare groups of both levels on their final databases, and each level's timing views against flat timing at its ports |
| `make views` | the hand-off views of both levels (see `doc/integration.rst`) |
| `make eco-synth metal-eco LEVEL=hpcd ECO=trial-1` | the metal-only ECO stage on a copy of a level's final database, with the change list and RTL patch of `eco/trial-1/` (`doc/eco.rst`) |
| `make model-test` | the reference model's self-test |
| `make cases` | regenerates the bench vectors in `tests/cases/` |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make signoff` | every level through the flow as far as it goes, the whole `signoff run` of each level, then the project's own checks; the partition's sign-off runs beside the top's flow, and the checks that read only the final databases beside the top's sign-off (`flow/signoff.sh`, logs in `build/signoff_logs/`) |

The defaults are `THREADS=8`, `ROUTE_THREADS=12`, `ECO_THREADS=10` and
`TOP_SIGNOFF_CORES=6`, the counts of every recorded run, so a plain `make
signoff` rebuilds the recorded figures. Set the counts once for a build
folder and keep them, since the thread count is part of each stage's command
line and routing at another count gives other wires. `ROUTE_THREADS` sets
detailed routing alone, which holds about 25 GB at 12 threads on the
partition, and `ECO_THREADS` the ECO stage. The ECO stage swaps cells to another threshold
voltage on the extracted database and keeps every wire: at the top it first
trims the clock skew between the top's registers and the partitions' and
balances the branches of the top's register tree for hold, then both levels
repair setup and slew. The hold stage then swaps clock gates,
registers and data-path cells to other threshold voltages on the extracted
wires where that raises hold at FF toward 12 ps (`doc/eco.rst`, Other
changes of release 1.2).

`build/` may be a link to a folder outside the checkout. The flow reads a
run-time copy of the ASAP7 platform in `build/platform/` without the
withdrawn `fakeram_256x128`.

## Tools

OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the installed `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS counts as signed off. Open items stand in
`signoff/pending` with their figures.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, ring protocol, registers, and the outcome where
  requests meet.
- `doc/design_review.rst`: the review cases and what covers them.
- `doc/integration.rst`: placement on the chip, budgets, clocks, scan, power and the hand-off views.
- `doc/eco.rst`: spare cells, the metal revision and the metal-only ECO stage.
- `doc/rebank.rst`: the rebank on 256x64 and the SRAM power assumptions.
- `model/murphi/README.rst`: the model checks of the issue and commit pipeline.
- `runs/`: the runs table and records.
